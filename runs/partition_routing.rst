Partitions from placement to GDS: first full pass
=================================================

Both partitions were taken by ``make layout-slice`` and ``make layout-rerank`` from global
placement through the clock tree, scan stitching, timing repair, global and detailed routing,
fill, the final database, the GDS and the timing views for the top, and then through a whole
``signoff run``. Both runs end ``SIGNOFF FAIL`` with 21 checks passed; every miss is in
``signoff/pending``. Figures that rest on the SRAMs' typical-only views are estimates.

Scan and clock tree
-------------------

The first slice run stitched the chains by location before the tree and needed 2,843 hold
buffers, most of them on scan links between distant leaves. Building the tree first and stitching
by clock leaf, with each SRAM on a leaf buffer of its own, cut that to 789. The chains are 2,285 and
2,289 flops in the slice and 1,543 and 1,545 in the re-rank.

Layout faults found and fixed
-----------------------------

* Four of the slice's east-edge M6 ports lay on or beside an M6 strap::

    shorts: VDD to fill_data[74] on M6 at 168.464 141.703 um
    rule/M6.S.1 4 of 'Min. vertical spacing between M6 : 32nm'

  The global-route stage now steps such ports along the edge by whole M6 tracks.
* The scan enable was repaired against the global-route estimate with no margin
  (``433 pins over; worst ... /SE 0.4164 ns``). A 25% slew margin brought it to 20 to 61 pins up to
  0.408 ns, still over the 0.32 ns limit.
* The re-rank's global route overflowed (238) between the list SRAM and its north ports; with no
  layer derate and the congestion left to the detailed router it routed with 0 violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice (174.96 x 149.85)
     - re-rank (99.792 x 174.15)
   * - setup slack, SS / hold slack, FF
     - +8.3 / +11.1 ps
     - +57.0 / +0.5 ps
   * - mean clock latency, slow
     - 254 ps
     - 204 ps
   * - clock skew / port-register skew
     - 62 / 21 ps
     - 41 / 28 ps
   * - detailed-route violations, first pass to end
     - 8,058 to 0
     - 5,587 to 0
   * - DRC, LVS, routing
     - pass
     - pass
   * - utilization, signal wire
     - 52.7%, 262 mm
     - 53.8%, 163 mm
   * - static IR drop, VDD (limit 0.6%)
     - 2.46%
     - 1.39%
   * - power on the workload
     - 59.8 mW
     - 40.7 mW

Open after this pass: the scan enable's slew, the IR drop (the grid reaches the SRAMs' M4 supply
pins only through thin M5 straps, and the re-rank's M6 straps stop short of its north edge), one
slice clock pin at 67 ps against 60 ps at the typical corner, the re-rank's gate simulation (an
assertion of the slice's candidate FIFO fires when the re-rank runs as its netlist, while the RTL
passes), allow entries for three ports that the interface fixes or leaves unread, coverage (the
coverage build of the bench stops in the C++ assembler) and the mutant scores.

Partitions on the third outlines
--------------------------------

Both partitions were placed again on the outlines of the third floorplan derivation, with a denser
grid (M5 straps every 2.7 um and M6 every 5.4 um, the M6 set centred on the core, M5 straps every
1.08 um over each SRAM), a scan enable tree built by location (at most 24 sinks a leaf buffer), a
clock slew cap of 60 ps and, in the re-rank, a hold margin of 25 ps and the list SRAM 8.64 um below
the north core edge. Timing is from the flow's own reports at the slow corner.

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - re-rank
   * - placement
     - 51.6%, WNS +134.7 ps (ideal clocks)
     - 50.6%, WNS +102.9 ps
   * - clock tree, scan stitching, repair
     - WNS +7.0 ps, hold +15.0 ps, chains 2,291 and 2,283
     - WNS +59.5 ps, hold +25.0 ps, chains 1,546 and 1,542
   * - global route
     - WNS -6.0 ps
     - WNS +0.4 ps, hold +22.3 ps
   * - final, flow extraction
     - WNS +0.5 ps, hold -6.7 ps, 53%
     - not reached (detailed route stopped by its 70 minute time limit)

