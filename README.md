# Flurries-VSC

Flurries-VSC is one scan cluster of a vector-search accelerator in ASAP7 at 1.0667 GHz. It holds a
segment of an IVF list as binary codes with three correction factors each, scans it against a batch
of 16 queries given as four bit planes, forwards every code whose guaranteed lower bound can still
enter a query's top 16, re-ranks those candidates on their INT8 vectors fetched over a 256-bit AXI4
read manager, and returns the 16 nearest codes of each query on an AXI4-Stream output. The top level
holds four hardened scan slices, one hardened re-rank partition, the clock-domain crossings to the
fabric clock and a black-box PLL.

![Top level after global placement on the partitions' abstracts](runs/pictures/top_place.png)

The design is **not signed off**. The re-rank partition signs off (SIGNOFF PASS in every mode).
The slice passes every check but one clock pin's slew, and is being taken again from its clock
tree with the tree's slew cap corrected. The top reaches its detailed route on the partitions'
final abstracts; its state is given below and in `runs/top_routing.rst`. What is closed and what
is open is listed below and in `signoff/pending`.

**RTL freeze** is declared at commit `0a57210`: the RTL in `rtl/` at that commit is the one every
run of this pass was made from. A later RTL change needs a reason from a report, a review finding
or a failing test, named in its commit message.

## Targets and results

Figures come from the runs named beside them (records in `runs/`). The partitions' routed figures
and the top's runs of this pass come from the RTL of `0a57210` and the flow of `5acc658`; the
commits behind earlier figures are listed at the end of `runs/README.rst`. Figures that rest on
the kit's typical-only SRAM views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| scan pass, 16 queries, at most 120 candidates | 4,096 core cycles | 4,096 (32 candidates) | bench `workload` |
| segment reload | at most 2,200 fabric cycles | 1,088 | bench `workload` |
| re-rank per candidate | 32 core cycles | 32 | bench `workload` |
| total logic cells | about 116,000 | 143,913 at 1 lane | `runs/cell_counts.rst` |
| slice setup slack, placed, SS | WNS >= -47 ps | +135.5 ps (estimate) | `runs/partition_placement.rst` |
| re-rank setup slack, placed, SS | WNS >= -47 ps | +103.2 ps (estimate) | `runs/partition_placement.rst` |
| top setup slack, placed, SS | WNS >= -47 ps | -27.9 ps on stand-in views of the partitions (estimate) | `runs/top_placement.rst`, run 6 |
| top setup / hold slack after the clock tree | >= 0 | -194.7 / +13.7 ps on the partitions' clock tree stage views (estimate) | `runs/top_routing.rst` |
| slice setup / hold slack, routed | >= 0 | +8.9 / +9.9 ps (estimate) | sign-off run of the slice, `runs/partition_routing.rst` |
| re-rank setup / hold slack, routed | >= 0 | +60.2 / +12.3 ps (estimate) | sign-off run of the re-rank (SIGNOFF PASS), `runs/partition_routing.rst` |
| die aspect, long edge north | 1.5:1 | 452.736 x 301.86 um (1.4998:1) | `doc/spec.rst`, Floorplan |
| utilization | 52% partitions, 54% top | slice 51.6%, re-rank 50.6%, top 55.3% (placed on the third outlines) | `runs/partition_routing.rst`, `runs/top_routing.rst` |
| SLVT share | at most 32% | slice 5.1%, re-rank 4.4% (routed), top 6.7% (placed) | `make check-vt`, `runs/top_routing.rst` |
| channels | at most 12 um | none (partitions abut) | `runs/top_placement.rst` |
| static IR drop | 0.6% partition, 1.4% top | slice VDD 0.42% / VSS 0.41%, re-rank VDD 0.32% / VSS 0.13% (estimates) | sign-off runs, `make check-ir` |
| insertion delay from the PLL | at most 595 ps | partitions from their pins: slice 280 ps mean, 314.5 ps max; re-rank 227 / 259.5 ps; the top's tree reaches its own registers at up to 685 ps (estimates) | `make check-insertion`, `runs/top_routing.rst` |
| mutants caught | 26 of 30, 14 of 20 in control logic | slice 27 / 17, re-rank 26 / 17, top 29 / 17 | signoff mutants check on the bench of `6d8290d` |
| code coverage of the bench | 90% lines and branches | top 98.4 / 97.0%; slice and re-rank pass | signoff coverage check |
| DRC, LVS, routing | no error | slice and re-rank pass | sign-off runs |

## Open

* The top's detailed route does not settle. On the partitions' final abstracts, with the core
  controller unfenced, the global route after the clock tree overflows by 19,822, nearly all of it
  over the PLL ring and over the partitions beside the column, where the global router has no
  capacity. The first pass of the detailed router leaves 113,976 violations, so the route is
  stopped after it (`runs/top_routing.rst`). The top's routing, DRC, LVS and timing fail until the
  next floorplan gives the nets across the ring and along the column edges their own room.
* Top timing: WNS -135.2 ps and hold +9.4 ps on the global route's estimate, on the partitions'
  views (estimates). The worst paths end at the partitions' scan inputs and in the core's
  candidate logic. The top's utilization is 56.3% against 54%.
* Insertion delay from the PLL: the top's tree reaches slice 2's clock pin at 354 ps after the
  clock tree stage, and the slice adds up to 269 ps, so its farthest registers are about 28 ps
  over the 595 ps target (estimate, flow's tree report).
* The slice misses one clock pin slew (64.7 ps against 60 ps at TT). The tree's slew cap was written
  in ns in a ps SDC; it is corrected, and the slice is taken again from its clock tree.
* Weakness, not checked: the top may place vias inside the partition port openings on the layers
  next to each port, where the partition has metal of its own. The top's sign-off DRC and LVS on
  the merged GDS are the check.
* The own scripts (`scripts/checks.mk`, not in CI) run as `make check-insertion`, `check-flat`,
  `check-vt`, `check-scan` and `check-ir` with `LEVEL=slice|rerank|top`. Their results on this
  pass are in `runs/partition_routing.rst` and `runs/top_routing.rst`.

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
