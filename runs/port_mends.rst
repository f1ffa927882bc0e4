Port faults and the rebuild on the mended RTL
=============================================

Six faults at the cluster's ports were mended in the RTL, each with a bench test that fails
before the mend and passes after it. After the first five, every level was built again from an
empty build folder (slice R2a to R2d, re-rank R2, top T34 and T35). The sixth is mended in the top
alone, and the top was built again from synthesis (T37) on the same partition layouts. The flat
timing check derates the partitions' SRAM views by 10% as the partitions' own constraints do.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - bench test, result on ``2b98aaf`` (before)
   * - a CONFIG taken as the start sequence leaves its lock wait is never applied, and the packets
       behind it run at the old settings
     - ``config_idle`` counted LOCK as idle in the cycle in which LOCK left for OPEN, which ignores
       ``config_valid``
     - ``b5d5e6a``: LOCK takes no CONFIG once it sees the synchronized lock. WRITE, START, OPEN and
       CLOSE, the other states that ignore ``config_valid``, never take one, and OFF, LOCK and RUN
       handle a ``config_valid`` that arrives two edges after the ingress raises ``tready``
     - ``config_lock``: QUERY taken 201.0 ns after CONFIG B, before its lock, probe at A's clock
   * - ``s_axis_tready`` fell in mid-cycle with ``core_rst_n``, so the router and the ingress
       could disagree on a beat
     - the core term of ``tready`` used ``core_open`` from a reset synchronizer that
       ``core_rst_n`` cleared asynchronously; ``core_ready`` sampled it as data
     - ``f27cf75``: ``core_rst_n`` reaches the fabric side through a two-flop synchronizer, so
       ``tready`` closes to core beats at the second ``clk_fabric`` edge after the fall. A fabric
       reset still closes it at once. The reset crossings now name their synchronizers
       (``75377bb``)
     - ``reset_phases``, ``core_reset``: ``tready changed to 0 ... between rising edges``
   * - a QUERY cut after an even plane beat zeroed the odd plane of that pair
     - the plane SRAM has no write mask and the decode wrote ``{128'd0, plane}``
     - ``cf2f33a`` and ``7e2d3e8``: the decode sends the lone even plane as fill target 6, and the
       slice reads the word and writes it back a cycle later with the odd plane it read
     - ``cut_query``: 33 list entries differ
   * - a batch without a pass reported the previous batch's scan cycles
     - ``scan_cycles`` was cleared only at reset and at a pass start
     - ``d718bf0``: BEGIN clears it
     - ``ties``: 4096 scan cycles in the empty batch
   * - after a core reset or a restart with reads in flight, more than 8 bursts were outstanding
     - the core's tag FIFO, which the reset empties, limited only its own bursts
     - ``1378b60``: new requests wait until every beat to be discarded has arrived
     - ``core_reset``, ``reconfig``: 9, then 16 bursts outstanding
   * - a ``core_rst_n`` pulse that no ``clk_fabric`` edge sampled left ``s_axis_tready`` open to
       core beats while the core was reset, so the QUERY offered after it was taken and dropped,
       and its query kept the previous vector
     - ``f27cf75`` sampled the level of ``core_rst_n`` in the two-flop ``u_core_pin_sync`` alone,
       while the core side is reset asynchronously by a pulse of any width
     - ``dbe5c92``: the reset synchronizer ``u_core_pin_capture``, cleared by ``core_rst_n`` and
       ``fabric_rst_n``, captures the pin ahead of the two-flop synchronizer, so ``tready`` closes
       at the second edge after the fall for a pulse of any width. No other asynchronous reset
       reaches the fabric side as data: ``fabric_rst_n`` reaches it through
       ``u_fabric_reset_sync``, and the core's resets through ``u_running_report``, both cleared
       asynchronously
     - ``reset_phases``, its last step (on ``ea53f8b``): ``packet type 2 taken while the core is
       in reset``, 12 list entries of query 0 differ

On the mended RTL all twelve runs pass (``signoff run signoff/flurries_top.toml --only bench``),
and seeds 2 to 5 of the six changed runs pass as well. The bench cannot show the lost beat of the
second fault itself, because it has no delays, only ``tready`` changing between edges.

The slice's first layout on the mended RTL missed setup by 55.5 ps at SS in its sign-off run, on
the merge path from ``u_query.merge_addr[6]`` through a select of the four SRAM outputs to
``wd_in[156]`` of another SRAM (5 of 10,830 endpoints). In ``7e2d3e8`` each SRAM writes back the
odd plane from its own output, and the slice was laid out again.

Rebuild on the mended RTL
-------------------------

The machine's build folder was empty, so every level was built again from its RTL: the re-rank
from ``2b98aaf`` (its RTL and flow are unchanged since), the slice from ``cf2f33a`` (R2a) and
``7e2d3e8`` (R2b), and the top (T34) from ``979a1b4`` (synthesis), ``8970e10`` (grid to clock
tree), ``2b2acfb`` (global and detailed route) and ``21118df`` (ECO stage to GDS) on the views of
slice R2a, each in a git worktree of its commit at the pinned thread count (slice 4, re-rank 6,
top 8). Sign-off ran on each with ``signoff run signoff/flurries_LEVEL.toml``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - setup / hold (ps)
     - open
   * - re-rank R2
     - SIGNOFF PASS, 27 passed
     - +55.4 / +12.8
     - none (``record`` passed, so its rows of ``signoff.csv`` stand)
   * - slice R2a (``cf2f33a``)
     - stopped after the timing checks
     - -55.5 / not read
     - the merge select described above
   * - slice R2b (``7e2d3e8``)
     - SIGNOFF FAIL, 23 passed
     - +1.4 / +10.9
     - ``electrical``: 24 pins of one net over the 320 ps slew limit at FF, worst 330.9 ps
       (``_52750_/B``, the merge select net behind ``place3998``, 86 loads); ``routing``: 2
       markers of ``Lef58EolKeepOut`` on M4 at the factor SRAM's pins ``rdata_out[47]`` to ``[49]``
       (91.011, 102.756 um), left by the router after 64 passes; ``mutants``: 25 of 30, on the
       bench before ``f0a99b7`` (27 of 30 on it); ``record``: the new RTL's figures (cells
       30,067 against 28,400, cell area 4,591.3 against 4,422.1 um2)

