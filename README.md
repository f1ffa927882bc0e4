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
mode), rebuilt and judged again in this checkout, the slice on its own clock trunk. The top is routed
on the slice's new views (T15 in `runs/top_routing.rst`): M7 over the slices is closed to the top's
wires, every tie load has its own tie cell, the grid reaches every row and the crossing SRAMs have
their own straps. Its detailed route ends with 4 violations at two ports of slice 2 (T11 had 549),
global routing has no overflow, and sign-off's grid, levels, port buffer and clock slew checks now
pass. Setup misses by 222.1 ps after extraction on two long nets that run on M3 in a channel, and
slew, port skew, routing, IR, LVS and DRC are open, each with its figure in `signoff/pending`.
Closed: the slice's and the re-rank's sign-off, and the top's checks that pass. Open: everything
under Open below and in `signoff/pending`.

**RTL freeze** is declared at commit `0a57210`. One change was made after it, for a reason from the
layout: the signals that every slice takes are registered once per slice pair rather than once per
slice (`6f88add`, T8's band density and split buffers in `runs/top_routing.rst`).

## Targets and results

Figures come from the runs named beside them (records in `runs/`). The slice's and the re-rank's
routed figures come from their rebuild on the flow of `96a57ba` (RTL of `0a57210`), signed off in
this checkout. The top's routed figures come from T15: the RTL of `6f88add` (pair banks) and the
flow of `0676ca6`, on the partitions' final views, with its sign-off run on that layout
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
| top setup slack, placed, SS | WNS >= -47 ps | +71.2 ps (T15, estimate) | `runs/top_routing.rst` |
| top setup / hold slack, routed | >= 0 | -222.1 ps at SS / +1.0 ps (T15, flow report and sign-off, estimate), 495 of 13,449 endpoints; `scan_out[5]` -16.9 ps | sign-off run of T15, `runs/top_routing.rst` |
| slice setup / hold slack, routed | >= 0 | +65.8 / +13.8 ps (estimate) | sign-off run of the slice (SIGNOFF PASS), `runs/partition_routing.rst` |
| re-rank setup / hold slack, routed | >= 0 | +58.3 / +12.3 ps (estimate) | sign-off run of the re-rank (SIGNOFF PASS), `runs/signoff.csv` |
| die area | at most 140,000 um2 | 139,834 um2 | `doc/spec.rst`, Floorplan |
| die aspect, long edge north | 1.5:1 | 457.92 x 305.37 um (1.4996:1) | `doc/spec.rst`, Floorplan |
| utilization | 52% partitions, 54% top | slice 52.6%, re-rank 53.0% (routed); top 51.1% routed (T15) | `doc/spec.rst`, `make top-check` |
| placed density | no 10 um bin over 80% | T15 one bin of 120 at 87.7%, beside the ring (T11: 80.8%) | `make check-density` |
| SLVT share | at most 32% | slice 5.8%, re-rank 4.7%, top 7.1% (routed, T15) | `make check-vt` |
| channels | at most 12 um | 2.592 um between the re-rank and each slice | `doc/spec.rst`, `make top-check` |
| static IR drop | 0.6% partition, 1.4% top | slice 0.42%, re-rank VDD 0.32% / VSS 0.13% (estimates); top T15 VDDA and VSSA pass, VDD 28.5% and VSS 19.7% at one clock buffer between the read-data SRAMs | sign-off runs, `make check-ir` |
| insertion delay from the PLL | at most 595 ps | top T15 mean 412.0 ps, max 501.8 ps in slice 2 (estimates); slice from its pin 225.7 ps, re-rank 249.2 ps, against a 250 ps share | `make check-insertion` |
| mutants caught | 26 of 30, 14 of 20 in control logic | slice 27 / 17, re-rank 26 / 17, top 29 / 17 | signoff mutants check |
| code coverage of the bench | 90% lines and branches | top 98.4 / 97.0% | signoff coverage check |
| DRC, LVS, routing | no error | slice and re-rank pass; top T15: 4 router violations and 4 routing markers, deck not judged (T13: 397 markers), 19 LVS shorts | sign-off runs, `runs/top_routing.rst` |

## Open

Figures here come from T15 and its sign-off run (`runs/top_routing.rst`) unless named otherwise.

* Setup misses by 222.1 ps at SS: the candidate logic that the placer put in the PLL region pulls
  two nets of 178 um each down the west channel, where they run on M3. The timing ECO stage
  (`make top-eco`) added no setup repair there, and its full reroute did not converge (893
  violations after five passes), so it is not in the chain. `scan_out[5]` misses by 16.9 ps.
* Four router violations at two ports of slice 2 that lie on adjacent M6 tracks beside a strap.
* LVS finds 19 shorts. Top wires inside the abstracts' pin openings touch the partitions' own
  wires there, which the abstract does not show; the openings need the partitions' wires blocked.
* Static IR: one strip between the read-data SRAMs is fed through a core M5 strap that has no via
  to M6 (VDD 28.5%). The cause of the missing vias is not found yet.
* Slew: 270 to 388 pins over, worst on `test_mode`, whose case value keeps every repair off it.
* Port skew at `u_hub1.cand_word`: 82.4 ps at SS against 46.9 ps.
* `make top-check`: the port clearance step moved `m_axi_rdata[60]` past `[59]`, and four PLL
  divider nets turn on M6 over the PLL at their pins. Both are fixed in the flow (ports no longer
  pass a neighbour; the PLL's LEF blocks M6 to its north edge), and `make top-check` passes on
  T16, routed with them (5 router violations, setup -105.2 ps in the flow's report), which no
  sign-off run has judged yet.
* Flat timing fails in function mode (SS -222.1 ps with 3 port budget misses at the south slices'
  fill inputs and the re-rank's `result_ready`; FF -19.9 ps at one scan input in the re-rank) and
  passes in capture and shift.
* The placed density misses by one bin (87.7%) beside the ring, where long-wire buffers stand.
* The own scripts (`scripts/checks.mk`, not in CI) run as `make check-insertion`, `check-flat`,
  `check-vt`, `check-scan`, `check-ir`, `check-density` (`LEVEL=slice|rerank|top`), `make top-area`
  and `make top-check`. On T15 insertion, SLVT and scan shift (12 chains, 27,021 flops) pass, and
  `make handoff` built and read back the views of all three levels.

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
| `make top-eco` | the timing ECO stage on the top's detailed route (`5_3_timing.odb`, outside the chain) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of every level under `build/handoff/LEVEL/` with a manifest, each read back by another tool |
| `make signoff` | every level from synthesis to GDS, `signoff run` at every level, then the own scripts |
| `make check-floorplan LEVEL=slice` | the floorplan targets of a placed partition |
| `make xsim-reset`, `make xsim-capture` | the own Icarus simulations |

`build/` holds every generated file; nothing in it is committed.
