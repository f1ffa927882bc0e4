# Flurries-VSC

Flurries-VSC is one scan cluster of a vector-search accelerator in ASAP7 at 1.0667 GHz. It holds a
segment of an IVF list as binary codes with three correction factors each, scans it against a batch
of 16 queries given as four bit planes, forwards every code whose guaranteed lower bound can still
enter a query's top 16, re-ranks those candidates on their INT8 vectors fetched over a 256-bit AXI4
read manager, and returns the 16 nearest codes of each query on an AXI4-Stream output. The top level
holds four hardened scan slices, one hardened re-rank partition, the clock-domain crossings to the
fabric clock and a black-box PLL.

![Top level after routing (T39b), with the partitions as abstracts](runs/pictures/top_routed_t39b.png)

The RTL carries the mends of six faults at the ports, each with a bench test that fails without it
(`runs/port_mends.rst`). Both partitions sign off on this RTL, built from an empty folder by the
flow of `765ef45` (not rebuilt on the flow commits since, whose partition branches the records
read as unchanged): slice R3 (SIGNOFF PASS, 28 checks, setup +8.4 / hold +13.4 ps) and re-rank R3
(SIGNOFF PASS, 28 checks, setup +55.4 / hold +12.8 ps), with the figures of R2d and R2 that
`runs/signoff.csv` holds. One wire in the slice is drawn by the edit stage after the router
(`flow/common/route_edit.tcl`). The top's layout of record, T39b, signs off: its whole sign-off run
(`signoff run signoff/flurries_top.toml -j 14 --record`, from `a761979`) ends SIGNOFF PASS, 29
checks, with setup +9.1 / hold +12.8 ps in every mode and corner, no slew over its limit, static
drop 1.18% on VDD and 1.20% on VSS against 1.4%, and the deck, LVS and routing clean. T39b ran the
ECO stage and the steps after it on the detailed route of T39, whose stages came from `e4923e1`, so
it is not what the committed chain gives. The committed chain has no routed top yet: T42
(`make top-layout` from `601d867`, stages from the global route on) has a detailed route with 1
marker left, and its ECO stage was stopped in its route. `make signoff` has therefore not run to
its end, and the top is not signed off on the committed flow (see Open). Two of the project's own
checks miss on T39b: flat timing finds the re-rank's `bound_valid` over its port budget (578.7 ps
of 400 at SS), and one placement bin of T39's placement, which T39b keeps, is at 86.0%.

The read-data SRAM pairs face logic strips of 11.88 um, and the top's stages hold every path into a
partition's data input to a limit below its port budget (`PORT_BUDGET_LIMITS`, `doc/spec.rst`
Floorplan). Every run and its figures are listed in `runs/README.rst`, with records in
`runs/port_mends.rst`.

The earlier layouts of record rest on settings that belong to their own routes, kept outside the
build and CI: T33 on T19's route with the named cells of `flow/top/t19_eco.mk`, which runs at commit
`a01a97d`; T36 on T35's route with the named crossings of `flow/top/t36_eco.mk` and the wire edits
of `flow/top/t36_route_edits.tcl`, which run at commit `1a1c6e3`; and T37c on T37's route with
`flow/top/t37_eco.mk`, which gives T37c at commit `5cf85c9` and T37c4 at `fcf0795`
(`DESIGN_CONFIG_top`).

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
  fails without it. The top was built again on it (T37, then T39 and T39b with the floorplan and
  flow changes above; no RTL change came with them).

## Targets and results

