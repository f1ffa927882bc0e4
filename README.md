# Flurries-VSC

Flurries-VSC is one scan cluster of a vector-search accelerator in ASAP7 at 1.0667 GHz. It holds a
segment of an IVF list as binary codes with three correction factors each, scans it against a batch
of 16 queries given as four bit planes, forwards every code whose guaranteed lower bound can still
enter a query's top 16, re-ranks those candidates on their INT8 vectors fetched over a 256-bit AXI4
read manager, and returns the 16 nearest codes of each query on an AXI4-Stream output. The top level
holds four hardened scan slices, one hardened re-rank partition, the clock-domain crossings to the
fabric clock and a black-box PLL.

![Top level after routing (T33), with the partitions as abstracts](runs/pictures/top_routed.png)

The design is **not signed off** as the requirements define it: every level passes `signoff`
(SIGNOFF PASS), but not in one `make signoff` rebuild from a clean checkout, and one of the
project's own scripts, the placed density, still misses on the top. The slice and the re-rank each
sign off (SIGNOFF PASS in every mode, 27 checks each, run again on this checkout beside T33's run
with the same figures). The top's layout of record is T33: T19's detailed route with the timing ECO
stage of this flow, which draws the supply grid of `flow/top/grid.tcl` again and shortens the port
paths that missed their budgets (`flow/top/t19_eco.mk`), followed by the flavor swap stage
(`runs/top_routing.rst`, T31 to T33). Its whole sign-off run ends SIGNOFF PASS with 29 checks
passed (frozen, antenna, rebuilt, faults and record do not apply). Setup and hold are met in every
mode and corner (+15.7 / +13.7 ps), static IR reads 1.26% on VDD and 1.19% on VSS (T30 1.94% /
2.34%), and the bench, coverage, mutants, equivalence, gate-level simulation, crossings, routing,
LVS, the deck on the windows it ran, clocks with the port skew, grid, slew, levels and goals pass.
T32, the same database without the two reset path swaps, ended SIGNOFF PASS as well (29 passed).
Flat timing across both levels meets setup and hold and every partition port budget in every mode
and corner, and the clock insertion (565.8 ps), the top's utilization (52.1%), SLVT share and scan
chains pass. Still open: the placed density (one bin of 120 at 83.4% on T19's placement, 26 over
80% after the ECO stage), listed in `signoff/pending`. T33 rests on partition layouts and a
detailed route that the current flow does not rebuild exactly, and the clean rebuild of release 1.0
(`doc/release.rst`) ends SIGNOFF FAIL at the top.

