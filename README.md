# Flurries-VSC

Flurries-VSC is one scan cluster of a vector-search accelerator in ASAP7 at 1.0667 GHz. It holds a
segment of an IVF list as binary codes with three correction factors each, scans it against a batch
of 16 queries given as four bit planes, forwards every code whose guaranteed lower bound can still
enter a query's top 16, re-ranks those candidates on their INT8 vectors fetched over a 256-bit AXI4
read manager, and returns the 16 nearest codes of each query on an AXI4-Stream output. The top level
holds four hardened scan slices, one hardened re-rank partition, the clock-domain crossings to the
fabric clock and a black-box PLL.

![Top level after routing (T37c), with the partitions as abstracts](runs/pictures/top_routed_t37c.png)

The RTL carries the mends of six faults at the ports, each with a bench test that fails without
it (`runs/port_mends.rst`). On this RTL the slice signs off (R2d: SIGNOFF PASS, 27 checks, setup
+8.4 / hold +13.4 ps) and so does the re-rank (R2: SIGNOFF PASS, 27 checks, setup +55.4 / hold
+12.8 ps); both whole runs were repeated after the sixth mend, which is in the top alone, with the
same figures. The top T37c, on the partition layouts above, is not signed off: its whole sign-off
run passes 28 of 29 checks (setup +4.7 / hold +9.7 ps in every mode and corner, static drop 1.18%
on VDD and 1.25% on VSS against 1.4%) and fails on the slew of one pin, 322.1 ps against 320 at FF.
For the sixth mend the top was built again from synthesis (T37); T37b ran its ECO stage again on
T37's detailed route with three crossings widened by name and failed on the static drop of VSS
(1.4001%); T37c ran it again with the row-end straps drawn into the crossing SRAMs' halos. One wire
in the slice is drawn by a wire edit stage after the router (`flow/common/route_edit.tcl`); on T37c
the top's edit stage finds no marker. Two of the project's own checks miss on the top: flat timing
finds the re-rank's `bound_valid` and `result_ready` over their port budgets, and 7 placement bins
of the top block are over 80% (see Open).

The earlier layouts of record rest on settings that belong to their own routes, kept outside the
build and CI: T33 on T19's route with the named cells of `flow/top/t19_eco.mk`, which runs at
commit `a01a97d`, and T36 on T35's route with the named crossings of `flow/top/t36_eco.mk` and the
wire edits of `flow/top/t36_route_edits.tcl`, which run at commit `1a1c6e3` (where they stood in
`flow/top/config.mk` and `flow/top/route_edits.tcl`). T37c is T37's detailed route (the committed
flow's stages from synthesis at `dbe5c92`, 8 threads) with the ECO stage and the steps after it run
from `5cf85c9` at 7 threads with the settings of `flow/top/t37_eco.mk` as it stood there
(`DESIGN_CONFIG_top`): T37b's three named crossings and `ECO_GRID_SCRIPT`, which draws the present
grid again before the ECO stage's detailed route. The file now also buffers the far load of
T37c's slew miss (T37c4), so at this commit it gives T37c4, not T37c. The committed chain from the floorplan (`make top-layout`) now draws that
grid in its grid stage; run so (T38), it placed every cell where T37 had, and it was stopped in its
ECO stage, so it has no routed result. No clean rebuild of all three levels from an empty folder has
been run since the release (`runs/port_mends.rst`).

**RTL freeze** is declared at commit `0a57210`. Changes made after it:

