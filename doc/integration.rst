=========================
Flurries-VSC integration
=========================

Flurries-VSC is delivered as a hard block of 457.92 x 305.37 um, one of eight clusters on the
accelerator's 256-bit memory interface. It contains its own PLL, so you supply the fabric clock, a
100 MHz reference, two resets, the PLL's analog supply, the core supply and the scan controls. The
functional interfaces all enter from the north edge, where the router abuts. The ports, packets
and registers are specified in the Flurries-VSC interface document.

The block is not signed off. Every figure below names the run that made it. The top's layout of
record is T19 with the timing ECO (RTL of ``6f88add``, flow of ``ce32535``), and its whole sign-off
run ends SIGNOFF OPEN with 23 checks passed. Sections that still give figures of the earlier layout
T15 (flow of ``0676ca6``) say so, and the open items below are from T19.
Figures that rest on the kit's typical-only SRAM views or on an abstract are estimates. The items
that you must know before you use the block are listed under Open items.


Floorplan
=========

The long edge is north. The four slices sit in the corners, and a centre column 110.592 um wide
holds the top block at the north, the re-rank in the middle with a channel of 2.592 um on each side,
and the PLL region at the south. The table gives the lower-left corner of each placed outline, as
``flow/top/floorplan.tcl`` derives it from the partitions' abstracts.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Size (um)
     - Lower left (um)
     - Orientation
   * - ``u_slice0``
     - ``flurries_slice``
     - 173.664 x 150.93
     - 0, 154.44
     - R0, ports face the top block
   * - ``u_slice1``
     - ``flurries_slice``
     - 173.664 x 150.93
     - 0, 0
     - MX, ports face the PLL region
   * - ``u_slice2``
     - ``flurries_slice``
     - 173.664 x 150.93
     - 284.256, 154.44
     - MY, ports face the top block
   * - ``u_slice3``
     - ``flurries_slice``
     - 173.664 x 150.93
     - 284.256, 0
     - R180, ports face the PLL region
   * - ``u_rerank``
     - ``flurries_rerank``
     - 105.408 x 171.45
     - 176.256, 58.86
     - R0, data ports north, clock pin south
   * - ``u_pll``
     - ``cluster_pll``
     - 36 x 28
     - 210.96, 8.0
     - R0, pins north
   * - top block
     -
     - 110.592 x 75.06
     - 173.664, 230.31
     -
   * - PLL region
     -
     - 110.592 x 58.86
     - 173.664, 0
     -

The die is 139,834 um\ :sup:`2` (1.4996:1). Its derivation and the footprints are in the
Flurries-VSC specification, section Floorplan. The rows in the 3.51 um gap between the north and
south slices are cut back to the centre column, so no cell stands there. The top routes signals up
to M7 and the partitions up to M6. M8 and M9 carry power.


North edge
==========

The router's pin order is recorded in ``flow/top/north_pins.txt``, one bus or pin a line, west to
east, bit 0 of each bus furthest west. ``flow/top/pins.tcl`` reads that file, stops on a name that
is not a port, and places the 547 pins evenly from 174.664 to 283.256 um (0.199 um apart), each on
the nearest track of its layer, alternating M5 and M7, 0.192 um deep. Any change to the order is
made in that file alone. The global route stage then steps any port that lies closer than 0.1 um
to a supply strap to the nearest free track (``PORT_STRAP_CLEARANCE`` in ``flow/top/config.mk``).
A port that finds no such track without passing a neighbour moves to the other layer in place, so
two neighbours can share a layer. On T34 that moved ``m_axi_rdata[168]`` and ``s_axis_tdata[74]``
to M7. The hand-off LEF gives every pin's layer.

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
     - x, about (um)
   * - 1 (west)
     - ``s_axis_tdata[0:127]``, ``tkeep[0:15]``, ``tlast``, ``tvalid``, ``tready``
     - 174.7 to 203.7
   * - 2
     - ``m_axis_tdata[0:63]``, ``tkeep[0:7]``, ``tlast``, ``tvalid``, ``tready``
     - 203.9 to 218.6
   * - 3
     - ``clk_fabric``
     - 218.8
   * - 4
     - ``m_axi_arid``, ``araddr``, ``arlen``, ``arsize``, ``arburst``, ``arvalid``, ``arready``
     - 219.0 to 230.6
   * - 5 (east)
     - ``m_axi_rid``, ``rdata[0:255]``, ``rresp``, ``rlast``, ``rvalid``, ``rready``
     - 230.8 to 283.3