Figures come from the runs named beside them (records in `runs/`, mainly `runs/port_mends.rst`).
Routed figures come from slice R2d, re-rank R2 and top T39b, all on the mended RTL. The commits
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
| top setup slack, placed, SS | WNS >= -47 ps | +2.0 ps (T39's placement, which T39b keeps; the placement stage's report, ideal clocks, with the limit on `result_ready`'s path as the worst; estimate) | `runs/port_mends.rst` |
| top setup / hold slack, routed | >= 0 | +9.1 / +12.8 ps in every mode and corner (T39b, estimate) | sign-off run of the top (SIGNOFF PASS), `runs/port_mends.rst` |
| slice setup / hold slack, routed | >= 0 | +8.4 / +13.4 ps (R2d, estimate) | sign-off run of the slice (SIGNOFF PASS) |
| re-rank setup / hold slack, routed | >= 0 | +55.4 / +12.8 ps (R2, estimate) | sign-off run of the re-rank (SIGNOFF PASS) |
| flat setup / hold over both levels | >= 0, port budgets met | T39b: setup +8.4 ps (func SS), hold +12.0 ps (func FF), met in every mode and corner; every port budget met but the re-rank's `bound_valid`, which uses 578.7 ps of its 400 ps at SS (419.1 at TT); `result_ready` uses 362.5 ps of 400 (estimates) | `make check-flat` |
| die area | at most 140,000 um2 | 139,834 um2 | `doc/spec.rst`, Floorplan |
| die aspect, long edge north | 1.5:1 | 457.92 x 305.37 um (1.4996:1) | `doc/spec.rst`, Floorplan |
| utilization | 52% partitions, 54% top | slice 53.6% (R2d), re-rank 53.2% (R2); top 51.8% (T39b) | sign-off placement check, `make top-check` |
| placed density | no 10 um bin over 80% | T39: 1 of 108 bins over 80%, 86.0% (x 270 to 280, y 290 to 300 um, 26% of it placeable), at the east end of the strip between read-data words 2 and 3 | `make check-density` |
| SLVT share | at most 32% | slice 4.2% (R2d), re-rank 4.7% (R2), top 4.3% (T39b) | `make check-vt` |
| channels | at most 12 um | 2.592 um between the re-rank and each slice | `doc/spec.rst`, `make top-check` |
| static IR drop | 0.6% partition, 1.4% top | slice 0.45% (R2d), re-rank 0.32% (R2); top VDD 1.18%, VSS 1.20%, VDDA 0.62%, VSSA 0.27% (T39b); all estimates | sign-off runs, `make check-ir` |
| insertion delay from the PLL | at most 595 ps | top T39b mean 480.4 ps, max 566.6 ps in slice 2 (estimates); slice from its pin 225.7 ps, re-rank 249.2 ps, against a 250 ps share (partition layouts before the mends, `runs/partition_routing.rst`; not measured on R2d or R2) | `make check-insertion` |
| mutants caught | 26 of 30, 14 of 20 in control logic | slice 27 / 18, re-rank 26 / 17, top 29 / 17 (function checks on `15be85a`; the whole runs of the slice, the re-rank and T39b the same) | signoff mutants check |
| code coverage of the bench | 90% lines and branches | top 98.5 / 97.3% (function checks on `15be85a`) | signoff coverage check |
| DRC, LVS, routing | no error | slice R2d and re-rank R2 pass; top T39b passes routing, LVS and the deck on the 286 of 1,426 windows it ran | sign-off runs, `runs/port_mends.rst` |

## Open

* `make signoff` has not run to its end, and the top is not signed off on the committed chain.
  T42 (`make top-layout` from `601d867` on the clock-tree database of the rebuild T41, 8 threads)
  ended its detailed route with 1 marker (a Short on M4 at the PLL), against 11 on T41, whose
  north ports stood nearer the M5 straps than the rule's spacing. Its ECO stage's repair ended at
  -17.2 ps in its setup table (`scan_out[4]`, slice 2's scan output across the die, against a 25
  ps margin), and its ECO route was stopped unfinished. Its edit stage, GDS, sign-off and the own
  scripts on it have not run. Each marker that the ECO route leaves needs an edit in
  `flow/top/route_edits.tcl`, written for that route; the edit stage lists the markers with their
  boxes. The top's setup slack on the committed chain is not known (`runs/port_mends.rst`, Rebuild
  from an empty folder, and Ports beside the straps).
* The top's sign-off times the partitions by their Liberty views; flat timing over both levels is
  the project's own `make check-flat` (below). The deck ran on 286 of the die's 1,426 windows, as
  the command draws them.
* Flat timing on T39b (`make check-flat`) meets setup and hold in every mode and corner, with the
  partitions' SRAM views derated by 10% as their own constraints do (func SS setup +8.4 ps, func FF
  hold +12.0 ps), and every port budget but one: the re-rank's output `bound_valid` uses 578.7 ps of
  its 400 ps at SS (419.1 at TT). On T37b its path ran through two hold buffers of the top (185 ps)
  and a 94 ps wire; it was not traced on T39b. Listed in `signoff/pending`.
* Placed density: 1 of 108 bins of T39's placement, which T39b keeps, is over 80% (86.0%, at the
  east end of the strip between read-data words 2 and 3, a bin with 26% of its area placeable).
  Listed in `signoff/pending`.
* The names of `flow/top/t37_eco.mk` belong to T37's placement and route, those of
  `flow/top/t36_eco.mk` and `flow/top/t19_eco.mk` to earlier routes; the ECO stage stops on a name
  it does not find. `flow/top/config.mk` names none.
* The partitions' timing views give setup at a 200 ps input slew and carry that limit
  (`runs/view_budget.rst`); the partitions' own sign-off still times their inputs from a BUFx4 edge,
  and the top's hand-off model is still written at an ideal input edge.
* The own scripts (`scripts/checks.mk`, not in CI) run as `make check-insertion`, `check-flat`,
  `check-vt`, `check-scan`, `check-ir`, `check-density` (`LEVEL=slice|rerank|top`), `make top-area`
  and `make top-check`. On T39b, `check-insertion`, `check-vt`, `check-scan` (12 chains, 27,571 scan
  flops), `check-ir` and `top-check` pass. On slice R3 and re-rank R3 (scripts of `a0e3ca4`),
  `check-vt` (4.2% and 4.7%), `check-scan` (2 chains each, 4,711 and 3,088 scan flops) and
  `check-ir` (slice 0.45% VDD, re-rank 0.32% VDD, against 0.6%; estimates) pass. `make handoff` on
  T39b and the partitions R2d and R2 wrote every level's views and read all 30 back (from
  `a761979`).
* `make ci` runs its steps in two side-by-side phases. In a clean clone of `601d867` with an empty
  HOME, `.ci/run` passed 14 of 14 in about 30 minutes, beside the top's global and detailed route
  (8 threads); on an otherwise idle machine it took about 14 minutes (`d9f7e1b`), within the 20
  minutes aimed at.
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
| `make signoff` | every level from synthesis to GDS; the partitions' `signoff run` beside the top's layout, the top's once its layout is made; then the own scripts |
| `make check-floorplan LEVEL=slice` | the floorplan targets of a placed partition |
| `make xsim-reset`, `make xsim-capture` | the own Icarus simulations |

`build/` holds every generated file; nothing in it is committed.

