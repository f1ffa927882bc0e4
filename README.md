# Flurries-VSC

Flurries-VSC is one scan cluster of a vector-search accelerator in ASAP7 at 1.0667 GHz. It holds a
segment of an IVF list as binary codes with three correction factors each, scans it against a batch
of 16 queries given as four bit planes, forwards every code whose guaranteed lower bound can still
enter a query's top 16, re-ranks those candidates on their INT8 vectors fetched over a 256-bit AXI4
read manager, and returns the 16 nearest codes of each query on an AXI4-Stream output. The top level
holds four hardened scan slices, one hardened re-rank partition, the clock-domain crossings to the
fabric clock and a black-box PLL.

![Top level after routing (run T8), with the partitions as abstracts](runs/pictures/top_routed.png)

The design is **not signed off**. The re-rank partition signs off (SIGNOFF PASS in every mode).
The slice passes every check but one clock pin's slew (SIGNOFF OPEN, listed in `signoff/pending`).
The top is routed with violations. Its last route (T8 in `runs/top_routing.rst`) splits the south
hubs' shared nets, which took the overflow over the PLL ring from 9,586 to 8 (T2), and settles at
42,271 router violations after seven passes. Its whole sign-off run ended SIGNOFF FAIL with 20
checks passed (equivalence, gate-level simulation, crossings, bench, coverage and mutants among
them); routing and slack fail, and grid, IR, DRC, LVS, clocks, electrical and levels are open, each
with its figure in `signoff/pending`. Most of the router's violations lie in one band between the
read SRAMs and the re-rank, where placed cells fill up to 98% of the area.
Closed: the re-rank's sign-off, every slice check but that one slew, and the top's 20 passing
checks. Open: everything under Open below and in `signoff/pending`.

**RTL freeze** is declared at commit `0a57210`: the RTL in `rtl/` at that commit is the one every
run of this pass was made from. A later RTL change needs a reason from a report, a review finding
or a failing test, named in its commit message.

## Targets and results

Figures come from the runs named beside them (records in `runs/`). The partitions' routed figures
come from the RTL of `0a57210` and the flow of `c59f036`. The top's routed figures come from T8:
placement to detailed route on the flow of `f5c88c8`, finishing and GDS again with the renaming of
nets apart from instances (`flow/top/names.tcl`, commit `57b3d4a`), and its sign-off run on that GDS
(`runs/top_routing.rst`). The commits behind earlier figures are listed at the end of
`runs/README.rst`. Figures that rest on the kit's typical-only SRAM views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| scan pass, 16 queries, at most 120 candidates | 4,096 core cycles | 4,096 (32 candidates) | bench `workload` |
| segment reload | at most 2,200 fabric cycles | 1,088 | bench `workload` |
| re-rank per candidate | 32 core cycles | 32 | bench `workload` |
| total logic cells | about 116,000 | 143,913 at 1 lane | `runs/cell_counts.rst` |
| slice setup slack, placed, SS | WNS >= -47 ps | +135.5 ps (estimate) | `runs/partition_placement.rst` |
| re-rank setup slack, placed, SS | WNS >= -47 ps | +103.2 ps (estimate) | `runs/partition_placement.rst` |
| top setup slack, placed, SS | WNS >= -47 ps | -90.6 ps, core unfenced, on the partitions' final views (estimate) | `runs/top_routing.rst` |
| top setup / hold slack, routed | >= 0 | -572.6 ps at SS / +11.3 ps worst hold over the corners (T8 on `f5c88c8`, finished again on `57b3d4a`, partitions' views, estimate) | sign-off run of the top, `runs/top_routing.rst` |
| slice setup / hold slack, routed | >= 0 | +10.1 / +10.2 ps (estimate) | sign-off run of the slice, `runs/partition_routing.rst` |
| re-rank setup / hold slack, routed | >= 0 | +55.9 / +12.4 ps (estimate) | sign-off run of the re-rank (SIGNOFF PASS), `runs/partition_routing.rst` |
| die aspect, long edge north | 1.5:1 | 452.736 x 301.86 um (1.4998:1) | `doc/spec.rst`, Floorplan |
| utilization | 52% partitions, 54% top | slice 51.6%, re-rank 50.6% (placed); top 63.7% routed (T8) | `runs/partition_routing.rst`, `make top-check` |
| SLVT share | at most 32% | slice 5.1%, re-rank 4.7%, top 7.9% (routed, T8) | `make check-vt` |
| channels | at most 12 um | none (partitions abut) | `runs/top_placement.rst` |
| static IR drop | 0.6% partition, 1.4% top | slice VDD 0.42% / VSS 0.41%, re-rank VDD 0.32% / VSS 0.13% (estimates); top VDDA 0.62%, VSSA 0.27%, VDD 321% at a cut-off clock buffer, VSS not in one piece (T8) | sign-off runs, `make check-ir` |
| insertion delay from the PLL | at most 595 ps | mean 559.2 ps, max 647.5 ps in slice 2 (T8, estimates); from their own pins slice max 315.5 ps, re-rank 249.2 ps against a 250 ps share | `make check-insertion` |
| mutants caught | 26 of 30, 14 of 20 in control logic | slice 27 / 17, re-rank 26 / 17, top 29 / 17 | signoff mutants check on the bench of `6d8290d` |
| code coverage of the bench | 90% lines and branches | top 98.4 / 97.0% (earlier pass); every level passes in the sign-off runs of this pass | signoff coverage check |
| DRC, LVS, routing | no error | slice and re-rank pass; top fails: 38,416 routing markers, 8,658 shorts, 6,458 deck markers in the windows run, 206 LVS shorts and one open (T8) | sign-off runs, `runs/top_routing.rst` |

## Open

Figures here come from T8 and its sign-off run (`runs/top_routing.rst`, "Sign-off of T8") unless
named otherwise.

* The top's detailed route does not settle (42,271 violations after seven passes). 21,559 of the
  router's 31,115 reported markers lie in the band between the read SRAMs and the re-rank, where
  the read data fans out to the four hubs and the re-rank, and placed cells fill 89 to 98% of
  10 um bins; most of the rest are at the ports of slices 1 and 3. The top's routing, DRC, LVS,
  grid, IR, clock slew and electrical checks fail or stay open until that band routes. Padding
  every cell by a site (P1) lowered the band's peak to 86% but raised the global route overflow
  to 5,540 and cost 30 ps after the tree, so it was not kept: the band needs fewer nets through
  it or more room beside the read SRAMs.
* The top block cannot hold the core at a density that routes: held north by a soft blockage
  (68% of its free area) the detailed route did not settle (118,640 violations after three
  passes), and spread into the PLL region the core's paths cross the re-rank. The top's own cells
  take 4,725 um2 against the plan's 1,170, and its utilization is 63.7% against 54%.
* Top timing, flat across the levels (`make check-flat LEVEL=top`): setup -572.6 ps in function
  mode at SS and -146.6 ps at FF, hold met (+26.6 ps at SS, +7.9 ps at FF); capture and shift modes
  are met. Seven port budget misses (five at SS, two at FF), on the inputs of slices 1 to 3 and the
  re-rank and the re-rank's outputs.
* Insertion delay from the PLL: mean 559.2 ps, max 647.5 ps in slice 2, against 595 ps; the slice's
  own tree takes up to 315.5 ps of it against its 250 ps share.
* The top's clock tree leaves 1,282 of 6,128 clock pins over 60 ps at TT (318.2 ps at slice 2's
  hub registers in the broken band).