A flavor swap of ``place3998`` to the super-low flavor, timed in an own OpenSTA session on R2b's
extraction at FF, left the worst pin at 328.6 ps, because the net's wire dominates. The global
route stage's slew repair therefore works 40% inside the limit on the slice
(``GRT_SLEW_MARGIN``, ``0339e2d``), which R2c runs from R2b's clock tree database.

Slice R2c (``0339e2d``) ran from R2b's clock tree database through global route, detailed route,
the clock slew stage, finishing and its views. Its global route stage inserted 353 buffers on 185
nets in the slew repair. The detailed router again left the same 2 ``Lef58EolKeepOut`` markers at
``rdata_out[47]`` of the factor SRAM after 64 passes (9,523, 1,326, 5, then 2 from the sixth pass
on). The net's only load (``_53678_``, an AO21) stands west of the SRAM, whose pins face east, and
``rdata_out[48]`` and ``[49]`` beside it are unconnected (bits 63 to 48 of the factor word are 0).
Before the mends the router accessed that pin cleanly. A way out was not found in this pass.

R2c's whole sign-off run (``signoff run signoff/flurries_slice.toml -j 6 --record``, from
``679a93f``) ended::

    FAIL  routing      4 of 5 items passed, 965 s
            fail rules/Lef58EolKeepOut/M4: 2 in .../routing/violations.txt: g_lane[0].u_lane.factor_word[47] and g_lane[0].u_lane.factor_word[48] at 91.011 102.756 um, ...
    SIGNOFF FAIL flurries_slice (not signed off): 25 passed; failed: routing

.. list-table::
   :header-rows: 1

   * - figure
     - R2b
     - R2c
   * - setup / hold (ps)
     - +1.4 / +10.9
     - +8.4 / +13.4
   * - worst slew at FF (ps, limit 320)
     - 330.9
     - within the limit
   * - cell area (um2)
     - 4,591.3
     - 4,639.0
   * - utilization
     -
     - 53.6%
   * - static IR drop (limit 0.6%)
     -
     - 0.45%
   * - mutants (of 30, of 20)
     - 25, 18 (bench before ``f0a99b7``)
     - 27, 18
   * - router markers
     - 2
     - 2

The run wrote the slice's rows of ``signoff.csv`` (``--record``). R2c is drawn in
``pictures/slice_routed_r2c.png`` and re-rank R2 in ``pictures/rerank_routed_r2.png``. On R2c and
R2, ``make check-vt`` (4.2% and 4.7%), ``check-ir`` and ``check-scan`` (4,711 and 3,088 scan flops
on 2 chains each) pass.

Slice R2d
---------

The router's wire for ``rdata_out[47]`` left the pin east on M4, climbed on M3 to the track between
the pins of bits 48 and 49, and turned up to M5 there. Its M4 patch at that turn reached x = 91.011
um, the pins' east edge, and drew the two end-of-line markers (the DEF of R2c reads
``NEW M4 ( 91068 102780 ) RECT ( -57 -12 -23 12 )``). The router kept that access through every
pass.

A reroute of the net by the detailed router on R2c's routed database (incremental global route
for the one net, a keep-out box over the two pins) was tried first and stopped: the router stopped
on ``[ERROR DRT-1231] Pin u_filter.bound_table\[385\]$_SDFFE_PN1P_/SE does not have access point``,
and after that net was routed again as well, its first pass ended at 9,521 violations and its
second at 13,941, so it was routing the slice again rather than one net.

The route edit stage (``flow/common/route_edit.tcl``, ``1640378``) therefore draws the net again
from committed paths (``flow/slice/route_edits.tcl``): from the pin east on the pin's own M4 track
to the free M5 track at x = 91.452 um, up to the net's M6 track, and from there the router's own
wire to the load. The stage takes only markers that an edit names, and checks the rules within 2
um of each edited wire with the router's own checker::

    route_edit: 2 markers in build/flow/slice/reports/asap7/flurries_slice/base/5_2_route_drc.rpt
    route_edit: g_lane\[0\].u_lane.factor_word\[47\] drawn again, 19 paths
    route_edit: 0 markers within 2 um of g_lane\[0\].u_lane.factor_word\[47\]

The same check read the two markers on R2c's wire. With the M5 track at x = 91.260 um
(``tests/cases/route_edits_occupied_track.tcl``) the stage stops::

    route_edit: 1 markers within 2 um of g_lane\[0\].u_lane.factor_word\[47\]
    Error: route_edit.tcl, 127 route_edit: the edit of g_lane\[0\].u_lane.factor_word\[47\] breaks a rule

The router's checker run over the whole slice reads 300 markers on R2c and 298 on the edited
database, the same 298 less the two at this net. The other 298 (corner spacing, end of line,
spacing and width at many places) appear in neither the router's report nor sign-off's routing
check, so the stage checks only around its edits.

The clock slew stage, finishing, the GDS and the three timing views then ran again (``make
finish-slice views-slice`` from ``1640378``). The views are byte for byte those of R2c, and the
abstract that the top reads is the same file, so the top built on R2c's abstract stands. The
whole sign-off run (``signoff run signoff/flurries_slice.toml -j 6 --record``, from ``49506bf``)
ended::

    PASS  routing      5 of 5 items passed, 669 s
    SIGNOFF PASS flurries_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +8.4 ps, hold +13.4 ps and cell area 4,639 um2 equal R2c's, and the run's mutants score 27
of 30 and 18 of 20 (survivors 10, 15, 28, 94 and 110, as on R2c). On R2d, ``make check-vt`` (4.2%), ``check-ir`` (0.45% VDD, 0.38% VSS) and ``check-scan``
(2 chains, 4,711 flops) pass. R2d differs from R2c only in this one wire. It is drawn in
``pictures/slice_routed_r2d.png`` (320 pixels wide).

Top T34
-------

T34 is the first run of the top's flow from synthesis since the release rebuild. Its first start
stopped in the global route stage: ``m_axi_rdata[168]`` (M5) stood on a VDD and VSS M5 strap pair
between two M7 neighbours, and no M5 track clear of the straps was left without passing a
neighbour, which the recorded pin order forbids::

    Error: global_route.tcl, 172 global_route: no free place for port m_axi_rdata[168] on M5