* The signals that every slice takes are registered once per slice pair rather than once per slice
  (`6f88add`, for T8's band density and split buffers in `runs/top_routing.rst`).
* Five faults at the ports are mended, each with a bench test that fails without the mend
  (`runs/port_mends.rst`): a CONFIG taken as the lock wait ends (`b5d5e6a`), `s_axis_tready`
  closing in mid-cycle on a core reset (`f27cf75`), the odd plane lost by a QUERY cut after an even
  plane (`cf2f33a`, and `7e2d3e8` for the slice's timing), the scan cycles of a batch without a pass
  (`d718bf0`) and more than 8 bursts after a core reset (`1378b60`). Every level was built again on
  this RTL.
* A `core_rst_n` pulse that no `clk_fabric` edge samples is captured by a reset synchronizer ahead
  of the two-flop synchronizer (`dbe5c92`), so `s_axis_tready` closes to core beats at the second
  edge after the fall for a pulse of any width; the last step of the bench run `reset_phases`
  fails without it. The top was built again on it (T37).

## Targets and results

Figures come from the runs named beside them (records in `runs/`, mainly `runs/port_mends.rst`).
Routed figures come from slice R2d, re-rank R2 and top T37c, all on the mended RTL. The commits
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
| top setup slack, placed, SS | WNS >= -47 ps | +17.2 ps (T37's placement, which T37c keeps; the placement stage's report, ideal clocks, estimate) | `runs/port_mends.rst` |
| top setup / hold slack, routed | >= 0 | +4.7 / +9.7 ps in every mode and corner (T37c, estimate) | sign-off run of the top, `runs/port_mends.rst` |
| slice setup / hold slack, routed | >= 0 | +8.4 / +13.4 ps (R2d, estimate) | sign-off run of the slice (SIGNOFF PASS) |
| re-rank setup / hold slack, routed | >= 0 | +55.4 / +12.8 ps (R2, estimate) | sign-off run of the re-rank (SIGNOFF PASS) |
| flat setup / hold over both levels | >= 0, port budgets met | T37c: setup +1.9 ps (func SS), hold +10.4 ps (func FF), met in every mode and corner; the re-rank's `bound_valid` uses 665.0 ps of its 400 ps budget at SS (487.7 at TT) and its `result_ready` 448.8 ps of 400 at SS (estimates) | `make check-flat` |
| die area | at most 140,000 um2 | 139,834 um2 | `doc/spec.rst`, Floorplan |
| die aspect, long edge north | 1.5:1 | 457.92 x 305.37 um (1.4996:1) | `doc/spec.rst`, Floorplan |
| utilization | 52% partitions, 54% top | slice 53.6% (R2d), re-rank 53.2% (R2); top 51.8% (T37c) | sign-off placement check, `make top-check` |
| placed density | no 10 um bin over 80% | T37: 7 of 116 bins over 80%, the worst 93.1% (x 240 to 250, y 280 to 290 um), in the top block beside the crossing SRAMs | `make check-density` |
| SLVT share | at most 32% | slice 4.2% (R2d), re-rank 4.7% (R2), top 4.4% (T37c) | `make check-vt` |
| channels | at most 12 um | 2.592 um between the re-rank and each slice | `doc/spec.rst`, `make top-check` |
| static IR drop | 0.6% partition, 1.4% top | slice 0.45% (R2d), re-rank 0.32% (R2); top VDD 1.18%, VSS 1.25%, VDDA 0.62%, VSSA 0.27% (T37c; T37b read 1.3986% and 1.4001%); all estimates | sign-off runs, `make check-ir` |
| insertion delay from the PLL | at most 595 ps | top T37c mean 480.4 ps, max 572.3 ps in slice 2 (estimates); slice from its pin 225.7 ps, re-rank 249.2 ps, against a 250 ps share (partition layouts before the mends, `runs/partition_routing.rst`; not measured on R2d or R2) | `make check-insertion` |
| mutants caught | 26 of 30, 14 of 20 in control logic | slice 27 / 18, re-rank 26 / 17, top 29 / 17 (function checks on `15be85a`; the whole runs of the slice, the re-rank and T37c the same) | signoff mutants check |
| code coverage of the bench | 90% lines and branches | top 98.5 / 97.3% (function checks on `15be85a`) | signoff coverage check |
| DRC, LVS, routing | no error | slice R2d and re-rank R2 pass; top T37c passes routing, LVS and the deck on the 286 of 1,426 windows it ran | sign-off runs, `runs/port_mends.rst` |

## Open

* The top T37c is not signed off. Its whole sign-off run (`signoff run signoff/flurries_top.toml
  -j 7 --record`, from `5cf85c9`) ends SIGNOFF FAIL on `electrical` alone: `_42038_/B` reads
  322.1 ps of slew against 320 at FF, the far load of a 71-load select net behind `place8199`,
  15 um south of the net's other loads in the channel between two crossing SRAMs. The ECO stage
  ran three more times on T37's route: sized up by name, the driver was legalized 16 to 18 um away
  among the held cells of the densest bins (T37c2 BUFx16f: 57 slew misses; T37c3 BUFx12: 47). T37c4
  gives the far load a buffer of its own (`ECO_BUDGET_BUFFERS`, `fcf0795`); its route's ninth pass
  on the stubborn tiles (10 violations left) took the router to 49 GB at 14 threads, where the
  kernel killed it, and to 29.6 GB at 30% at 8 threads, where it was stopped unfinished, so T37c4
  has no routed result (`runs/port_mends.rst`). T37b's static drop (VSS 1.4001%) is mended by the grid (`5cf85c9`).
* Flat timing on T37c (`make check-flat`) meets setup and hold in every mode and corner, with the
  partitions' SRAM views derated by 10% as their own constraints do (func SS setup +1.9 ps, func FF
  hold +10.4 ps), but two of the re-rank's port budgets miss at SS: its output `bound_valid` uses
  665.0 ps of 400 (487.7 at TT) and its input `result_ready` 448.8 ps of 400. Traced on T37b (665.5 and
  447.2 ps): the top's hold repair put two hold buffers (185 ps) on `bound_valid`'s trunk ahead of
  its 13 loads, and a 94 ps wire follows; `result_ready` comes through seven gates of the top's
  crossing logic from a register clocked 66 ps after the re-rank's mean. Listed in
  `signoff/pending`.
* Placed density: 7 of 116 bins of T37's placement, which T37c keeps, are over 80% (worst 93.1%),
  all in the top block beside the crossing SRAMs, where the slew miss above lies. Listed in
  `signoff/pending`.
* The names of `flow/top/t37_eco.mk` belong to T37's placement and route; a new route needs new
  ones, and the ECO stage stops on a name it does not find. `flow/top/config.mk` names none.
* The partitions' timing views give setup at a 200 ps input slew and carry that limit
  (`runs/view_budget.rst`); the partitions' own sign-off still times their inputs from a BUFx4 edge,
  and the top's hand-off model is still written at an ideal input edge.
* The own scripts (`scripts/checks.mk`, not in CI) run as `make check-insertion`, `check-flat`,
  `check-vt`, `check-scan`, `check-ir`, `check-density` (`LEVEL=slice|rerank|top`), `make top-area`
  and `make top-check`. On T37c, `check-insertion`, `check-vt`, `check-scan` (12 chains, 27,571 scan
  flops), `check-ir` and `top-check` pass. `make handoff` on T37c and the partitions R2d and R2
  wrote every level's views and read all 30 back (from `77d8dd3`); T37c is not signed off.
* `make ci` runs its steps in two side-by-side phases since `f67d371`. In a clean clone of
  `929838d` with an empty HOME, on an otherwise idle machine, `.ci/run` passed 14 of 14 in 1,117 s
  (18.6 minutes: 9.1 for the function checks, 9.5 for the flows), within the 20 minutes aimed at.
  Beside an 8-thread ECO run and `make handoff`, on `f67d371`, it took 28.5 minutes.
* Release 1.0 (`doc/release.rst`, tag `v1.0`) holds the RTL before the mends.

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
| `tb/` | self-checking top-level testbench, twelve runs |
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
capture simulations, the port checks and the test of the partition view merge
(`tests/view_budget_test.tcl`) one after another, beside `signoff run --only
lock,design,bench,coverage,mutants` for every level; then, side by side, the slice through global
placement with its floorplan and constraint checks and `signoff run --early` on it, and the
re-rank's and the top's synthesis with `signoff run --early` on each. It prints a line for each of
its 14 steps and a closing line `N passed, N failed`; a step that ends without a line of its own
counts as failed.

Other targets:

| target | result |
|---|---|
| `make place-slice`, `make place-rerank` | a partition through global placement under `build/flow` |
| `make layout-slice`, `make layout-rerank` | a partition through routing, GDS and its timing views |
| `make top-place`, `make top-route` | the top through global placement and the trial global route (`flow/top/top.mk`) |
| `make top-cts`, `make top-grt`, `make top-detail`, `make top-layout` | the top through its clock tree and scan chains, global route, detailed route, and the ECO stage, wire edits and fill with the GDS |
| `make top-eco` | the timing ECO stage on the top's detailed route (`5_3_timing.odb`), which finishing reads |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of every level under `build/handoff/LEVEL/` with a manifest, each read back by another tool |
| `make signoff` | every level from synthesis to GDS, `signoff run` at every level, then the own scripts |
| `make check-floorplan LEVEL=slice` | the floorplan targets of a placed partition |
| `make xsim-reset`, `make xsim-capture` | the own Icarus simulations |

`build/` holds every generated file; nothing in it is committed.