The first sign-off run of the slice on this layout stopped in every check that reads its netlist::

    final.v:120593: ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same name
    was already created

and 292 nets had no parasitics. The scan enable tree named each buffer and its output net alike.
The nets now end in ``_net``, and both partitions were taken through the flow again.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - re-rank
   * - flow's final report, setup / hold
     - -0.1 / -7.1 ps
     - see below
   * - sign-off setup / hold (SS / FF)
     - -9.2 / +0.2 ps (one endpoint, ``rst_n`` to ``cmd_valid_q``)
     - see below
   * - static IR drop, VDD / VSS (limit 0.6%)
     - 0.47% / 2.26%
     - see below
   * - power on the workload
     - 59.8 mW (estimate)
     -
   * - sign-off checks passed
     - 23; failed ir, slack, and three pending rows that nothing failed under any more
     -
   * - SLVT share, scan shift
     - 5.1%; both chains (4,574 flops) shift through
     -

The denser grid brought the slice's VDD drop from 2.46% to 0.47%, and the scan enable tree and the
clock slew cap removed the slew misses. VSS still drops 2.26% at one repair buffer, and the cause of
the difference between the two rails has not been found.

The re-rank's detailed router did not settle on this outline. After 17 passes (2.5 hours) about
1,000 violations were left, all within 20 um of the north ports beside the list SRAM, 8.64 um below
the edge (Short, eolKeepOut and Metal Spacing on M2 to M5, some between port pins and VDD straps).
The run was stopped and routed again with the detailed router held to six passes, so the re-rank is
routed with violations that are listed in ``signoff/pending``.

Pictures of both routed partitions are ``pictures/slice_routed.png`` and
``pictures/rerank_routed.png``; the re-rank's unsettled corner is at the top of its picture, right
of the list SRAM.

Re-rank with its north ports spread
-----------------------------------

The router's markers of the six-pass route lay in a box of 30 x 15 um at the north edge, above
and west of the list SRAM (3,350 markers at x 60 to 90 um, y 160 to 175 um). The ports there
stood two M5 tracks apart, up to 52 on 5 um of edge, and the list SRAM left 8.64 um below them for
their nets to turn west. Two changes were made together, because both act on the same corner:

* The list SRAM moved to 25.92 um below the north edge (``flow/rerank/macros.tcl``).
* The pin placer keeps the ports three M5 tracks apart (``PIN_MIN_DISTANCE``), so that the 561
  ports spread over about 81 um of the edge, at most 35 on 5 um.

The grid change of the slice (below) was made in the same pass, and the re-rank was routed again
with it. Both routes are at six threads.

.. list-table::
   :header-rows: 1

   * - figure
     - six-pass route
     - ports spread, list SRAM lowered
   * - global route overflow
     - 238 gcells at a derate of 0 (earlier outline)
     - 0
   * - detailed route, violations by pass
     - 1,600 markers after six passes
     - 6,174, 841, 651, 24, 2, 2, 0
   * - flow's final report, setup / hold
     - not reached
     - +65.5 / +11.9 ps
   * - floorplan to timing views
     - over 2.5 hours (stopped)
     - 22 minutes

Slice grid and the ports at the strap ends
------------------------------------------

The slice's VSS drop of 2.26% sat on one rail: every cell of row 362 above the query SRAM columns
read 15.8 mV (``ir/VSS.voltage.csv`` of the sign-off run). The SRAM grid had the placement halo of
2 um, so the core's M5 straps began at 98.257 um (VDD) and about 98.5 um (VSS), while that row's VSS
rail lies at 98.01 um. The rail had no via to any strap over the 68 um of the two query columns and
was fed from its ends. With no halo on the SRAM grid (``flow/common/pdn.tcl``) the VSS strap begins
at 97.987 um. The placement and the ports did not change, which was checked by comparing every port
shape.