The straps are core straps, which have reached the north edge since the grid set the ports aside
(``88c076f``). Shortening the row-end straps (``8970e10``) did not free it. Since ``2b2acfb`` such a
port moves to the edge's other pin layer in place: ``m_axi_rdata[168]`` and ``s_axis_tdata[74]``
went to M7, keeping the order. The global route then had 185 overflow (congestion allowed) and an
estimated setup of -16.8 ps at ``scan_out[4]``. The detailed route stage (6 passes) read 12,824,
2,424, and at its end 242 violations, 179 of them shorts, which name the PLL (45) and the re-rank
(51).

The ECO stage first stopped in its design repair with ``[ERROR GRT-0232] Routing congestion too
high``: the resizer's incremental global routes did not take the congestion flag of the level.
Since ``21118df`` the stage sets it. On its second start it read the detailed route as::

    eco_timing: before, slow: setup -64.4 ps, hold 36.0 ps, setup TNS -136.9 ps, hold TNS 0.0 ps
    eco_timing: before, fast: setup 80.3 ps, hold 11.1 ps, setup TNS 0.0 ps, hold TNS 0.0 ps
    eco_timing: before: 3 setup and 0 hold endpoints failing, 19 slew and 0 capacitance violations

It added 89 cells, resized 288 (285 drivers of nets over 100 um), widened 28 nets on M7, removed
the top row and routed all 29,758 signal nets again. That route read 12,817, 2,464, 2,131, 328,
234, 217, 214, 212, 212, 186, 164, 164, 164, 164, 163 and 155 violations in 16 passes and was
stopped there, since it was not converging and the session needed the cores for the slice's
sign-off. At pass 10 the markers were 127 shorts, 31 spacing and 6 end-of-line or cut rules; 45
name the PLL's obstruction, at the PLL's divider pins on its north edge, whose drivers are
BUFx16f wire buffers 12 to 20 um away, and 30 name the re-rank's M6 obstruction, on nets between
the PLL and the re-rank. T34 has no final database (its first detailed route is drawn in ``pictures/top_routed_t34.png``),
so no sign-off or own script beyond
``make check-density`` on its placement (2 bins of 120 over 80%, 83.7% and 80.5%) ran on it.
T34 was built on slice R2a's abstract. The slice's pins follow its netlist, and 357 of R2c's 366
pins stand elsewhere than R2a's, so the top must be built again on the abstract of the slice that
it is signed off with.

Top T35
-------

T34's route failed where the PLL region's two halves meet over the ring. Of the top's nets, 247
join the region's west and east channels (alternate registers of the south pair bank drive slice 1
and slice 3, so each one crosses), and 97 more end in the strip over the ring (the PLL's pins and
the clock root). All of them pass the band between the ring and the re-rank, which was 8.38 um
tall, and T34's global route overflowed there (185, 1 to 6 a cell at the band's west end), its
divider nets entered the ring from the west, and its detailed routes left shorts at the PLL pins
and on the re-rank's M6 obstruction beside them.

``915be35`` makes the PLL region 58.86 um tall (24 rows more), so the band is 14.86 um and the top
block 75.06 um. The die, the ring and the PLL's place are unchanged. T35 ran from that commit in a
worktree at 8 threads, on the synthesized netlist of ``979a1b4`` and on slice R2c's abstract (the
same file as R2d's).

.. list-table::
   :header-rows: 1

   * - figure
     - T34
     - T35
   * - global route overflow, first pass
     - 185
     - 14
   * - global route overflow, after repair
     - 185
     - 5 (2 at the PLL's pin column, 3 beside the crossing SRAMs)
   * - setup / hold at global route (ps)
     - -16.8 / +15.0
     - +1.1 / +14.8
   * - detailed route, passes 0 to 6
     - 12,824 ... 243, 242
     - 13,941, 2,900, 2,363, 206, 40, 11, 11
   * - ECO stage, before (slow setup / fast hold, ps)
     - -64.4 / +11.1, 19 slew misses
     - +12.1 / +9.2, 46 slew misses
   * - ECO route
     - 12,817 ... 155 after 16 passes, stopped
     - 15,326, 3,357, 2,598, 279, 122, 57, 23 ... 5 ... 3 after 64 passes
   * - ECO stage, after (slow setup / fast hold, ps)
     -
     - -26.2 / +13.5, 7 slew misses; after the swap stage -11.7 ps and 4

The three markers left by the ECO route are at the ring. ``u_clocking.clk_ungated`` runs from the
clock mux over the ring's corner to the slew buffer ``load_slew9272`` that the ECO's design repair
put at the ring's east edge, and dips into the ring on M4 and M3 on its way. The net of
``divider[0]``, the westmost PLL pin, leaves the pin on M5 and jogs on M4 inside the ring, since its
M5 track stands 0.2 um from the ring's M5 blockage. ``make top-check`` reads both nets in the
keep-out (``MISS signal net u_clocking.clk_ungated has a wire in the PLL keep-out``).

The four slew misses are far ends of crossings of the re-rank from the top block to the south
edge, two of them the paths of ``scan_out[1]`` and ``scan_out[0]`` (234 um and 238 um, unwidened),
and the setup miss is ``scan_out[1]`` on the first of them. T35's whole sign-off run (``signoff run
signoff/flurries_top.toml -j 7``, from ``8af38ad``) read::

    FAIL  electrical   10 of 19 items passed, 495 s
            fail slew/func/SS: 4 pins over; worst output9787/A 0.3596 ns (at most 0.32), output9790/A 0.3496 ns (at most 0.32)
    FAIL  slack        71 of 72 items passed, 502 s
            fail output_setup/func/SS: -0.010191 ns (at least 0), u_slice0/scan_out[1] to scan_out[1]; 1 of 128 endpoints miss, by 0.01019 ns in all
    OPEN  routing      5 of 7 items passed, 724 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail flurries_rerank: build/signoff/flurries_rerank/report.json says PASS, but changed since: rtl/slice/flurries_slice_query.sv
    SIGNOFF FAIL flurries_top (not signed off): 25 passed; failed: slack, electrical, levels, record; open: routing; not applicable: frozen, antenna, rebuilt, faults

LVS, the deck (53 minutes at 7 threads), IR (1.23% VDD, 1.32% VSS, 0.62% VDDA, 0.27% VSSA), clocks,
crossings, equivalence, gate-level simulation and the mutants passed. ``levels`` failed because the
re-rank's report predated the slice's RTL change of ``7e2d3e8``, which the top's bench reads; the
re-rank's whole sign-off run was repeated on the current tree (``ac4605e``) and ended SIGNOFF PASS
with the same figures. ``record`` compared T35's figures with T33's rows of ``signoff.csv``.