* Four signal nets of the top have a wire in the PLL keep-out (`make top-check`).
* The slice misses one clock pin slew (61.6 ps against 60 ps at TT) at a register 34 um from its
  leaf buffer, listed in `signoff/pending`. A stronger buffer needs the net routed again, and the
  detailed router crashed on the routed slice when asked to.
* The top's sign-off DRC finds M3 spacing and width markers at the east column edge beside slice
  2's ports (279.24, 269.81 um and 279.28, 280.96 um), which fits the weakness of top vias inside
  the partition port openings, where the partition has metal of its own. The cause has not been
  traced.
* The own scripts (`scripts/checks.mk`, not in CI) run as `make check-insertion`, `check-flat`,
  `check-vt`, `check-scan`, `check-ir` (`LEVEL=slice|rerank|top`) and `make top-check`. On T8:
  SLVT and scan shift pass (12 chains, 27,495 flops at the top), IR passes in both partitions and
  on VDDA and VSSA, and `top-check`, flat timing, insertion and the top's VDD/VSS IR fail.

## Choices made from the first results

* The slice has one lane (`rtl/lib/flurries_pkg.sv`). The plan chooses the lane count that brings
  the synthesized total nearest 116,000 cells; 1 lane gives 143,913, 2 lanes 169,889. A segment
  therefore holds 256 codes, a pass still takes 4,096 cycles, and the block holds 39 SRAMs.
* The lower bound is proved never to exceed the exact distance (`doc/spec.rst`), so the result lists
  do not depend on memory latency.
* Every signal between the core controller and a slice passes a hub register, so that the nets of
  slices 1 and 3 cross the re-rank column in a cycle of their own.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lib` wrappers, `slice`, `rerank`, `core` (top-level control), `top` |
| `models/`, `views/` | simulation models of the kit macros and the PLL; the PLL's LEF and Liberty (generated by `views/cluster_pll_views.tcl`) |
| `model/`, `tests/cases/` | reference model and the cases it generates (`python3 model/flurries_model.py gen tests/cases`) |
| `tb/` | self-checking top-level testbench, ten runs |
| `constraints/` | SDC of each level, by mode (`SIGNOFF_MODE` = func, capture, shift) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | own checks: floorplan, constraints, top floorplan, four-state and capture simulations |
| `signoff/`, `design.json`, `designs/` | sign-off configuration; the limits files are the specification's |
| `doc/` | specification, interface, integration notes, design review, test plan |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's installed tools: `signoff` (the project's sign-off command),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3. `.ci/run` installs the Debian packages the checks
use and fails when a tool is missing.

## Building and testing

The test command is `make ci` (`scripts/ci.sh`). It runs the model's own check, the four-state and
capture simulations, `signoff run --only lock,design,bench,coverage,mutants` for every level, the slice
through global placement with its floorplan and constraint checks, and `signoff run --early` on
every level. It prints a closing line `N passed, N failed`.

Other targets:

| target | result |
|---|---|
| `make place-slice`, `make place-rerank` | a partition through global placement under `build/flow` |
| `make layout-slice`, `make layout-rerank` | a partition through routing, GDS and its timing views |
| `make top-place`, `make top-route` | the top through global placement and the trial global route (`flow/top/top.mk`) |
| `make top-cts`, `make top-grt`, `make top-detail`, `make top-layout` | the top through its clock tree and scan chains, global route, detailed route, and fill with the GDS |
| `make signoff` | every level from synthesis to GDS, `signoff run` at every level, then the own scripts |
| `make check-floorplan LEVEL=slice` | the floorplan targets of a placed partition |
| `make xsim-reset`, `make xsim-capture` | the own Icarus simulations |

`build/` holds every generated file; nothing in it is committed.