The top's first detailed route then stopped on slice ports 40 to 70 nm from the ends of the
slice's M6 straps (``top_routing.rst``). The port mover of the global route stage now keeps ports
0.2 um from every strap, which moved 24 slice ports and 86 re-rank ports, and both partitions were
routed again from their global route.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - slice, before
     - slice, grid and ports
     - re-rank, grid and ports
   * - verdict
     - FAIL, 23 passed
     - FAIL, 26 passed (clocks)
     - PASS, 27 passed
   * - setup / hold (SS / FF)
     - -9.2 / +0.2 ps
     - +8.9 / +9.9 ps
     - +60.2 / +12.3 ps
   * - static IR drop, VDD / VSS
     - 0.47% / 2.26%
     - 0.42% / 0.41%
     - 0.32% / 0.13%
   * - power on the workload
     - 59.8 mW
     - 59.9 mW
     - 40.9 mW
   * - clock pin slew at TT (limit 60 ps)
     - within
     - 64.7 ps at one pin
     - within

The slice's one miss is the clock pin of ``chunk_sum[11]``, 34 um from its leaf buffer. The tree's
slew cap had been written as 0.060 in an SDC whose unit is the ps, so it did nothing. The
ECO stage tried the buffer's super-low threshold flavor (same layout, no new routing), which gave
62.5 ps, and an x12 buffer, for which the detailed router crashed on the routed slice after a
connectivity break on an untouched net. The cap now reads 60 ps and both partitions were taken
again from the clock tree.

Both partitions from the corrected slew cap
-------------------------------------------

Both partitions were taken again from the clock tree with the cap at 60 ps, through the ECO stage
(``flow/common/eco.tcl``). The first finishing run read the database that the ECO stage had
written after extracting it, and both partitions then failed sign-off LVS and routing on the same
layout that had passed before::

    fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS
    fail rules/Corner_Spacing/M3: 969 in .../routing/violations.txt

The ECO stage now writes its swaps as commands (``5_3_eco.tcl``), and the finishing stage reads the
routed database and applies them. The slice's far leaf stayed over the limit with the cap in
place (63.8 ps, 61.6 ps after the swap), so it is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, flow of this pass)
     - slice
     - re-rank
   * - verdict
     - SIGNOFF OPEN, 26 passed, clocks pending
     - SIGNOFF PASS, 27 passed
   * - setup / hold (SS / FF)
     - +10.1 / +10.2 ps
     - +55.9 / +12.4 ps
   * - static IR drop, VDD / VSS (``make check-ir``)
     - 0.42% / 0.41%
     - 0.32% / 0.13%
   * - power on the workload
     - 59.9 mW (estimate)
     - 40.9 mW (estimate)
   * - SLVT share (``make check-vt``)
     - 5.1%
     - 4.7%
   * - scan shift (``make check-scan``)
     - 2 chains, 4,574 flops
     - 2 chains, 3,088 flops
   * - insertion from the partition pin, SS (``make check-insertion``)
     - mean 283.9 ps, max 315.5 ps (FAIL against 250 ps)
     - mean 221.5 ps, max 249.2 ps

``pictures/slice_routed.png`` and ``pictures/rerank_routed.png`` show these layouts. The figures
in ``signoff.csv`` were written by these runs with ``--record``.


Slice clock trunk
-----------------

The slice's tree came from ``clock_tree_synthesis`` alone. It centred a six-level H-tree on the
sinks and fed it from a root buffer 108 um from the clock pin, which the port's driver reached over
bare wire (36 ps and 78 ps of slew at the root). Every register sat behind five or six buffers, the
registers next to the pin included, and the slice's own share of the insertion delay,
250 ps from its pin, was missed at the slow corner::

    check_insertion: maximum 315.5 ps at u_candidates.entry[3][25]$_DFFE_PP_/CLK
    check_insertion: FAIL, maximum 315.5 ps against 250.0 ps, 0 sinks without a clock

The one clock pin over the slew limit, ``chunk_sum[11]``, was a lone register in spine A that the
tree builder left without a leaf buffer. A branch buffer 34 um away drove it directly.