Own scripts on T35: ``make check-flat`` (with the partitions' SRAM views derated by 10%) read setup
-2.8 ps at ``scan_out[1]`` in func SS and the re-rank's ``bound_valid`` at 726.6 ps of its 400 ps
budget; ``top-check`` failed on the two nets in the keep-out; ``check-insertion`` (533.4 ps),
``check-vt`` (6.5%), ``check-scan`` and ``check-ir`` passed; ``check-density`` found 7 of 116 bins
over 80% on the placement, which T36 keeps.

Top T36
-------

T36 is T35's route with the ECO stage run again from T35's detailed route (``5_2_route.odb``, the
stages before it unchanged) with two settings of ``11924e1``: the drivers of the four crossings
that T35 left over the slew limit are widened by name (``ECO_BUDGET_WIDE``, the ECO stage's own
repair buffers, whose names repeat on the same route), and setup is repaired 25 ps past zero
(``ECO_SETUP_MARGIN``), since T35's slack fell by 31 ps from the repair's estimate to the routed
extraction. The stage widened 29 nets (25 by the rule, 4 by name) and its setup repair added no
cell.

.. list-table::
   :header-rows: 1

   * - figure
     - T35
     - T36
   * - ECO route
     - 15,326 ... 3 after 64 passes
     - 15,155, 3,350, 2,777, 287, 73, 37, 33, 33, 6 ... 3 after 64 passes
   * - ECO stage, after (slow setup / fast hold, ps)
     - -26.2 / +13.5
     - +40.7 / +12.3
   * - slew misses after the ECO stage, after the swap stage
     - 7, 4
     - 3, 0
   * - router markers
     - 3, at the PLL ring
     - 3, at the PLL ring (the same two nets)

The three markers are again ``u_clocking.clk_ungated`` dipping into the ring on its way to
``load_slew9272`` at the ring's north-east corner, and ``divider[0]``'s jog on M4. The corner is
the densest place of the PLL region: the nets that come down from the band into the east channel
stand on almost every M5 track from x = 255.0 to 257.5 um, and the M6 tracks under the band are
taken as well. The route edit stage (``flow/top/route_edits.tcl``) draws both nets again. The
divider net climbs its pin's M5 track straight out of the ring. The clock net leaves the mux on its
M6 track as before, climbs to the free M6 track at y = 44.930 um, runs east over the corner, comes
down on M7 at x = 255.184 um outside the ring to y = 42.562 um, and reaches the buffer's pin on the
M5 track at x = 255.084 um. Six earlier candidates were refused by the stage's rule check (shorts
with neighbours on M3 and M6, an M4 patch too small or too near the ring's blockage); they are not
kept.

The edit stage, finishing and the GDS then ran again on T36's ECO database (``make top-layout``
from ``a211fe2`` with the earlier databases held, 8 threads)::

    route_edit: 3 markers in build/flow/top/orfs/reports/asap7/flurries_top/base/5_3_timing_drc.rpt
    route_edit: 0 markers within 2 um of u_clocking.clk_ungated
    route_edit: 0 markers within 2 um of net9237
    finish: worst slack max 40.7, worst slack min 12.3

T36's whole sign-off run (``signoff run signoff/flurries_top.toml -j 13 --record``, from
``1a1c6e3``) ended::

    PASS  electrical   19 of 19 items passed, 92 s
    PASS  slack        72 of 72 items passed, 98 s
    PASS  routing      6 of 6 items passed, 732 s
    PASS  drc          3 of 3 items passed, 2032 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS flurries_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +40.7 ps and hold +12.3 ps in every mode and corner, slew and capacitance within their
limits, static IR 1.22% on VDD, 1.32% on VSS, 0.62% on VDDA and 0.27% on VSSA (estimates, typical-only
SRAM views), LVS, the deck on 286 of 1,426 windows, clocks, crossings, equivalence, gate-level
simulation, mutants and coverage pass, and ``levels`` finds the slice R2d and re-rank R2 reports
current. The run wrote the top's rows of ``signoff.csv``, which held T33's figures until then.

Own scripts on T36: ``make top-check`` passes (no signal wire in the PLL keep-out, 295 VDDA and
VSSA shapes, 547 north pins in their recorded order, utilization 51.9%), as do ``check-insertion``
(minimum 195.7, mean 454.4, maximum 546.5 ps against 595 ps, estimates), ``check-vt`` (6.5%),
``check-scan`` (12 chains, 27,571 scan flops) and ``check-ir``. ``check-flat`` meets setup and hold
in every mode and corner, with the partitions' SRAM views derated by 10% (func SS setup +8.4 ps,
func FF hold +7.9 ps, estimates), and fails on one port budget: the re-rank's ``bound_valid`` uses
729.1 ps of its 400 ps at SS (539.8 at TT, 425.5 at FF). ``check-density`` finds 7 of 116 bins over
80% (worst 86.2%) on the placement, all in the top block beside the crossing SRAMs. Both misses are
in ``signoff/pending``. T36 is drawn in ``pictures/top_routed_t36.png`` and T35 in
``pictures/top_routed_t35.png``. The placement that both keep read setup +73.4 ps in the placement
stage's report (ideal clocks). Before the edits for T36 were chosen, the stage was tried on T35's
ECO database with the clock net on the M6 tracks at y = 45.442 (a short with ``net7016``), 45.378
and 45.570 um (both clean); those edits were not used, because T35 was not signed off.

Top T37
-------

``dbe5c92`` captures ``core_rst_n`` in a reset synchronizer ahead of the two-flop synchronizer
(sixth row of the table above). The mend is in the top alone, so the top was built again from
synthesis in a worktree of that commit at 8 threads, on slice R2d's and re-rank R2's layouts, with
the flow of T35 and T36 but without T36's named crossings and wire edits, which name cells and
coordinates of T35's route (``flow/top/t36_eco.mk`` and ``flow/top/t36_route_edits.tcl`` hold
them, outside the flow chain, and run with the flow of ``1a1c6e3``). The slice's and re-rank's
whole sign-off runs were repeated from ``7175fa1`` (the RTL of ``dbe5c92``, 3 threads each,
``--record``), since their benches read the changed file, and ended SIGNOFF PASS with the same
figures (27 passed each; slice +8.4 / +13.4 ps, re-rank +55.4 / +12.8 ps). Their function checks
on the bench of ``15be85a`` (``--only lock,design,bench,coverage,mutants``) pass with the same
mutant counts.

