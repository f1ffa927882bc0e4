# Flurries-VSC

Flurries-VSC is one scan cluster of a vector-search accelerator in ASAP7 at 1.0667 GHz. It holds a
segment of an IVF list as binary codes with three correction factors each, scans it against a batch
of 16 queries given as four bit planes, forwards every code whose guaranteed lower bound can still
enter a query's top 16, re-ranks those candidates on their INT8 vectors fetched over a 256-bit AXI4
read manager, and returns the 16 nearest codes of each query on an AXI4-Stream output. The top level
holds four hardened scan slices, one hardened re-rank partition, the clock-domain crossings to the
fabric clock and a black-box PLL.

![Top level after routing (run T11), with the partitions as abstracts](runs/pictures/top_routed.png)

The design is **not signed off**. The slice and the re-rank each sign off (SIGNOFF PASS in every
mode), the slice on its own clock trunk. The top is routed (T11 in `runs/top_routing.rst`) on a new
floorplan with channels of 2.592 um beside the re-rank, one register bank per slice pair, a placer
that ends at its normal overflow and the top's M4 and M6 tracks on the slices' pins. Its detailed
route ends with 549 violations (T8, the last pass's layout, had 42,271), most of them M6 shorts at
the east slices' ports, and its setup misses by 50.3 ps after extraction. Its whole sign-off run
ends SIGNOFF FAIL with 20 checks passed and the die goal met. Clocks failed on one port register's
skew, which now has its row, and grid, IR, DRC, LVS, routing, slack, electrical and levels are open,
each with its figure in `signoff/pending`.
Closed: the slice's and the re-rank's sign-off, and the top's checks that pass. Open: everything
under Open below and in `signoff/pending`.

**RTL freeze** is declared at commit `0a57210`. One change was made after it, for a reason from the
layout: the signals that every slice takes are registered once per slice pair rather than once per
slice (`6f88add`, T8's band density and split buffers in `runs/top_routing.rst`).

## Targets and results

Figures come from the runs named beside them (records in `runs/`). The re-rank's routed figures come
from the RTL of `0a57210` and the flow of `c59f036`, the slice's from the same RTL and the flow of
`67cc6b1` (its own clock trunk). The top's routed figures come from T11: the RTL of `6f88add` (pair
banks) and the flow of `539d8d8`, on the partitions' views of
the first pass (the slice before its clock trunk), with its sign-off run on that layout
(`runs/top_routing.rst`). The commits behind earlier figures are listed at the end of
`runs/README.rst`. Figures that rest on the kit's typical-only SRAM views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| scan pass, 16 queries, at most 120 candidates | 4,096 core cycles | 4,096 (32 candidates) | bench `workload` |
| segment reload | at most 2,200 fabric cycles | 1,088 | bench `workload` |
| re-rank per candidate | 32 core cycles | 32 | bench `workload` |
| total logic cells | about 116,000 | 143,913 at 1 lane before the pair banks, which took 1,199 cells out of the top |  `runs/cell_counts.rst`, `doc/spec.rst` Levels |
| slice setup slack, placed, SS | WNS >= -47 ps | +135.5 ps (estimate) | `runs/partition_placement.rst` |
| re-rank setup slack, placed, SS | WNS >= -47 ps | +103.2 ps (estimate) | `runs/partition_placement.rst` |
| top setup slack, placed, SS | WNS >= -47 ps | +22.5 ps (T11, estimate) | `runs/top_floorplan.rst`, `runs/top_routing.rst` |
| top setup / hold slack, routed | >= 0 | -50.3 ps at SS / +10.3 ps (T11, flow report, estimate); sign-off -50.3 ps at SS (184 of 13,449 endpoints), `scan_out[5]` -28.2 ps | sign-off run of T11, `runs/top_routing.rst` |
| slice setup / hold slack, routed | >= 0 | +65.8 / +13.8 ps (estimate) | sign-off run of the slice (SIGNOFF PASS), `runs/partition_routing.rst` |
| re-rank setup / hold slack, routed | >= 0 | +55.9 / +12.4 ps (estimate) | sign-off run of the re-rank (SIGNOFF PASS), `runs/partition_routing.rst` |
| die area | at most 140,000 um2 | 139,834 um2 | `doc/spec.rst`, Floorplan |
| die aspect, long edge north | 1.5:1 | 457.92 x 305.37 um (1.4996:1) | `doc/spec.rst`, Floorplan |
| utilization | 52% partitions, 54% top | slice 52.6%, re-rank 53.0% (routed); top 51.0% routed (T11) | `doc/spec.rst`, `make top-check` |
| placed density | no 10 um bin over 80% | T11 one bin of 120 at 80.8% (T8: 31 of 99, 98.2%) | `make check-density` |
| SLVT share | at most 32% | slice 5.8%, re-rank 4.7%, top 7.3% (routed, T11) | `make check-vt` |
| channels | at most 12 um | 2.592 um between the re-rank and each slice | `doc/spec.rst`, `make top-check` |
| static IR drop | 0.6% partition, 1.4% top | slice 0.42%, re-rank VDD 0.32% / VSS 0.13% (estimates); top T11 VDDA 0.62%, VSSA 0.27%, VDD 28.1% at the south clock root's buffer cut off from the grid, VSS not in one piece | sign-off runs, `make check-ir` |
| insertion delay from the PLL | at most 595 ps | top T11 mean 483.5 ps, max 607.2 ps in slice 2 on the slice's old tree (estimates); slice from its pin 225.7 ps with its own trunk, re-rank 249.2 ps, against a 250 ps share | `make check-insertion` |
| mutants caught | 26 of 30, 14 of 20 in control logic | slice 27 / 17, re-rank 26 / 17, top 29 / 17 | signoff mutants check |
| code coverage of the bench | 90% lines and branches | top 98.4 / 97.0% | signoff coverage check |
| DRC, LVS, routing | no error | slice and re-rank pass; top T11: 549 router violations, about 570 routing markers, 591 deck markers, 30 LVS shorts and one open | sign-off runs, `runs/top_routing.rst` |

## Open

Figures here come from T11 and its sign-off run (`runs/top_routing.rst`) unless named otherwise.

* The top's detailed route ends with 549 violations after its seven passes, 487 of them M6 shorts
  where top wires meet the slices' blockage or M6 straps beside a port, most at slices 2 and 3.
  LVS finds 30 shorts and one VSS open, and the grid 468 VSS pins cut off at row ends and fillers.
* Top setup misses by 50.3 ps at SS after extraction on the fill path from the read-data crossing
  to `u_core.u_fill`, and `scan_out[5]` misses its output budget. No ECO stage was run on T11.
* T11 was built on the slice of the first pass. The slice now has its own clock trunk, 94 ps
  faster on average, so the top's tree and its views have to be built again on the new slice
  before the top's insertion (607.2 ps on the old slice) and port skew can be judged.
* The top's clocks: one hub register's port skew (`u_hub1.cand_word`, 80.8 ps against 46.9) and
  one clock pin at 114 ps of slew (`u_hub3`) at TT.
* Electrical slew misses (429 to 492 pins) lie on nets that the remaining route violations break.
* Three signal nets and the PLL's `lock` and `power_down` nets have wires in the PLL keep-out
  (`make top-check`).
* The placed density misses by one bin (80.8%) in the rows above the re-rank where the split
  buffers stand.
* The own scripts (`scripts/checks.mk`, not in CI) run as `make check-insertion`, `check-flat`,
  `check-vt`, `check-scan`, `check-ir`, `check-density` (`LEVEL=slice|rerank|top`), `make top-area`
  and `make top-check`. On T11: SLVT and scan shift pass (12 chains, 27,021 flops at the top);
  `top-check`, density, insertion and flat timing fail as above (flat setup -75.3 ps in function mode
  at SS with 4 port budget misses; FF, capture and shift pass).

## Choices made from the first results

* The slice has one lane (`rtl/lib/flurries_pkg.sv`). The plan chooses the lane count that brings
  the synthesized total nearest 116,000 cells; 1 lane gives 143,913, 2 lanes 169,889. A segment
  therefore holds 256 codes, a pass still takes 4,096 cycles, and the block holds 39 SRAMs.
* The lower bound is proved never to exceed the exact distance (`doc/spec.rst`), so the result lists
  do not depend on memory latency.
* Every signal between the core controller and a slice passes one register in the top, so that the
  nets of slices 1 and 3 cross the re-rank column in a cycle of their own. A signal that every
  slice takes is registered once per slice pair.
* The die grew to the 140,000 um2 goal by channels of 2.592 um beside the re-rank, not by a wider
  re-rank (`runs/top_floorplan.rst`).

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