On T15 ``make top-check`` fails on the order. The step carried pin 345, ``m_axi_rdata[60]``, past
``m_axi_rdata[59]``. The stage now refuses a step that passes another port on the same edge, and
no routed top has been built with it yet.

Every north-edge port has 400 ps of input or output delay against ``clk_fabric`` in func, because
the router abuts (see Port budgets).

The other pins are on the south edge, on M5, 0.48 um apart. ``clk_ref`` is at 201.96 um, 1 um west
of the PLL's keep-out ring. West of it follow the resets, ``test_mode``, ``scan_en``, the scan
inputs of chains 0 to 3, 10 and 11 and the scan outputs of chains 0 to 3. The scan ports of chains
4 to 9 and the scan outputs of chains 10 and 11 start at 255.96 um, east of the ring.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk_fabric``
     - fabric clock of the router
     - 1.000 ns in func, 10 ns from the tester in capture and shift
     - asynchronous to the core clock
   * - ``clk_ref``
     - PLL reference
     - 10 ns
     - enters at the south edge beside the PLL, and drives the core tree in capture and shift
   * - core clock
     - internal PLL, R = 3, F = 32
     - 0.9375 ns
     - never leaves the block

Every crossing between ``clk_fabric`` and the core clock is inside the block. You need no timing
relation between ``clk_fabric`` and ``clk_ref``. The north-edge budgets are taken against the mean
arrival of ``clk_fabric`` at the top's registers. That latency was not measured on T15. The first
routed top of ``runs/top_routing.rst``, before T1, had 103.1 to 364.5 ps.

The core clock is a primary clock on ``u_pll/clk_out``. Its setup uncertainty of 30 ps includes the
PLL's jitter. The insertion delay from ``clk_out`` to every register and SRAM clock pin is at most
595 ps: 300 ps to the partition clock pins and the top's sinks, 250 ps inside a partition and 45 ps
of margin. At the slow corner the runs give:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - ``clk_out`` to the pin
     - Pin to latest register
     - ``clk_out`` to latest register
   * - ``u_slice0`` to ``u_slice3`` ``clk_core``
     - not measured on T15
     - 225.7 ps (slice on its own trunk, routed)
     - 499.8, 408.6, 501.8 and 421.7 ps (T15)
   * - ``u_rerank`` ``clk_core``
     - not measured on T15
     - 249.2 ps (re-rank, routed)
     - 410.8 ps (T15)
   * - the top's own registers and SRAMs
     -
     -
     - 441.8 ps (T15)
   * - all sinks of the block
     -
     -
     - mean 412.0 ps, max 501.8 ps in ``u_slice2``, min 152.9 ps (T15)

The partition figures come from the sign-off layouts of ``runs/partition_routing.rst``, T15's from
``make check-insertion`` on T15. All are estimates. Every sink of T15 is within the 595 ps limit.


Resets, start and reconfiguration
=================================

``fabric_rst_n`` resets the whole block and ``core_rst_n`` the core domain alone. Both are active
low, can be asserted asynchronously, and are released inside the block through synchronizers. ``fabric_rst_n`` is the ARESETn of the three north-edge interfaces, so you must
reset the router's side of them with the same signal.

You start the block as follows:

#. Hold both resets low while the supplies, ``clk_ref`` and ``clk_fabric`` come up.
#. Release ``fabric_rst_n``, and ``core_rst_n`` with it or later. The PLL is powered down and the
   core clock is stopped.
#. Send a CONFIG packet with ``power_down`` = 0 and the divider (24'h000803 gives 1.0667 GHz from
   100 MHz). The block powers the PLL up, waits for ``lock``, opens the core clock gate and holds
   the core in reset for 8 more cycles. Every other packet waits with ``s_axis_tready`` low until
   then.
#. Send the 16 QUERY packets, then BEGIN, the SEGMENT packets and END for each batch.

To change the divider, send another CONFIG at any time. The block closes the gate before it powers
the PLL down, so the core clock stops without a short pulse, then writes the settings and starts
again. A CONFIG with ``power_down`` = 1 leaves the clock stopped. The batch under way is lost, so
you send the queries again and start with BEGIN. A core reset alone has the same effect on the
batch, while the fabric-side interfaces complete their handshakes. The cycle-level rules are in
the interface document, sections PLL control and Resets.


PLL
===