.. list-table::
   :header-rows: 1

   * - figure
     - T35
     - T37
   * - placement stage's worst setup (ideal clocks, ps)
     - +73.4
     - +17.2
   * - global route overflow, after repair
     - 5
     - 12, in three gcells: one in the PLL region, one beside each of the hubs of slices 0 and 2
   * - setup / hold at global route (ps)
     - +1.1 / +14.8
     - -8.2 / +15.0
   * - detailed route, passes 0 to 6
     - 13,941, 2,900, 2,363, 206, 40, 11, 11
     - 14,806, 3,209, 2,689, 257, 45, 10, 10 (24 minutes)
   * - ECO stage, before (slow setup / fast hold, ps)
     - +12.1 / +9.2, 46 slew misses
     - -37.6 / +11.7, 156 slew misses

The clock tree stage read 405.3 ps of network latency to slice 2's clock pin against T35's
346.3 ps. The placer left the test clock mux and the start gate 28 and 8 um west of the PLL's
output (T35: 21 and 15 um east of it), and the south root buffer, which ``flow/top/cts.tcl`` puts
beside the start gate, was legalized 20 um west and 15 um south of the gate, so the gate drove
55 um of root net against 5 um on T35. The ECO stage moves the mux and the gate beside the PLL's
output again, but not the root buffers.

The ECO stage needed three commits. On T37's detailed route its design repair stopped at its first
step with ``RSZ-0074`` (the resizer could not build the tree of net ``_19803_`` from the stored
global routes, whose guides miss the gcell of one of its four loads). ``c08613a`` and ``ef30bef``
let such a round go on with its changed nets estimated from their placement (T37a). T37a's route
ended with 0 violations after 34 passes (78 minutes at 8 threads), with setup +1.3 ps and hold
+11.7 ps but 58 slew misses, 61 after the swap stage: a slew buffer of the repair drove 40 loads
at 334 to 358 ps, and six BUFx3 drove new wire buffers at up to 385 ps. The placement estimates
read those nets short, so T37a was not signed off. ``cdedaae`` instead routes every net globally
again before the first round's repair, and T37 ran its ECO stage, the edit stage, finishing and the
GDS from that commit at 14 threads (``LEVEL_THREADS_top=14``; the earlier stages ran at 8).

.. list-table::
   :header-rows: 1

   * - figure
     - T37a (``ef30bef``, 8 threads)
     - T37 (``cdedaae``, 14 threads)
     - T37b (``3f25fb4``, 14 threads)
   * - nets widened on M7
     - 57
     - 16
     - 19 (16 by the rule, 3 by name)
   * - ECO route
     - 18,148, 4,747, 3,951, 971 ... 0 after 34 passes (82 minutes)
     - 15,575, 3,826, 3,154, 381 ... 0 after 27 passes (30 minutes)
     - 15,964, 3,879, 2,935, 347 ... 0 after 16 passes (32 minutes)
   * - ECO stage, after (slow setup / fast hold, ps)
     - +1.3 / +11.7
     - +2.9 / +14.1
     - +7.9 / +14.3
   * - slew misses after the ECO stage, after the swap stage
     - 58, 61
     - 2, 2
     - 0, 0
   * - router markers for the edit stage
     - 0
     - 0
     - 0

T37's whole sign-off run (``signoff run signoff/flurries_top.toml -j 14 --record``) failed two
checks and was stopped after 14 of them, since the layout was to be replaced::

    FAIL  electrical   13 of 19 items passed, 116 s
            fail slew/func/SS: 2 pins over; worst wire11017/A 0.3262 ns (at most 0.32), wire11021/A 0.3249 ns (at most 0.32)
    FAIL  slack        71 of 72 items passed, 121 s
            fail output_setup/func/SS: -0.00124 ns (at least 0), u_slice2/scan_out[0] to scan_out[4]; 1 of 128 endpoints miss, by 0.00124 ns in all

Crossings (with the new reset chain ``u_core_pin_capture``), equivalence, the bench and coverage
had passed. ``3f25fb4`` widens the three nets by name (``ECO_BUDGET_WIDE``: ``place7331`` and
``place7303`` before the two slew pins, ``wire11710`` on the ``scan_out[4]`` path, where it drove
37 fF), and T37b ran the ECO stage again on T37's detailed route from that commit, in a copy of
T37's build folder with the earlier stages held (``make -o .../2_1_floorplan.odb top-layout
LEVEL_THREADS_top=14``, after moving T37's ``5_3_timing.odb`` aside). The three names repeated, and
the stage's swap step found nothing to swap.

T37b's whole sign-off run (``signoff run signoff/flurries_top.toml -j 14 --record``, from
``3f25fb4``) ended::

    FAIL  ir           3 of 4 items passed, 718 s
            fail drop/VSS: 1.4001 % (at most 1.4), 9.8 mV at u_read.beat_data[90]$_DFFE_PP_ (242.379, 298.08)
    PASS  drc          3 of 3 items passed, 2327 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF FAIL flurries_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +3.7 ps (func SS) and hold +9.1 ps (capture FF) in every mode and corner, slew and
capacitance within their limits, crossings (with ``u_core_pin_capture`` among the reset chains),
equivalence, the comparison with the RTL, gate-level simulation, the bench, coverage, mutants
(29 of 30, 17 of 20 in control logic), LVS, routing, clocks and the deck on 286 of 1,426 windows
pass, and ``levels`` finds the slice's and re-rank's repeated reports current. The static drop is
1.3986% on VDD, 1.4001% on VSS, 0.62% on VDDA and 0.27% on VSSA (estimates, typical-only SRAM
views). The worst VSS node is a row end beside a crossing SRAM at the top block's north edge, next to
the clock leaf buffer ``clkbuf_leaf_60_clk_fabric``; T37's placement has its two densest bins (93.1%
and 87.3%) in that column. No fix was tried. The run wrote the top's rows of ``signoff.csv``.