**RTL freeze** is declared at commit `0a57210`. One change was made after it, for a reason from the
layout: the signals that every slice takes are registered once per slice pair rather than once per
slice (`6f88add`, T8's band density and split buffers in `runs/top_routing.rst`).

## Targets and results

Figures come from the runs named beside them (records in `runs/`). The slice's and the re-rank's
routed figures come from their rebuild on the flow of `96a57ba` (RTL of `0a57210`), signed off in
this checkout. The top's routed figures come from T33: the RTL of `6f88add` (pair banks), T19's
detailed route (flow of `ce32535`), the ECO stage of `ad4ce2b` with `flow/top/t19_eco.mk` (the grid
drawn again with the row-end straps of `91c6ab1`, the named port path cells) and the swap stage of
`a01a97d`, on the partitions' views at the 200 ps input slew budget, with its whole sign-off run
(`signoff run signoff/flurries_top.toml -j 12 --record`). The commits
behind earlier figures are listed at the end of `runs/README.rst`. Figures that rest on the kit's
typical-only SRAM views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| scan pass, 16 queries, at most 120 candidates | 4,096 core cycles | 4,096 (32 candidates) | bench `workload` |
| segment reload | at most 2,200 fabric cycles | 1,088 | bench `workload` |
| re-rank per candidate | 32 core cycles | 32 | bench `workload` |
| total logic cells | about 116,000 | 143,913 at 1 lane before the pair banks, which took 1,199 cells out of the top |  `runs/cell_counts.rst`, `doc/spec.rst` Levels |
| slice setup slack, placed, SS | WNS >= -47 ps | +135.5 ps (estimate) | `runs/partition_placement.rst` |
| re-rank setup slack, placed, SS | WNS >= -47 ps | +103.2 ps (estimate) | `runs/partition_placement.rst` |
| top setup slack, placed, SS | WNS >= -47 ps | +37.2 ps (T18, same placement flow as T19, estimate) | `runs/top_routing.rst` |
| top setup / hold slack, routed | >= 0 | +15.7 / +13.7 ps in every mode and corner (T33, sign-off, estimate; T32 +15.7 / +13.7 ps); flat across both levels +14.7 / +13.7 ps, every port budget met | whole sign-off runs of T33 and T32, `make check-flat`, `runs/top_routing.rst` |
| slice setup / hold slack, routed | >= 0 | +65.8 / +13.8 ps (estimate) | sign-off run of the slice (SIGNOFF PASS), `runs/partition_routing.rst` |
| re-rank setup / hold slack, routed | >= 0 | +58.3 / +12.3 ps (estimate) | sign-off run of the re-rank (SIGNOFF PASS), `runs/signoff.csv` |
| die area | at most 140,000 um2 | 139,834 um2 | `doc/spec.rst`, Floorplan |
| die aspect, long edge north | 1.5:1 | 457.92 x 305.37 um (1.4996:1) | `doc/spec.rst`, Floorplan |
| utilization | 52% partitions, 54% top | slice 52.6%, re-rank 53.0% (routed); top 52.1% (T33, within 3 points) | `doc/spec.rst`, `make top-check` |
| placed density | no 10 um bin over 80% | T19 one bin of 120 at 83.4%, between the read-data SRAMs (T18: none over 80%); after T33's ECO stage 26 bins | `make check-density` |
| SLVT share | at most 32% | slice 5.8%, re-rank 4.7%, top 7.0% (T33) | `make check-vt` |
| channels | at most 12 um | 2.592 um between the re-rank and each slice | `doc/spec.rst`, `make top-check` |
| static IR drop | 0.6% partition, 1.4% top | slice 0.42%, re-rank VDD 0.32% / VSS 0.13% (estimates); top VDD 1.26%, VSS 1.19%, VDDA 0.62%, VSSA 0.27% (T33 with the row-end straps, estimate; T30 1.94% / 2.34%) | sign-off runs, `make check-ir` |
| insertion delay from the PLL | at most 595 ps | top T33 mean 469.4 ps, max 565.8 ps in slice 0 (T30 555.2 ps; T21b 601.7 ps, when the clock root's cells stood 47 um apart, `runs/top_insertion.rst`; estimates); slice from its pin 225.7 ps, re-rank 249.2 ps, against a 250 ps share | `make check-insertion` |
| mutants caught | 26 of 30, 14 of 20 in control logic | slice 27 / 17, re-rank 26 / 17, top 29 / 17 | signoff mutants check |
| code coverage of the bench | 90% lines and branches | top 98.4 / 97.0% | signoff coverage check |
| DRC, LVS, routing | no error | slice and re-rank pass; top T33 passes routing, LVS and the deck on the 286 of 1,426 windows it ran (T25a had 2 markers of M7.W.3 on twice-wide M7) | sign-off runs, `runs/top_routing.rst` |

## Open

Figures here come from T33 and its whole sign-off run unless named otherwise.

* Own scripts: `make check-density` finds one bin at 83.4% on T19's placement, which T33 keeps;
  on the ECO stage's result 26 bins are over 80% (the worst 96.3%), where the repair's cells and
  the removed top row's cells were legalized. `make check-flat` passes on T33 with every partition
  port budget met (slice 3 `rst_n` 475.2 of 500 ps, the re-rank's `result_ready` 389.7 of 400 ps
  at SS); on T30 it had missed three (slice 3 `rst_n` 500.4, `result_ready` 421.2 and
  `bound_valid` 613.0 ps), which T32's ECO stage and T33's swaps shortened by named cells
  (`flow/top/t19_eco.mk`, `runs/flat_timing.rst`). `make check-insertion`, `top-check`,
  `check-vt` and `check-scan` pass on T33.
* The port path cells and swaps of `flow/top/t19_eco.mk` are named for T19's route and were
  chosen from flat sessions, so a new route needs them found again; the ECO stage stops on a
  name that it does not find. Some margins rest on this one route: `wire5375/A` is 1.4 ps under
  its 320 ps slew limit (after the swap stage), `result_ready` 10.3 ps and slice 3 `rst_n`
  24.8 ps under their budgets.
* The partitions' timing views now give setup at a 200 ps input slew and carry that limit
  (`runs/view_budget.rst`); the partitions' own sign-off still times their inputs from a BUFx4
  edge (a trial at a 200 ps late edge met timing, slice setup +19.5 ps, but sign-off's `sdc`
  check wants a driving cell on both edges), and the top's hand-off model is still written at an
  ideal input edge.
* The own scripts (`scripts/checks.mk`, not in CI) run as `make check-insertion`, `check-flat`,
  `check-vt`, `check-scan`, `check-ir`, `check-density` (`LEVEL=slice|rerank|top`), `make top-area`
  and `make top-check`. `make handoff` ran on the release rebuild, not on T33.
* Release 1.0 (`doc/release.rst`, tag `v1.0`) was rebuilt by `make signoff` from a clean clone of
  `d891761`. The slice and the re-rank sign off there and pass their `--release` runs. The top's
  rebuild does not repeat T19 with the ECO (the partitions' clock tree stage ordered the SRAM leaf
  buffers by object address) and ends SIGNOFF FAIL. The top has no `--release` run. After the
  release, the clock tree stage keeps the database's order and the top's fence settling sorts by
  name; no full rebuild has run with these changes, and T33 rests on partition layouts and a
  detailed route that the current flow does not rebuild exactly.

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
capture simulations, the port checks, the test of the partition view merge
(`tests/view_budget_test.tcl`), `signoff run --only lock,design,bench,coverage,mutants` for every level, the slice
through global placement with its floorplan and constraint checks, and `signoff run --early` on
every level. It prints a closing line `N passed, N failed`.

Other targets:

| target | result |
|---|---|
| `make place-slice`, `make place-rerank` | a partition through global placement under `build/flow` |
| `make layout-slice`, `make layout-rerank` | a partition through routing, GDS and its timing views |
| `make top-place`, `make top-route` | the top through global placement and the trial global route (`flow/top/top.mk`) |
| `make top-cts`, `make top-grt`, `make top-detail`, `make top-layout` | the top through its clock tree and scan chains, global route, detailed route, and fill with the GDS |
| `make top-eco` | the timing ECO stage on the top's detailed route (`5_3_timing.odb`), which finishing reads |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of every level under `build/handoff/LEVEL/` with a manifest, each read back by another tool |
| `make signoff` | every level from synthesis to GDS, `signoff run` at every level, then the own scripts |
| `make check-floorplan LEVEL=slice` | the floorplan targets of a placed partition |
| `make xsim-reset`, `make xsim-capture` | the own Icarus simulations |

`build/` holds every generated file; nothing in it is committed.