The PLL (``u_pll``, ``cluster_pll``) is placed mid-south, R0, at 210.96, 8.0 um, beside the
``clk_ref`` pin. Its 8 um keep-out ring spans 202.96 to 254.96 um in x and 0 to 44.0 um in y and
reaches the south edge. The floorplan stage cuts the rows and places a hard blockage over the ring,
blocks M1 to M7 over it, and leaves M5 open only in a column above the PLL's pins, which is the way
in for its signals. The grid stage blocks M7 over the PLL except on the PLL's own straps. You must
route no chip-level wire over the PLL and its ring.

``VDDA`` and ``VSSA`` reach only the PLL. The grid stage (``flow/top/grid.tcl``) gives them straps of
their own over the PLL (M7 every 6.0 um, M8 every 8.0 um, M9 every 12.0 um), joined to the PLL's
M6 pins, and the core mesh keeps 8 um away from the PLL on every layer. Each M9 strap of ``VDDA``
and ``VSSA`` is a block pin. Each rail is fed by one dedicated bump, which the IR analysis places
at the middle M9 strap: ``VDDA`` at 225.96, 22.0 um and ``VSSA`` at 230.76, 22.0 um
(``scripts/power_sources.tcl``, written into ``signoff/flurries_top.toml``). You connect these pins
to those bumps and to nothing else. T15's LVS lists 19 shorts, so the isolation of ``VDDA`` and
``VSSA`` is not yet shown on a clean layout.


PLL views
=========

The project writes the PLL's views for the block. ``views/cluster_pll_views.tcl`` generates the LEF
and the three Liberty files, and ``models/cluster_pll.sv`` is written by hand. They stand in for the
clocking team's views and follow the requirements for the PLL's size, pin side, pins and supply.
Every other value is the project's choice, as the table says.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Rests on
   * - LEF (``views/cluster_pll.lef``)
     - outline 36 x 28 um. 29 signal pins on M5 at the north edge, 0.024 x 0.384 um:
       ``divider[0]`` to ``divider[23]``, ``bypass``, ``power_down`` and ``lock`` every 0.384 um
       from x 5.004 to 14.988 um, ``ref_clk`` at 17.004 um and ``clk_out`` at 19.020 um.
       ``VDDA`` and ``VSSA`` as 12 alternating M6 straps 0.544 um wide across the width, centres
       2.0 + 2.048 k um. M1 to M4 blocked over the body, M5 outside the pin band, M6 between the
       straps and from the last strap to the north edge.
     - size, pin side and pin list from the requirements. Pin and strap pitches follow the kit's
       M5 (0.048 um) and M6 (0.064 um) tracks, so the PLL is placed on a multiple of 0.048 um in x.
       The pin spacing and the strap pattern are the project's.
   * - Liberty (``views/cluster_pll_ss.lib``, ``_tt``, ``_ff``)
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C. Area 1,008 um\ :sup:`2`, ``VDDA`` and
       ``VSSA`` as power pins, input capacitance 0.5 fF (1.0 fF on ``ref_clk``), maximum load
       92.16 fF on ``clk_out`` and 23.04 fF on ``lock``, leakage 200, 50 and 80 nW. No timing
       arc.
     - the kit's corner conditions (its fast corner is at 0 C). Capacitances, loads and leakage
       are the project's values, not a characterisation. The SDC defines the core clock on
       ``clk_out``, and ``lock`` is asynchronous, so no arc is needed.
   * - simulation model (``models/cluster_pll.sv``)
     - measures the reference period and toggles its output every reference period x R / (2 F),
       with R = ``divider[5:0]`` and F = ``divider[15:6]``. ``lock`` rises 64
       reference cycles after ``power_down`` falls (1 in bypass). Before lock the output toggles
       every 0.20 ns. The output is low while powered down and follows ``ref_clk`` in bypass. A
       divider change while powered up, or a zero R or F, is reported as an error.
     - divider fields and the asynchronous lock from the requirements. The lock time and the
       unlocked output are the project's. The unlocked output is faster than any clock pin may
       see, so a gate that opened before lock would fail the bench. The start sequence waits for
       ``lock`` however long it takes.

The PLL's 2.5 mW on ``VDDA`` comes from the requirements. It is not in the Liberty. The IR analysis
adds it to the PLL instance (``signoff/flurries_top.limits.toml``).


Power
=====