Own scripts on T37b: ``make top-check`` passes (utilization 51.8%), as do ``check-insertion``
(minimum 172.9, mean 480.2, maximum 572.2 ps in slice 2 against 595 ps, estimates), ``check-vt``
(4.4%) and ``check-scan`` (12 chains, 27,571 scan flops). ``check-flat`` meets setup and hold in
every mode and corner, with the partitions' SRAM views derated by 10% (func SS setup +1.7 ps, func
FF hold +10.4 ps, estimates), and fails on two of the re-rank's port budgets at SS: ``bound_valid``
uses 665.5 ps of 400 (488.1 at TT) and ``result_ready`` 447.2 ps of 400. ``check-ir`` fails on VSS
with the sign-off run's figures, and ``check-density`` finds 7 of 116 bins over 80% (worst 93.1%)
on T37's placement. The three misses are in ``signoff/pending``. T37b is drawn in
``pictures/top_routed_t37b.png``, T37's route in ``pictures/top_routed_t37.png`` and T37's
placement, which T37b keeps, in ``pictures/top_place_t37.png`` (``make picture WIDTH=320``). T37a's
databases were overwritten by T37's ECO stage in the same build folder, so it has no picture.

Top T37c
--------

T37b's static drop peaked where the rows in the halos of the crossing SRAMs end. The row-end straps
of ``flow/top/grid.tcl`` covered only the rows beside each SRAM, so the rails of the halo rows above
and below it hung 5 um along from the nearest core strap's via: VSS 9.80 mV at y 298.08 um, 0.9 um
above a read-data SRAM's top edge, and VDD 9.79 mV at y 263.25 um, 0.3 um below the bottom edge of
one.
``5cf85c9`` lets the row-end straps reach the rows in the halos. OpenROAD's static analysis on
T37b's final database with the grid drawn again, sign-off's instance powers and the bump points of
``signoff/flurries_top.toml`` (a throw-away session, not committed) read 9.79 / 9.80 mV with the
old grid, as sign-off had, and 8.24 mV (1.18%) on VDD and 8.72 mV (1.25%) on VSS with the new one.

The new grid changes the grid stage, so the chain from placement on would run again; T38 did so
from a worktree of ``5cf85c9`` at 8 threads, and its placement came out cell for cell equal to T37's
(same instances, masters and locations). T38 was stopped in its ECO stage (see below). T37c instead
ran the ECO stage on T37's detailed route from ``5cf85c9`` at 7 threads, in a copy of T37's build
folder, with the settings of ``flow/top/t37_eco.mk`` (T37b's three names and
``ECO_GRID_SCRIPT = flow/top/regrid.tcl``, which draws the present grid with no signal wire in place
before the stage's detailed route)::

    make -o <results>/2_1_floorplan.odb -o <results>/2_4_pdn.odb -o <results>/3_place.odb \
         -o <results>/4_cts.odb -o <results>/5_1_grt.odb -o <results>/5_2_route.odb \
         top-layout LEVEL_THREADS_top=7 DESIGN_CONFIG_top=flow/top/t37_eco.mk

.. list-table::
   :header-rows: 1

   * - figure
     - T37b (``3f25fb4``, 14 threads)
     - T37c (``5cf85c9``, 7 threads)
     - T37c2 (``6aa02c1``, 8 threads)
   * - ECO route
     - 15,964 ... 0 after 16 passes (32 minutes)
     - 16,282, 4,058, 3,066, 398, 141 ... 0 after 12 passes (47 minutes)
     - 15,900, 4,263, 3,027, 495, 166 ... 0 after 17 passes
   * - ECO stage, after (slow setup / fast hold, ps)
     - +7.9 / +14.3
     - +9.0 / +13.8
     - +9.0 / +14.2
   * - slew misses after the ECO stage, after the swap stage
     - 0, 0
     - 2, 1 (``_42038_/B`` 322.1 ps behind ``place8199``)
     - 57, 57 (every far load of ``place8199``'s net, 322 to 499 ps)

T37c's whole sign-off run (``signoff run signoff/flurries_top.toml -j 7 --record``, from the main
checkout at ``5cf85c9``) ended::

    FAIL  electrical   16 of 19 items passed, 211 s
            fail slew/func/FF: 1 pins over; worst _42038_/B 0.3221 ns (at most 0.32)
            fail slew/capture/FF: 1 pins over; worst _42038_/B 0.3221 ns (at most 0.32)
            fail slew/shift/FF: 1 pins over; worst _42038_/B 0.3221 ns (at most 0.32)
    PASS  ir           4 of 4 items passed, 861 s
    PASS  drc          3 of 3 items passed, 3290 s
    SIGNOFF FAIL flurries_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The static drop is 1.18% on VDD (at ``clkbuf_leaf_100_clk_fabric``), 1.25% on VSS (at
``clkbuf_leaf_62_clk_fabric``, 240.3, 295.4 um), 0.62% on VDDA and 0.27% on VSSA, as the throw-away
session had read (estimates, typical-only SRAM views); ``make check-ir`` on that run's output passed.
Setup +4.7 ps and hold +9.7 ps in every mode and corner; crossings, equivalence, the comparison with
the RTL, gate-level simulation, the bench, coverage, mutants, LVS, routing, clocks and the deck on
286 of 1,426 windows pass. The one pin over is the far load of a 71-load select net (the read
pointer of the read-data crossing, behind the placement buffer ``place8199``), 15 um south of the
other loads in the channel between two crossing SRAMs; the swap stage had already taken the driver
to SLVT. The run wrote the top's rows of ``signoff.csv``.

``6aa02c1`` sizes ``place8199`` up to BUFx16f by name (``ECO_BUDGET_SIZES``) ahead of the ECO
stage's repairs. In T37c2 the larger cell found no room among the held cells of the densest bins,
was legalized 18 um east and 7 um south, beyond the next SRAM, and 57 loads of its net read 322 to
499 ps; T37c2's sign-off run was stopped after its first checks, and its databases are kept aside,
not used. ``3a40d53`` sized it to BUFx12 instead, two sites wider than BUFx10 (T37c3, 14 threads):
that cell was legalized 16 um east, its route ended with 0 violations, and 47 loads of the net read
over 320 ps after the swap stage (setup +9.1 / hold +13.4 ps), so T37c3 was not signed off.
``fcf0795`` adds ``ECO_BUDGET_BUFFERS`` to the ECO stage, which gives a named load pin a buffer of
its own at a named place: in ``flow/top/t37_eco.mk`` a BUFx2 at (240.5, 300.5) um, where the branch
to ``_42038_`` leaves the net's other loads, takes that load and its 15 um branch off the net, and
the driver stays a BUFx10 (T37c4). A throw-away timing session on T37c's ECO database had shown
that no threshold swap mends the pin: the driver's output slew is 75 ps and the far pin's 322 ps,
so the branch's wire makes the slew, and the SLVT flavors of the driver's own driver and of the far
load left it at 322.1 and 322.9 ps. T37c4's ECO stage at 14 threads inserted the buffer, widened the
same 19 nets and routed down to 10 violations in 8 passes, and in its ninth pass the router grew to
49 GB and the kernel killed it (out of memory). Started again at 8 threads, its route repeated the
same counts (15,665, 3,913, 3,283, 445, 94, 45, 17, 10, 10), and its ninth pass, on the stubborn
tiles, had reached 29.6 GB and 30% after 12 minutes when it was stopped unfinished.
T37c4 has no routed database and no sign-off result; the router's memory in that pass is
the next thing to settle (T37c2 and T37c3 ended within 47 GB).

T37c is drawn in ``pictures/top_routed_t37c.png`` (``make picture WIDTH=320``). Own scripts on T37c
(from the main checkout at ``3a40d53``, ``check-ir`` at ``6aa02c1``): ``make top-check`` passes (51.8%), ``check-insertion``
(mean 480.4, maximum 572.3 ps against 595, estimates), ``check-vt`` (4.4%), ``check-scan`` (12 chains,
27,571 scan flops) and ``check-ir`` on its sign-off run's output (1.18% VDD, 1.25% VSS) pass;
``check-flat`` meets setup and hold in every mode and corner (func SS +1.9 ps, func FF hold
+10.4 ps) and misses the re-rank's ``bound_valid`` (665.0 ps of 400 at SS, 487.7 at TT) and
``result_ready`` (448.8 ps of 400 at SS) budgets, as on T37b.

T38's stages up to the detailed route ran to the end (detailed route 16,450, 4,137, 3,378, 411, 182,
123, 112 in its six passes, against T37's 14,806 ... 10; global route setup -23.2 ps against T37's
-8.2). Its first ECO stage ran with ``place7331`` and ``place7303`` named in a working copy of
``flow/top/config.mk`` and stopped with "the net of budget driver place7331 cannot be widened" (the
stage widens only a net whose driver is a BUFx16f or an INVx13; the cause on T38's route was not
traced); its second, with no name, was stopped in its detailed route to free the threads for T37c2.
No T38 database is used.