The slice now builds its own trunk (``flow/slice/clock_trunk.tcl``, named by ``CLOCK_TRUNK_TCL`` in
``flow/slice/config.mk`` and sourced by ``flow/common/cts.tcl``). The script reads the register
clock pins from the placed database and groups them into 32 taps, and the taps into six branches,
around weighted centres. A root buffer stands at the clock pin. Each branch is reached along the
band, then down its spine, and one that lies more than a span (85 um) from the root stops a span
short of its taps. Every branch gets the same number of repeaters (one), so the stage count is
equal everywhere and only the 240 um to the foot of spine A shows in the skew. Each tap sits at the
centre of its registers. The trunk buffers are super-low threshold x24 buffers, 45 in all. Below the
taps ``clock_tree_synthesis -clk_nets`` builds the leaves, in clusters of at most 20 sinks within
25 um. Its own root buffer under each tap is taken out again, so that a path from the pin runs
through the root, a repeater, a branch, a tap and a leaf buffer. The SRAMs are hung on the register
tree as before. Other levels set no ``CLOCK_TRUNK_TCL`` and keep the stock tree.

The tree was judged on the placement estimate of the clock tree stage before it was routed
(SS for the latency, TT for the slew, M5 wire for the clock nets):

.. list-table::
   :header-rows: 1

   * - clock tree stage (estimate)
     - stock tree
     - own trunk
   * - insertion from the pin, SS, min / mean / max
     - 280.8 / 314.4 / 345.3 ps
     - 177.3 / 188.9 / 223.1 ps
   * - worst clock pin slew, TT
     - 69.7 ps
     - 34.7 ps
   * - farthest sink from its driver
     - 36.1 um
     - 19.1 um

The slice was then routed from the tree through the views, at four threads, and signed off with a
copy of its configuration that reads these results. Timing figures are from the sign-off run;
insertion is from ``scripts/check_insertion.tcl`` on the routed netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - own trunk
   * - insertion from the pin, SS, min / mean / max
     - 238.0 / 283.9 / 315.5 ps
     - 174.6 / 186.0 / 225.7 ps
   * - insertion from the pin, FF, min / mean / max
     - 149.9 / 170.7 / 195.6 ps
     - 118.1 / 130.7 / 168.3 ps
   * - worst clock pin slew, TT (limit 60 ps)
     - 61.6 ps, after the ECO swap
     - 24.2 ps, no swap
   * - clock skew / port-register skew (sign-off)
     - 70.6 / 28.2 ps
     - 46.9 / 30.1 ps
   * - hold buffers, tree stage / global route
     - 792 / 41
     - 692 / 57
   * - setup / hold slack (SS / FF)
     - +10.1 / +10.2 ps
     - +65.8 / +13.8 ps
   * - clock buffers (dummy loads)
     - 672 (499)
     - 548 (457)
   * - clock power / total power on the workload
     - 6.59 / 59.9 mW
     - 7.27 / 60.6 mW (estimate)
   * - detailed-route violations, first pass to end
     - 9,073 to 0 in 8 passes
     - 9,141 to 0 in 6 passes
   * - SLVT share (``make check-vt``)
     - 5.1%
     - 5.8%
   * - sign-off
     - OPEN, clocks pending
     - every check passed but the two rows that the stock tree left behind
   * - run, commit
     - see above
     - slice flow of the commit that adds ``flow/slice/clock_trunk.tcl``, RTL of ``0a57210``

The slice's own sign-off run on this layout (``signoff run signoff/flurries_slice.toml -j 4
--record``, with the pending row removed) ends SIGNOFF PASS with 27 checks passed, setup +65.8 ps
and hold +13.8 ps. Its figures replace the slice's in ``signoff.csv``.

In the first sign-off run of the new layout, on a copy of the configuration, the clock pin slew
passed, and two items failed that only record the change. The pending row for the slice's clock slew has nothing left under it, and the
recorded setup slack (10.1 ps) no longer matches the new one (65.8 ps). Both follow from the fix.
The port-register skew rose by 1.9 ps and stays within its 46.9 ps limit. The clock power rose by
0.7 mW, from the x24 trunk buffers and the dummy loads that the tree builder still adds inside each
tap. Flat timing with the top was not run on this layout.
