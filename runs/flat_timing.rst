Flat timing of T19 with the timing ECO
======================================

The flat timing check times the cluster as one netlist across both levels. The top's routed
netlist is linked with the slice's and the re-rank's routed netlists under the five partition
instances, and each level's extracted parasitics (``6_final.spef``) are annotated under every
instance of it. Each session reads ``constraints/flurries_top.sdc`` in one mode with propagated
clocks, so the SDC's 5% derates, 10% on the typical-only SRAM and PLL views, and its uncertainty
apply. In function mode the session also compares every partition port with the partition's own
budget (500 ps for a slice, 400 ps for the re-rank, counted from the partition's mean clock
arrival). The layout is T19 with the timing ECO (flow of ce32535), with the slice and re-rank
databases that it was built on.

You run it as ``make check-flat LEVEL=top``. The run recorded here took 852 s for nine OpenSTA
sessions, one after the other, each with two threads. It fails in function mode at SS and TT.

Changes to the check
--------------------

* TT, the sign-off command's typical corner, is timed beside SS and FF, with the kit's TT cells
  and the PLL's typical view. The SRAM views are typical only and serve every corner. ASAP7 has a
  single RC set, so every corner reads the same SPEF files, as the flow's final stage does. A
  missing Liberty file, view, netlist or SPEF stops the session with a FAIL line, and the rule
  fails. ``scripts/read_levels.tcl``, which the insertion check shares, now accepts TT as well.
* Every session writes its worst paths beside its log, as
  ``build/checks/flat/top/MODE.CORNER.rpt``, and the rule prints the name. The report lists the
  files read, the ten worst endpoints of each path group for setup and for hold, the two worst
  paths of each group with both clocks expanded and the slew, load and fanout of every stage, and
  in function mode the path behind each partition's worst input and output budget.
* Every session checks that the mode's ``scan_en`` value reaches the scan enable of every scan
  flop (27,021 in all), and fails otherwise.
* ``SLICE_SPEF``, ``RERANK_SPEF`` or ``TOP_SPEF`` on the make command line replaces a level's
  parasitics.

Results
-------

The SS and FF figures are the same as in the check's previous run on this layout, which did not
time TT.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - budget misses
     - result
   * - func
     - SS
     - -35.5
     - -93.5
     - +34.2
     - 4
     - FAIL
   * - func
     - TT
     - +59.3
     - 0
     - +22.5
     - 1 (``bound_valid``, 407.5 of 400 ps)
     - FAIL
   * - func
     - FF
     - +107.8
     - 0
     - +13.8
     - 0
     - pass
   * - capture
     - SS
     - +436.7
     - 0
     - +37.2
     - not compared
     - pass
   * - capture
     - TT
     - +580.9
     - 0
     - +23.6
     - not compared
     - pass
   * - capture
     - FF
     - +654.9
     - 0
     - +13.9
     - not compared
     - pass
   * - shift
     - SS
     - +436.7
     - 0
     - +37.2
     - not compared
     - pass
   * - shift
     - TT
     - +580.9
     - 0
     - +23.6
     - not compared
     - pass
   * - shift
     - FF
     - +654.9
     - 0
     - +13.9
     - not compared
     - pass

Function mode at SS
-------------------

Five endpoints fail setup, -93.5 ps in all. Three are the first flops of scan chains, timed from
top ``scan_in`` ports: in slice 2 (-35.5 ps, from ``scan_in[4]``), in the re-rank (-16.3 ps, from
``scan_in[9]``) and in slice 0 (-10.3 ps, from ``scan_in[0]``). Two are function paths into slice 3,
from the top's core reset register ``u_clocking.rst_n`` to ``fill_valid_q`` (-23.3 ps) and
``cand_credit_q`` (-8.0 ps). They are the paths behind slice 3's ``rst_n`` budget miss below.

The scan input paths are timed in function mode by the constraints, not by a fault of the check.
The top's SDC gives ``scan_in[10:0]`` a 400 ps input delay against the core clock in every mode,
and in function mode that clock is ``clk_core`` at 937.5 ps. The flat session applies the mode's
case values as the sign-off run does. The sign-off run's own constraints for function mode set
``scan_en`` and ``test_mode`` to 0 at the ports and no other case value, and the flat session
reads the same file and finds ``scan_en`` at 0 on all 27,021 scan flop enables. ``test_mode`` is
read by neither partition. The case value cannot remove the check, because the kit's scan flop (SDFHx1) has
three setup arcs from ``CLK`` to ``SI``. The constant disables the two that are conditioned on
``SE``, and the third has no condition (``report_edges`` in a session on the same inputs)::

    CLK -> SI setup
      ^ -> ^ 20.84:22.05
      ^ -> v 16.46:17.11
    CLK -> SI setup
      Disabled by constant
      Condition: !D*SE
    CLK -> SI setup
      Disabled by constant
      Condition: D*SE