Top T39
-------

T37's placement was denser beside the crossing SRAMs than T36's, and its ``result_ready`` missed
the re-rank's input budget, which T36 had met (``make check-density`` on T37's placement: 7 of 116
bins over 80%, the worst 93.1%; T36: 7, 86.2%; ``make check-flat`` on T37c: 448.8 ps of 400 at
SS; T36: 385.8). Both causes were found by reading T37's placement:

* The dense bins lie in the strip between read-data words 0 and 1, and in the one between words 2
  and 3. Each strip was 10 um wide, 6 um of rows between the two SRAMs' halos, and it holds the
  logic behind the pins of two 128x64 SRAMs, which face it. ``e4923e1`` gives the read-data pairs
  strips of 11.88 um (22 sites); the stream-input pair keeps 10 um (``flow/top/floorplan.tcl``).
* ``result_ready`` comes from the stream output's write pointer (``write_gray``) through its Gray
  compare against the synchronized read pointer and five more gates. On T37 those registers and the
  compare stood at (189, 278) um, in the stream-input SRAMs' strip, 50 um from the re-rank's pin at
  (235, 230); on T36 at (195, 262). The re-rank's view times the input against its own inner path:
  in a throw-away session on T37's clock tree database the view's required time at the pin was
  932.8 ps, against about 819 ps from the budget (the re-rank's mean clock, about 200 ps inside its
  pin, plus 400 ps), so the placer and the repairs saw 114 ps that the budget does not give.
  ``e4923e1`` holds every path to a driver of a net into a re-rank data input to 320 ps from the
  launching register's clock pin in the top's stages (``PORT_BUDGET_LIMITS``,
  ``flow/common/open.tcl``, ``set_max_delay -ignore_clock_latency``); at the partition's pin the
  view's setup value (215 ps there) would have been taken off the limit, so the driver's output is
  the endpoint. On T37's clock tree database only ``result_ready``'s path was over 241 ps (390.1).

T39 ran the chain of ``e4923e1`` from the floorplan (``make top-layout LEVEL_THREADS_top=8`` in a
worktree with a build folder of its own, on slice R2d's and re-rank R2's layouts), in 1 hour 43
minutes:

.. list-table::
   :header-rows: 1

   * - figure
     - T37
     - T39
   * - placed density (``make check-density``)
     - 7 of 116 bins over 80%, worst 93.1%
     - 1 of 108 bins over 80%, worst 86.0% (x 270 to 280, y 290 to 300 um, 26% of it placeable)
   * - stream output's ``write_gray`` registers, placed (um)
     - (189, 277)
     - (206, 268)
   * - placement stage's worst setup (ideal clocks, ps)
     - +17.2
     - +2.0 (``result_ready``'s limit; -60.9 before the stage's repair)
   * - global route overflow / setup / hold (ps)
     - 12 / -8.2 / +15.0
     - 3 / -4.1 / +15.1
   * - detailed route, passes 0 to 6
     - 14,806 ... 10, 10
     - 14,104, 2,618, 2,201, 127, 18, 14, 14 (19 minutes)
   * - ECO stage, before (slow setup / fast hold, ps; slew misses)
     - -37.6 / +11.7; 156
     - +15.7 / +3.9; 27
   * - ECO route
     -
     - 14,138, 2,642, 2,391, 169, 28, 18, 16, 16, then 2 for 15 passes, 0 at the 24th (59 minutes,
       30.6 GB at its peak, 8 threads)
   * - ECO stage, after (slow setup / fast hold, ps; slew misses)
     -
     - +15.0 / +12.1; 0

Own scripts on T39 (main checkout at ``e4923e1``): ``make top-check`` passes (51.8%),
``check-insertion`` (mean 480.5, maximum 565.7 ps against 595, estimates), ``check-vt`` (4.3%) and
``check-scan`` (12 chains, 27,571 scan flops) pass. ``check-flat`` meets setup and hold in every
mode and corner (func SS +4.9 ps, func FF hold +10.7 ps). ``result_ready`` uses 356.8 ps of 400 at
SS and ``bound_valid`` 577.5 ps (423.5 at TT), but slices 1 and 3 now miss on ``rst_n``: 595.3 and
545.4 ps of 500 at SS (T37c: 484.5 and 478.0).