``VDD`` and ``VSS`` run as a mesh on M8 (horizontal, 1.6 um wide every 5.4 um for each rail) and M9
(vertical, 1.6 um wide every 10.8 um), down through M7 straps to each partition's M6 straps. The M9 straps are the block's
``VDD`` and ``VSS`` pins. The IR analysis feeds them from a checkerboard of bumps, 21.6 um columns
and 25 um rows alternating between the rails (y 12.5 to 287.5 um), so each rail has a bump every
43.2 um along a row, with none over the PLL and its ring. Each bump is taken as a pad 16 um across
that feeds the nearest M9 strap of its rail at five points. Your bump map must give each rail at
least this density. The static IR limit is 2% per rail, ``VDDA``
included, split 0.6% to each partition and 1.4% to the top, and it excludes any drop above the
block's bumps. The SRAMs are counted at fixed powers (specification, section Power).

.. list-table::
   :header-rows: 1

   * - Level
     - Rails
     - Power on the workload
     - Static IR drop
     - Run
   * - slice (each of 4)
     - ``VDD``, ``VSS``
     - 60.6 mW (estimate)
     - 0.42% / 0.41% against 0.6% (estimate)
     - power: slice on its own trunk. IR: slice sign-off before its own trunk, whose own run
       passed its IR check without a recorded figure
   * - re-rank
     - ``VDD``, ``VSS``
     - 40.9 mW (estimate)
     - 0.32% / 0.13% against 0.6% (estimate)
     - re-rank sign-off (SIGNOFF PASS)
   * - top
     - ``VDD``, ``VSS``
     - 351.1 mW for the whole block at TT, the partitions and SRAMs included (estimate)
     - 1.26% / 1.19% against 1.4% (estimate)
     - T33 whole sign-off run
   * - PLL
     - ``VDDA``, ``VSSA``
     - 2.5 mW (requirement)
     - 0.62% / 0.27% against 1.4%
     - T33 whole sign-off run

The partition figures come from ``runs/partition_routing.rst`` and the top's from the whole sign-off
run of T33 (``runs/top_routing.rst``). T11's 67.7 mW did not count the partitions. No figure yet gives the
drop of the two levels together.


Test
====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - PLL and ``clk_fabric``
   * - capture
     - 1
     - 0
     - ``clk_ref`` on the core tree, ``clk_fabric`` at 10 ns
   * - shift
     - 1
     - 1
     - as capture

``test_mode`` bypasses the PLL and makes the start gate transparent, so capture and shift work
with the PLL powered down and unlocked. Shift runs at 100 MHz. The block has 12 chains
(``scan_in[11:0]``, ``scan_out[11:0]``): two for each slice, two for the re-rank, one for the top's
core domain and one for its fabric domain (chain 11, on ``clk_fabric``). The chains' shift was not
measured on T15 (``make check-scan``). Flat timing of T15 passes in capture and shift, with
+359.8 ps of setup slack at SS and +40.7 ps of hold slack.


Port budgets
============

Every partition port is registered on both sides, so its budget splits one core period between
the top and the partition. The delays are set against the mean arrival of ``clk_core`` at the
partition's registers, with a ``BUFx4_ASAP7_75t_R`` driving every input and ``clk_core`` and 4 fF on
every output. ``rst_n`` is timed as data. The same delays apply in capture and shift, well inside
the 10 ns period.

.. list-table::
   :header-rows: 1

   * - Level and ports
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
     - Left inside (ps)
     - Basis
   * - slice: ``rst_n``, ``fill_*``, ``bound_*``, ``cand_credit``, ``cmd_*``, ``scan_in``, all
       outputs
     - 500 / 0
     - 500 / 0
     - 937.5 - 500 - 30 = 407
     - the top's longest leg runs about 300 um to slices 1 and 3 across the re-rank, about 270 ps
   * - re-rank: ``rst_n``, ``cand_valid``, ``cand_data``, ``vec_*``, ``qload_*``,
       ``result_ready``, ``cmd_*``, ``scan_in``, all outputs
     - 400 / 0
     - 400 / 0
     - 937.5 - 400 - 30 = 507
     - the top's leg is at most about 130 um, about 190 ps
   * - top, north edge: ``s_axis_*``, ``m_axis_*``, ``m_axi_*``, against ``clk_fabric``
     - 400 / 0
     - 400 / 0
     - 1,000 - 400 - 30 = 570
     - the router abuts
   * - top, scan ports: ``[10:0]`` against the core clock, ``[11]`` against ``clk_fabric``
     - 400 / 0
     - 400 / 0
     -
     -

The reset ports carry no input delay and are bounded at 937.5 ps to their synchronizers. The
partition budgets are in ``constraints/flurries_slice.sdc`` and ``constraints/flurries_rerank.sdc``,
the top's in ``constraints/flurries_top.sdc``.

