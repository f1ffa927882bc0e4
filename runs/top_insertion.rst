Top clock insertion, T18 to T19
===============================

The core clock leaves the PLL at ``u_pll/clk_out``, passes the test clock mux
(``u_clocking.u_clock_mux.u_mux``, AO22x2) and the start gate (``u_clocking.u_start_gate.u_icg``,
ICGx4), and splits at ``clkroot_south`` and ``clkroot_trunk``. The trunk crosses the re-rank on M7
to ``clktrunk_north``. ``make check-insertion LEVEL=top`` rose at every sink from T18 to T19 with
the ECO. The minimum, at the start gate's synchronizer, went from 192.5 to 231.1 ps, the mean from
444.5 to 511.4 ps, and the maximum in slice 0 from 535.9 to 602.0 ps against 595 ps. T18's stage
stamps match the flow of ``044c0c3`` (its ``pdn.tcl``, ``fastroute.tcl``, ``config.mk``,
``global_route.tcl`` and ``scan_stitch.tcl`` are those of ``afae72b``), with the finishing
``names.tcl`` of ``26eb13e``. ``26eb13e`` records T18 and carries the fixes read from it. T19 ran on
the flow of ``26eb13e`` and was routed again with the global route of ``447552b``. The layout of
record is T19 with the ECO (``ce32535``). Both runs read the same partition netlists and SPEF. The
check counts the SRAM clock pins, whose views are typical only, so its figures are estimates.

Trace
-----

Each final database was read flat at SS in OpenSTA (``sta -threads 2``) through
``scripts/read_levels.tcl``, with the constraints of mode func and propagated clocks, as the check
reads it. The late rising arrival and slew were printed at every root pin, the root nets were listed
with ``report_net``, and the clock paths to the synchronizer and to the worst slice 0 register were
printed with::

    report_checks -path_delay min -to <D pin> -format full_clock_expanded -fields {slew cap fanout input_pins}

OpenROAD (``-threads 1``) gave the masters and places of the root cells in ``3_place.odb`` to
``6_final.odb`` of both runs, and ``report_wire_length -net NAME -detailed_route -verbose`` gave the
routes of the root nets. These sessions gave the same arrivals as the check (535.9, 600.8 and 602.0
ps at the worst sink).

All of the rise is at the mux output. T18 reports::

         3    5.6   51.3   52.9   58.5 ^ u_clocking.u_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
                    51.4    0.7   59.2 ^ u_clocking.u_start_gate.u_icg/CLK (ICGx4_ASAP7_75t_R)
    [INFO GRT-0240] Net u_clocking.clk_ungated detailed route wire length: 1.88um

T19 with the ECO reports::

         3   19.3  157.9   91.0   93.9 ^ u_clocking.u_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
                   162.5   15.6  109.6 ^ u_clocking.u_start_gate.u_icg/CLK (ICGx4_ASAP7_75t_R)
    [INFO GRT-0240] Net u_clocking.clk_ungated detailed route wire length: 71.03um

The stage delays below are differences of the late arrivals along the path to
``u_slice0/g_lane[0].u_lane.g_half[0].u_count.group_sum[117]$_DFF_P_/CLK``.

.. list-table::
   :header-rows: 1

   * - stage of the clock path
     - T18 (ps)
     - T19 with the ECO (ps)
   * - PLL output to mux output
     - 58.5
     - 93.9
   * - mux output net to the start gate
     - 0.7
     - 15.7
   * - start gate, clock to gated clock
     - 63.0
     - 82.3
   * - gated clock net to ``clkroot_trunk``
     - 9.7
     - 2.2
   * - ``clkroot_trunk`` (BUFx16f)
     - 37.9
     - 36.4
   * - trunk over the re-rank with its repeater
     - 56.6
     - 61.7
   * - ``clktrunk_north`` (BUFx16f)
     - 25.8
     - 26.8
   * - north tap net to ``clkpin_u_slice0``
     - 27.5
     - 26.7
   * - ``clkpin_u_slice0`` and slice 0's own tree
     - 256.2
     - 256.3
   * - PLL output to the worst register (check maximum)
     - 535.9
     - 602.0
   * - check mean over 25,925 sinks
     - 444.5
     - 511.4
   * - check minimum
     - 192.5
     - 231.1

Cause
-----

The mux and the start gate ended 47 um apart. In T18 the mux, the gate and ``clkroot_free`` stand
within about a micron of each other at x 201.5 to 201.8, and the mux output net is 1.88 um on M2 and
M3 with 0.44 fF of wire. In T19 the mux is at x 202.3, ``clkroot_free`` at 238.0 and the gate at
249.4, and the same net runs 71.0 um, mostly on M4 to M6, with 15.3 fF of wire. The AO22x2 then
drives 19.3 fF with a 157.9 ps slew instead of 51.3 ps. This adds 35.4 ps in the mux, 15.0 ps in the
wire and 19.3 ps in the gate, whose delay grows with its input slew. The rest of the tree nets out
at -3.6 ps. The synchronizer rose by less (38.6 ps), because ``clkroot_free`` now stands 10 um from
it instead of 27 um.