The failure therefore stays. ``SI`` is not captured while ``scan_en`` is 0, so whether function
mode should constrain the scan inputs at the core clock is a question for the constraints, which
were left as they are. The worst path (``func.SS.rpt``, stages left out where marked)::

    Startpoint: scan_in[4] (input port clocked by clk_core)
    Endpoint: u_slice2/g_lane[0].u_lane.g_half[0].u_count.block_sum[10]$_DFF_P_
                    17.5    0.4  510.3 ^ u_core.u_cand.check_word[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          400.0  910.3 v input external delay
         1    4.7   27.1   10.9  921.2 v scan_in[4] (in)
         ...
         1   63.5   15.1   31.6 1062.7 v wire6548/Y (BUFx16f_ASAP7_75t_R)
                   386.3  128.2 1190.9 v u_slice2/input4520/A (BUFx2_ASAP7_75t_L)
         1    3.6   34.2   80.2 1271.1 v u_slice2/input4520/Y (BUFx2_ASAP7_75t_L)
         ...
         1    8.5   18.0   52.7 1431.6 v u_slice2/wire4569/Y (BUFx16f_ASAP7_75t_R)
                    23.8    5.5 1437.1 v u_slice2/g_lane[0].u_lane.g_half[0].u_count.block_sum[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
         ...
                    16.7    0.5 1448.7 ^ u_slice2/g_lane[0].u_lane.g_half[0].u_count.block_sum[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1418.7   clock uncertainty
                          -17.1 1401.6   library setup time
                                 -35.5   slack (VIOLATED)

The input delay counts from the mean clock arrival of the core registers (510.3 ps). The top's
last repeater drives 63.5 fF, so slice 2's pin sees a 386 ps transition after 128.2 ps of wire.
Inside the slice the input buffer takes 80.2 ps at that transition, and three wire buffers take
166 ps more to the chain's first flop, whose clock arrives 1 ps after the mean.

The top's sign-off run times the same start point into slice 2's timing view at +47.4 ps, and
slice 3's ``rst_n`` at +59.1 ps where the flat session finds -23.3 ps. The view's setup at the pin
is a scalar in both cases (9.2 ps at ``scan_in[0]``, 120.5 ps at ``rst_n``), while the flat paths
show how the slow transitions at the pins (386 ps and 187 ps) slow the first cell inside the
slice. Slice 3's hold buffer on ``rst_n`` takes 189.3 ps at 187 ps, and slice 1's takes 144.1 ps at
64 ps. Why the views read about 82 ps short on both paths was not traced further.

Function mode at TT and FF
--------------------------

At TT the worst setup endpoint is the re-rank's scan chain input from ``scan_in[9]`` (+59.3 ps),
and the re-rank's ``bound_valid`` uses 407.5 ps of its 400 ps output budget, which fails the
session. At FF everything passes. The worst hold path (+13.8 ps) is a scan hop inside slice 0::

    Startpoint: u_slice0/u_candidates.entry[31][25]$_DFFE_PP_
    Endpoint: u_slice0/fill_data_q[128]$_DFF_P_
         2    1.6   15.8   29.9  329.8 v u_slice0/u_candidates.entry[31][25]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    15.8    0.2  330.0 v u_slice0/fill_data_q[128]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                          -46.3  310.5   clock reconvergence pessimism
                            5.7  316.2   library hold time
                                  13.8   slack (MET)

Port budgets
------------

The four misses at SS are left as they are. Each row gives the path through the port's worst leaf
pin, from the ``Path behind`` sections of ``func.SS.rpt``.

.. list-table::
   :header-rows: 1

   * - port
     - use at SS / TT / FF (ps)
     - budget (ps)
     - start
     - end
     - slack at SS (ps)
   * - slice 1 ``rst_n`` (input)
     - 524.9 / 391.5 / 313.7
     - 500
     - ``u_clocking.rst_n``
     - ``u_slice1/fill_valid_q``
     - +67.7
   * - slice 3 ``rst_n`` (input)
     - 569.6 / 435.2 / 356.7
     - 500
     - ``u_clocking.rst_n``
     - ``u_slice3/fill_valid_q``
     - -23.3
   * - re-rank ``result_ready`` (input)
     - 414.3 / 296.5 / 233.4
     - 400
     - ``u_cross_stream_out.write_gray[3]``
     - ``u_rerank/u_lists.counter[3]``
     - +89.4
   * - re-rank ``bound_valid`` (output)
     - 569.4 / 407.5 / 314.6
     - 400
     - ``u_rerank/u_lists.bound_valid``
     - ``u_hub_south.slice_bound_valid``
     - +188.4

Both south slices take their reset from one top register, ``u_clocking.rst_n``, whose clock
arrives at 515.0 ps, 75.6 ps and 68.5 ps after the means of slices 1 and 3. Clock to output and an
INVx1 with four loads take 159 ps, three placement buffers 79 ps, and a BUFx16f drives 53.9 fF of
wire, which adds 96 ps and a 291 ps transition. The next buffer (BUFx6f, five loads) reaches slice
1's pin at 964.2 ps and, after 59.6 ps more wire, slice 3's at 1016.0 ps. Each slice then has a
hold buffer on ``rst_n`` right behind its pin.

The re-rank's ``result_ready`` starts at the stream output crossing's write pointer in the top
(clock at 514.3 ps, 64 ps after the re-rank's mean of 450.2 ps). After 96.4 ps clock to output,
five gates (XOR2, AND4, OR2, NAND2, AND3) take 254 ps with their wires to the re-rank's hold buffer
at 864.5 ps.

``bound_valid`` leaves the re-rank's output buffer at 599.9 ps. In the top it passes a hold buffer
(115.7 ps), a BUFx2 with 13 loads (77.7 ps), an AND2 (79.4 ps), two placement buffers and a
BUFx16f whose 35.4 fF wire adds 55.8 ps, and reaches ``u_hub_south.slice_bound_valid`` at
1097.6 ps, 497.7 ps after the pin. That register's clock arrives at 365.0 ps, 85 ps before the
re-rank's mean, and the budget counts that too::

    Startpoint: u_rerank/u_lists.bound_valid$_SDFF_PN0_
    Endpoint: u_hub_south.slice_bound_valid$_DFF_P_
         1    1.8   14.0   26.2  599.9 v u_rerank/output2425/Y (BUFx2_ASAP7_75t_L)
         1    1.5   46.5  115.7  716.0 v hold6611/Y (HB4xp67_ASAP7_75t_R)
        13   16.0   97.0   77.7  794.1 v hold6609/Y (BUFx2_ASAP7_75t_R)
         2    9.0   58.2   79.4  878.4 v _43137_/Y (AND2x2_ASAP7_75t_R)
         ...
         1   35.4   17.4   34.2  987.2 v wire7612/Y (BUFx16f_ASAP7_75t_R)
                   170.7   55.8 1043.0 v wire7611/A (BUFx6f_ASAP7_75t_L)
         1    6.1   23.0   49.7 1092.7 v wire7611/Y (BUFx6f_ASAP7_75t_L)
                    26.7    4.9 1097.6 v u_hub_south.slice_bound_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

Capture and shift
-----------------

Both test modes pass at every corner, and their reports are the same line for line apart from the
``scan_en`` value. The worst setup path is the 937.5 ps bound from the fabric reset synchronizer
to the set pin of the start gate's synchronizer (+436.7 ps at SS). The worst hold path at SS is a
fabric-clock scan hop in the read manager (``u_read.beat_data[67]``, +37.2 ps), and at FF the
ingress's ``push_last`` (+13.9 ps)::

    Startpoint: u_clocking.u_fabric_reset_sync.rst_n$_DFF_PN0_
    Endpoint: u_clocking.u_gate_sync.u_second_stage
    Path Group: path delay
         2    4.7   66.0   92.7   92.7 v u_clocking.u_fabric_reset_sync.rst_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
         ...
         2    6.6  107.6  101.9  312.9 ^ _43135_/Y (AND3x1_ASAP7_75t_R)
         ...
         1   26.1  118.1   49.9  408.9 ^ place5138/Y (BUFx3_ASAP7_75t_L)
                   166.6   42.3  451.1 ^ wire7830/A (BUFx3_ASAP7_75t_L)
         2    9.1   47.7   53.5  504.6 ^ wire7830/Y (BUFx3_ASAP7_75t_L)
                    50.5    6.5  511.1 ^ u_clocking.u_gate_sync.u_second_stage/SETN (DFFASRHQNx1_ASAP7_75t_R)
                          937.5  937.5   max_delay
                           10.3  947.8   library recovery time
                                 436.7   slack (MET)

Failure on a bad input
----------------------

``make check-flat LEVEL=top TOP_SPEF=build/checks/flat/missing/6_final.spef
CHECKS=build/checks/flat/bad`` stopped every session at once and failed (make exit 2, 0.6 s)::

    flat_timing: top func SS
    flat_timing: FAIL, cannot read build/checks/flat/missing/6_final.spef (CHECK_TOP_SPEF)
    ...
    flat_timing: FAIL, top

A session on a copy of the top's constraints without the ``scan_en`` case value failed the scan
enable check (112 s)::

    flat_timing: scan_en 0 at 0 of 27021 scan flop enables
    flat_timing: FAIL, scan_en is not 0 at 27021 scan flop enables, first _43174_/SE

Not checked
-----------

* Only the top was run. ``LEVEL=slice`` and ``LEVEL=rerank`` were not run.
* The three corners share one RC set, and the SPEF's coupling capacitance is grounded, so there
  is neither an RC corner nor crosstalk. Paths through SRAMs rest on typical-only views and are
  estimates.
* Budgets are compared in function mode only, and the scan ports are left out, since their
  budgets belong to the 10 ns test modes. A budget's use includes the partition's own wire between
  the pin and the first cell, so it reads slightly high.
* Slew, capacitance, fanout, pulse width and clock gating checks are not reported by this check.
  The scan enable check covers the scan flops, not the clock gates' test enables.
* Every session warns that ``u_pll/lock`` is not a valid start point, so the constraints' bound
  and hold exception from the PLL lock pin match nothing in the flat session.
* The 82 ps gap between the flat paths and the partitions' timing views was not traced.

T21b
----

The same rule on T21b (T19's route with the ECO stage of this pass, ``runs/top_routing.rst``)
ran after the records above and fails in the same places. Function mode at SS reads -44.1 ps
(TNS -87.8 ps) at the first flop of slice 2's chain from ``scan_in[4]`` and -27.5 ps on the reset
path into slice 3's ``fill_valid_q``. The budget misses are slice 1 and 3 ``rst_n`` (525.6 and
572.4 of 500 ps), the re-rank's ``result_ready`` (410.2 of 400) and ``bound_valid`` (565.9 of 400)
at SS, and ``bound_valid`` (404.3 of 400) at TT. Function mode at TT (+72.2 / +22.7 ps) and FF
(+143.0 / +13.4 ps) and both test modes at every corner pass their slack checks.

T24 and T25a
------------

The same rule ran on T24 and T25a (``runs/top_routing.rst``), both on the constraints of this pass,
which take the scan chain links out of setup timing in function mode (``constraints/flurries_top.sdc``,
section Scan data in function mode). The 200 ps input slew budget of the partitions' views
(``runs/view_budget.rst``) made the ECO stage repair the slow transitions at the partitions' pins
that had slowed the paths of T21b.

.. list-table::
   :header-rows: 1

   * - Session
     - T21b
     - T24
     - T25a
   * - func SS setup / hold (ps)
     - -44.1 / +36.5
     - -5.9 / +36.5
     - +23.5 / +36.3
   * - func SS worst setup endpoint
     - slice 2's first scan flop from ``scan_in[4]``
     - ``scan_out[0]`` from slice 0's chain
     - met
   * - func SS budget misses (use of budget, ps)
     - slice 1 and 3 ``rst_n`` (526, 572 of 500), re-rank ``result_ready`` (410 of 400),
       ``bound_valid`` (566 of 400)
     - slice 1 and 3 ``rst_n`` (507.7, 547.8 of 500), ``result_ready`` (416.8),
       ``bound_valid`` (568.0)
     - ``result_ready`` (414.0 of 400), ``bound_valid`` (575.0 of 400)
   * - func TT
     - +72.2 / +22.7, ``bound_valid`` 404.3 of 400
     - +97.5 / +22.7, ``bound_valid`` 405.6 of 400
     - +126.4 / +22.7, ``bound_valid`` 411.4 of 400
   * - func FF, capture and shift at every corner
     - pass
     - pass
     - pass

On T25a the flat sessions meet setup and hold in every mode and corner, and the check fails only on
the re-rank's two port budgets. ``bound_valid`` is an output of the re-rank, so most of its 575 ps
lies inside the partition, between its register and its pin, and the fix belongs to the re-rank's
layout, which was not run again. Logs: ``make check-flat LEVEL=top`` on each database in the main
build folder.

The gap between the flat paths and the partitions' views that the earlier sections leave untraced
is the views' ideal input edge; ``runs/view_budget.rst`` gives the cause and the fix.

On T27 (``runs/top_routing.rst``) the flat sessions meet setup and hold in every mode and corner
(function mode at SS +16.6 / +35.9 ps, at FF +180.9 / +13.1 ps). The budget misses are slice 3's
``rst_n`` (507.9 of 500 ps), the re-rank's ``result_ready`` (419.1 of 400 ps) and ``bound_valid``
(612.8 of 400 ps) at SS, and ``bound_valid`` (448.8 of 400 ps) at TT.

On T30 the flat sessions meet setup and hold in every mode and corner (function mode at SS
+16.4 / +34.9 ps, at FF +181.2 / +13.3 ps). The budget misses are slice 3's ``rst_n`` (500.4 of
500 ps), the re-rank's ``result_ready`` (421.2 of 400 ps) and ``bound_valid`` (613.0 of 400 ps) at
SS, and ``bound_valid`` (448.9 of 400 ps) at TT.

T32
---

T30's three budget misses were traced in a flat session on T30 (the same reading as this check,
``runs/top_routing.rst``, T31 and T32). The re-rank's ``bound_valid`` left its pin through two hold
cells that the clock tree stage had put before the net's fork (``hold6611``, HB4xp67, 114 ps, and
``hold6609``, a BUFx2 with 13 loads, 77 ps), though hold behind them had +82 ps at FF; its branch
to the south hub then crossed the re-rank on an unwidened 180 um net (264 ps of slew, 87 ps of
wire), and the south hub's register is clocked 86 ps before the re-rank's mean. ``result_ready``
started at a register clocked 70 ps after the re-rank's mean and ran through an AND4x1, a NAND2x1
with six loads and an AND3x1 on a path with +80 ps of slack, which no repair looks at. Slice 3's
``rst_n`` left the reset register, clocked 74.5 ps after slice 3's mean, through an INVx2 with
four loads. T32's ECO stage took out ``hold6611``, resized the other cells and widened the
crossing (``flow/top/t19_eco.mk``); the flat session on T30 with those changes had given 384.3,
392.0 and 495.4 ps at SS (an estimate: no route).

On T32 the flat sessions meet setup and hold in every mode and corner (function mode at SS
+14.7 / +36.3 ps, at FF +179.7 / +13.7 ps). One budget is missed, slice 3's ``rst_n`` at SS:

.. list-table:: Port budget use at SS, function mode (ps)
   :header-rows: 1

   * - Port
     - Budget
     - T30
     - T32
   * - re-rank ``bound_valid`` (output)
     - 400
     - 613.0
     - under 362.9 (``bound_score[14]`` is now the re-rank's worst output)
   * - re-rank ``result_ready`` (input)
     - 400
     - 421.2
     - 389.7
   * - slice 3 ``rst_n`` (input)
     - 500
     - 500.4
     - 508.8

``rst_n`` went the other way: its latest arrival rose by 13.8 ps while slice 3's mean clock rose
by 5.4 ps (395.9 to 401.3 ps). At TT and FF every budget is met (``bound_valid`` at TT was
448.9 ps on T30).

T33
---

T33 is T32 with two more flavor swaps at finishing, ``wire7949`` and ``wire7948`` (the last two
buffers of the reset path to slice 3, BUFx16f of the regular flavor) to the super-low flavor
(``flow/top/t19_eco.mk``, ``runs/top_routing.rst``). A flat session on T32 had found the last
buffer the slowest cell after the register (57.5 ps behind an 89.4 ps input slew) and given
475.2 ps with both swapped. On T33 the check passes in every mode and corner::

    flat_timing: budget u_slice3 input   475.2 ps of 500.0 at rst_n (312 timed ports, mean clock 401.3 ps) ok
    flat_timing: RESULT top func SS setup_wns 14.7 setup_tns 0.0 hold_wns 36.3 hold_tns 0.0 budget_misses 0
    flat_timing: PASS, top in every mode and corner

Function mode reads +14.7 / +36.3 ps at SS, +118.5 / +22.7 ps at TT and +179.7 / +13.7 ps at FF;
the re-rank's closest budgets are ``result_ready`` at 389.7 and ``bound_score[14]`` at 362.9 of
400 ps at SS. The margins on ``result_ready`` (10.3 ps) and ``rst_n`` (24.8 ps) rest on one route.