Flat timing of T15 (``make check-flat LEVEL=top``) misses 3 port budgets in func at SS, where the
top's leg takes longer than the delay set for it. Setup in func misses by 222.1 ps at SS. At FF it
misses by 19.9 ps at one scan input of the re-rank. Hold is +1.0 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget (ps)
     - Top's leg on T15 (ps)
   * - ``u_slice1`` ``fill_data`` input
     - 500
     - 786.3
   * - ``u_slice3`` fill input
     - 500
     - 789.3
   * - ``u_rerank`` ``result_ready`` input
     - 400
     - 438.6


Hand-off views
==============

``make handoff`` (``flow/handoff.mk``) writes the views that the chip needs under
``build/handoff/LEVEL/`` for each level (``slice``, ``rerank``, ``top``) and reads each view back
in another tool. The top's GDS contains the partitions, and the flat timing of the chip needs the
views of all three levels. The views come from the final routed database in each level's flow
folder, and the manifest names that database and the commit. Because the block is not signed off,
the top's views are those of its latest routed run. The views were last built from the clean
rebuild of release 1.0 (``doc/release.rst``), and all 30 read-backs passed.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/LEVEL/``
     - Written by
   * - GDS
     - ``flurries_LEVEL.gds``, with no layout inside the SRAM and PLL cells, which the kit and the
       PLL do not provide
     - the flow's final GDS, copied. The step stops if the GDS is older than the database.
   * - LEF abstract
     - ``flurries_LEVEL.lef``
     - ``scripts/handoff/views.tcl`` (``write_abstract_lef -bloat_occupied_layers``), with the PLL's
       keep-out added to the blockage on every layer that the flow blocked over the ring
   * - Liberty at SS, TT and FF
     - ``flurries_LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the partitions' models from their views stage, copied. The top's model is written by
       ``scripts/handoff/timing_model.tcl`` with the partitions' models of the same corner.
   * - netlist without and with the physical cells (fill, taps)
     - ``flurries_LEVEL.v``, ``flurries_LEVEL_physical.v``
     - ``scripts/handoff/views.tcl``
   * - SPEF
     - ``flurries_LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the flow's final extraction, copied three times. The kit has one RC rule set, so the three
       files are the same.
   * - SDC for each mode
     - ``flurries_LEVEL_func.sdc``, ``_capture.sdc``, ``_shift.sdc``
     - ``scripts/handoff/constraints.tcl``, each mode resolved on the routed layout at SS with
       clocks propagated
   * - manifest
     - ``MANIFEST.csv``
     - ``scripts/handoff/manifest.tcl``, each view with its source, the command that wrote it, the
       commit and a checksum

``scripts/handoff/read_back.sh`` reads the abstract and the netlists in OpenROAD, the Liberty, SPEF
and SDC in OpenSTA, and the GDS in KLayout.

The abstract has a known weakness. ``-bloat_occupied_layers`` blocks every layer that the level
uses over the whole outline, so the blockage also covers the pins, and a chip router may not reach
them. Check the pin access in your router before you rely on the LEF.

The PLL's LEF, Liberty and simulation model are in ``views/`` and ``models/``.


Open items
==========

These come from the README, section Open, and from ``signoff/pending``. Figures are from T33 and
its whole sign-off run (SIGNOFF PASS, 29 passed), unless named otherwise. Setup and hold are met in every
mode and corner (+15.7 / +13.7 ps), and slew, static IR, routing, LVS, the port skew, the bench and
the equivalence pass. The deck passes on the 286 of 1,426 windows that it ran (its markers in the 18
rules that stock blocks also break are not judged). The clean rebuild of release 1.0 ends SIGNOFF
FAIL at the top (``doc/release.rst``), and T33 is not a product of one ``make signoff`` rebuild.

* ``make check-insertion`` passes (565.8 ps in slice 0 against 595 ps, estimate), as do
  ``make top-check`` (utilization 52.1%), ``check-vt`` and ``check-scan``.
* Flat timing meets setup and hold and every partition port budget in every mode and corner
  (slice 3's ``rst_n`` at 475.2 of 500 ps at SS, the closest)
  (``runs/flat_timing.rst``).
* The partitions' timing views give setup at a 200 ps input slew and carry that limit on every data
  input; the chip must hold the same transition at the hand-off views' inputs
  (``runs/view_budget.rst``).
* The placement has one bin of 120 at 83.4%, between the read-data SRAMs, and after the ECO
  stage 26 bins are over 80%.