``flow/top/fences.tcl`` places the mux at x 226.4 and the gate at 227.2 in the row just north of the
PLL ring, and fixes them for global placement. ``hub_release`` then makes them movable again, and
the placement repair fills that row with BUFx16f repeaters of the nets that cross the band above the
ring. In both runs such repeaters took the mux's and the gate's sites, and legalization moved the
two cells out, to x 202.2 and 217.8 in T18 and to x 221.4 and 248.0 in T19. The synchronizer flops
kept their sites in both runs. The clock tree stage then creates ``clkroot_free`` on the mux's site
and the two roots 2 and 4 um east of the gate, and legalizes again. In T18 that step happened to
move the gate, now an ICGx4, next to the mux. In T19 it moved the mux 19 um west and left the gate
where it was (the global route stage moved it 1.4 um further east). Nothing holds the root cells
together, so their distance depends on where the repair buffers land.

The one input of the placement stage that changed between the runs is the grid. The floorplan and
scan databases of T18 and T19 are identical byte for byte, ``place.tcl`` and ``fences.tcl`` did not
change, and ``pdn.tcl`` of ``26eb13e`` runs the M7 straps every 10.8 um instead of 21.6 um and stops
the core straps a micron short of the partitions. This is the likely reason why the
routability-driven placement and its repair buffers, and with them the packing of the root row,
differ. Both placements ran on eight threads. The grid change is therefore the trigger and not the
cause.

A copy of the ECO database's SPEF with ``u_clocking.clk_ungated`` lumped at T18's 0.44 fF, run
through ``scripts/check_insertion.tcl``, gave::

    check_insertion: minimum 152.0 ps at u_clocking.u_gate_sync.u_first_stage/CLK
    check_insertion: mean    427.8 ps over 25925 sinks
    check_insertion: maximum 518.5 ps at u_slice0/g_lane[0].u_lane.g_half[0].u_count.group_sum[117]$_DFF_P_/CLK
    check_insertion: PASS, maximum 518.5 ps against 595.0 ps

This is a bound, because it drops the short net's resistance as well. It shows that the mux output
net alone accounts for the rise.

Several other causes were ruled out. The partitions are the same files, and slice 0 takes 256.2 and
256.3 ps from its pin buffer to the sink. T19 before the ECO gave 600.8 ps, with each stage within
1.4 ps of T19 with the ECO. The root cells have the same masters (AO22x2, ICGx4, BUFx16f) in both
runs. The trunk keeps its ``clock_trunk`` rule and 174.2 um on M7 in both. It grew from 186.5 to
194.6 um in all, because ``clkroot_trunk`` moved from x 220.9 to 252.0, and that costs 5.1 ps.
``cts.tcl``, ``cts_repair.tcl`` and ``open.tcl`` have the same stamps in both runs. The change in
``scan_stitch.tcl`` reorders the end of a scan chain and touches no clock net.

Fix
---

The flow was not changed. The trace suggests keeping the five root cells fixed after global
placement (left out of ``hub_release``), so that legalization moves the repair buffers instead. The
clock tree stage should then place ``clkroot_free``, ``clkroot_south`` and ``clkroot_trunk`` on free
sites beside the gate, not on the mux and the gate, keep the mux and the gate fixed through its own
``detailed_placement``, and leave room for the swap from ICGx1 to ICGx4 (0.97 to 1.13 um). A report
of the mux to gate distance in the clock tree stage, failing above a few microns, would have caught
T19. The copy above puts the gain at up to 83.5 ps on the maximum. You need a rebuild from placement
to confirm it.

Not done
--------

No flow change and no rebuild were made, so the fix is not tested. A rerun of T18's placement with
T19's grid alone was not tried, and whether the legalization repeats exactly on the same inputs was
not checked. Only SS was traced. The lumped copy drops wire resistance, so its 518.5 ps is
optimistic.

Fix in the ECO stage
--------------------

``flow/common/eco_timing.tcl`` now puts the cells that ``ECO_CLOCK_ROOT_CELLS`` names (the mux,
the start gate and ``clkroot_free``, ``flow/top/config.mk``) side by side on the sites eastward
from ``u_pll/clk_out`` in the first row above it, passing any tap or end cell, holds them there
while the cells on those sites are legalized elsewhere with the ECO's new cells, and stops if one
ends more than 6 um from its place or from the cell before it. The first version let the detailed
placer legalize the moved cells, and on T23's first try it put the gate and ``clkroot_free`` back
on their own free sites 19 and 11 um away (the row above the ring was full), which the stage's
check stopped. A standalone session on T19's route then placed all three within 1.13 um of each
other at x 229.986 to 231.660 um, with two cells moved off their sites.

On T24 (the ECO stage of this pass on T19's detailed route, ``runs/top_routing.rst``)
``make check-insertion`` passes: minimum 168.9 ps, mean 462.5 ps, maximum 557.2 ps in slice 0,
against 595 ps (estimates; T21b 231.1 / 511.4 / 601.7 ps). T24 ran an intermediate version of
the stage; the placement is that of ``057cb09`` and later. On T25a (``057cb09``) the check gave
174.8 / 466.9 / 563.9 ps, on T27 (``23208cd``) 180.1 / 472.8 / 569.8 ps, on T30 (``8a4478d``)
168.1 / 461.3 / 555.2 ps, and on T32 (``ad4ce2b``) and T33 (the layout of record, the same clock tree) 176.4 / 469.4 /
565.8 ps. The root cells still move in
placement; keeping them together there was not changed, so the ECO stage is what holds them.