T39's whole sign-off run (``-j 12 --record``, from the main checkout at ``e4923e1``) was stopped in
its deck check, after 27 checks, once ``slack`` had failed: ``setup/func/SS: -0.008544 ns,
u_clocking.rst_n$_DFF_PN0_/QN to u_slice1/rst_n``. Placement, size, design, structure, equiv,
parasitics, grid, electrical (no slew over), corners, crossings, bench, gatesim, clocks,
exceptions, constrained, sdc, power, coverage, macros, ir, mutants, routing, lvs and rtl passed;
``make check-ir`` on its output read 1.18% on VDD, 1.20% on VSS, 0.62% on VDDA and 0.27% on VSSA
(estimates). The run wrote no rows (it was stopped before the record).

The cause of the ``rst_n`` miss is the limit itself. A ``set_max_delay -to`` an inner pin ends
every path through that pin there, and the driver of the re-rank's ``rst_n`` also feeds the reset
of the four slices, so the stages no longer timed the top's reset register to slices 1 and 3 at
all, and the ECO stage's repair left a long branch: the one buffer south of the re-rank that
feeds both south slices stood at x 256 um, 83 um east of slice 1's pin. ``a761979`` sets the limits
with ``-probe``, which keeps the paths through the drivers timed to their own endpoints; a
throw-away session on T39's final database with ``-probe`` read ``u_slice1/rst_n`` at -171.8 ps on
placement estimates. It also gives the slices limits: 460 ps for slices 0 and 2, and 380 ps for
slices 1 and 3, whose clock leaves the south root about 100 ps before the top block's registers.

T39b ran the ECO stage and the steps after it on T39's detailed route from ``a761979`` at 7
threads, in a copy of T39's build folder (a worktree of ``a761979``, ``make -o`` on
``2_1_floorplan.odb``, ``2_4_pdn.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and
``5_2_route.odb``), beside T40 and a CI run. Its settings are those of ``flow/top/config.mk``;
it names no cell or wire.

.. list-table::
   :header-rows: 1

   * - figure
     - T39 (``e4923e1``)
     - T39b (``a761979``)
   * - ECO stage, before (slow setup / fast hold, ps)
     - +15.7 / +3.9
     - -79.4 / +3.9 (slice 1's ``rst_n`` driver over its limit of 380 ps)
   * - ECO stage's repair
     - 88 cells added, 304 resized
     - 98 cells added, 307 resized (setup repair: 9 buffers, 13 resized, 1 clone)
   * - ECO route
     - 24 passes to 0 (59 minutes)
     - 14,265, 2,702, 2,265, 163, 27, 18, 18, 7 ... 6, 0 after 21 passes (1 hour 53 minutes,
       29.5 GB at its peak)
   * - ECO stage, after (slow setup / fast hold, ps; slew misses)
     - +15.0 / +12.1; 0
     - +9.1 / +12.8; 0

T39b's first whole sign-off run (``signoff run signoff/flurries_top.toml -j 10 --record`` from the
worktree of ``a761979``) passed 28 checks and failed ``levels`` alone: "flurries_slice: no run of
its own has judged this GDS", and the same for the re-rank, because the worktree's build folder held
no sign-off runs of the partitions. With the partitions' sign-off folders of the main build (R2d's
and R2's runs, on the same GDS and RTL) linked into it, the whole run was repeated with ``-j 14
--record``::

    PASS  drc          3 of 3 items passed, 1874 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS flurries_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +9.1 ps and hold +12.8 ps in every mode and corner (the run's figures ``setup_slack_ns`` and
``hold_slack_ns``); no pin over its slew limit; static drop 1.18% on VDD (at a read-data SRAM),
1.20% on VSS, 0.62% on VDDA and 0.27% on VSSA, read by ``make check-ir`` on the run's output
(estimates, typical-only SRAM views; the first run, which had no partition runs beside it, read
1.17% and 1.13%); the deck on 286 of the die's 1,426 windows, LVS, routing,
equivalence, the comparison with the RTL, gate-level simulation, the bench, coverage, mutants,
crossings and clocks pass. The run wrote the top's rows of ``signoff.csv``.

Own scripts on T39b (from its worktree at ``a761979``): ``make top-check`` passes (51.8%),
``check-insertion`` (mean 480.4, maximum 566.6 ps against 595, estimates), ``check-vt`` (4.3%),
``check-scan`` (12 chains, 27,571 scan flops) and ``check-ir`` pass. ``check-flat`` meets setup and
hold in every mode and corner (func SS +8.4 ps, func FF hold +12.0 ps) and every port budget but
``bound_valid`` (578.7 ps of 400 at SS, 419.1 at TT): ``result_ready`` uses 362.5 ps, slices 1 and
3's ``rst_n`` 428.4 and 430.6 ps of 500. ``check-density`` reads T39's placement, which T39b keeps
(1 of 108 bins over 80%, 86.0%). Both misses are in ``signoff/pending``. ``make handoff`` on T39b,
R2d and R2 wrote every level's views and read all 30 back. T39b is drawn in
``pictures/top_routed_t39b.png``, T39 in ``pictures/top_routed_t39.png`` (``make picture
WIDTH=320``).

T40 ran the committed chain of ``a761979`` from the floorplan at 7 threads, at a lower priority
beside T39b, to see what ``make top-layout`` gives with the limits of that commit in every stage.
Its placement put 2 of 108 bins over 80% (85.5% and 80.4%), with a worst setup of +4.3 ps; the clock
tree stage read -6.3 / +14.3 ps, global route an overflow of 6 and -13.6 / +12.6 ps
(``scan_out[4]``, the scan output of slice 2 that crosses the die), and the detailed route ended at
11 violations after its six passes (14,218, 2,726, 2,306, 140, 15, 11, 11). Its ECO stage began at
-34.8 / +10.2 ps with 44 slew misses, and its setup repair ended with ``scan_out[4]`` as its worst
endpoint (-27.4 ps in the repair's table; the repair runs to a 25 ps margin). Its ECO route was
still in its ninth pass (22 violations after the eighth, 26.5 GB) when it was paused to keep memory
for T39b's sign-off, and it has no routed result; T40 was not signed off. Its detailed route (before
the ECO stage) is drawn in ``pictures/top_route_t40.png``.

