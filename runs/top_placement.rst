Top placement and the trial global route
========================================

The top was placed by ``flow/top/top.mk`` (floorplan, pins from ``flow/top/north_pins.txt``, power
grid, global placement) on abstracts written from the placed partitions, one corner a session.
The die is 449.712 x 299.70 um (1.501:1) with a 73.17 um top block and a 52.38 um PLL region.

First placements
----------------

On the first real abstracts the top missed by -367.3 ps (TNS -6.94 ns). The three worst groups
were faults of the top's RTL, not of the floorplan::

    u_read.rready            m_axi_arready (400 ps input delay) through 16 logic levels
    u_start_gate.u_icg/ENA   gating check from the fabric reset synchronizer, clk_fabric to clk_core
    u_core.u_cand.check_kth  -165.1 ps, 26 endpoints

The AXI and stream inputs now meet a register within six levels, the start gate's enable comes only
from its core-clock synchronizer, and the stale check is pipelined. The next placement met all
three (rready +49.5 ps) and exposed the real floorplan limit, at WNS -341.5 ps and TNS -50.36 ns::

    u_core.u_fill.fill_valid[1,3]   -341.5 ps
    u_core.u_cand.fetch_word[*]     about -220 ps

Both paths cross the 174 um re-rank column in one cycle to reach slices 1 and 3. Every signal
between the core controller and a slice now passes a hub register (``rtl/top/flurries_top_hub.sv``),
the same for all four slices, and the core controller is fenced in the top block.

Hub stage
---------

The hub stage fixed every path between the top and a slice (slack +167.7 to +288.7 ps with the
core fenced), but its 1,416 registers (354 a slice) do not fit the top block as drawn:

.. list-table::
   :header-rows: 1

   * - run
     - top utilization
     - top cell area
     - WNS
     - TNS
     - worst path
   * - no hub
     - 56.1%
     - 3,706 um2
     - -341.5 ps
     - -50.4 ns
     - ``u_core.u_fill.fill_valid[1,3]``
   * - hubs, core fenced in the top block
     - 61.9%
     - 4,363 um2
     - -442.3 ps
     - -109.3 ns
     - ``u_ingress.ready_core`` (fabric side squeezed out)
   * - hubs, no fence
     - 62.7%
     - 4,454 um2
     - -841.8 ps
     - -179.5 ns
     - ``u_core.u_cand.read_kth`` (core logic spread into the PLL region)

With the core fenced the top block is about 80% full, legalization stretched the wirelength by 49%,
and the trial global route stopped on ``GRT-0229`` (edge usage 65535 against 3400). Without the
fence 510 nets cross the re-rank, all on M7 (35% of the free tracks), but the global route overflows
(42,551). The top check fails on utilization in both (61.9% and 62.7% against 54%).

The next step is a floorplan one: the top block must grow (a shorter re-rank or a taller PLL
region, with the partitions' outlines derived again) or the hubs of slices 0 and 2, and of 1 and 3,
share their fill-data registers (about 390 registers). The top's placed timing therefore stays open,
with its best figure -341.5 ps before the hub stage and -442.3 ps with it.

Trial global route (design review B3)
-------------------------------------

The first trial route, five congestion iterations, overflowed on every layer:

.. list-table::
   :header-rows: 1

   * - region
     - abstracts as blocks
     - partitions as CORE for the route
   * - total overflow
     - 169,837 (M3 144,873)
     - 1,828 (M6 1,479)
   * - over the re-rank, H / V
     - 548 / 10,019
     - 23 / 2
   * - PLL region, H / V
     - 264 / 45
     - 66 / 4
   * - PLL keep-out, H / V
     - 323 / 1
     - 60 / 1
   * - nets across the re-rank
     - 304 (M3 272, M5 20, M7 12)
     - 453, all on M7 (31% of 1,472 free tracks)

The global router treated M7 as blocked over a BLOCK-class partition whose abstract blocks M6,
because M7 is the top's highest routing layer. Giving the partition masters class CORE for the
route's session (and BLOCK again before the database is written) raised the M7 resources from
262,321 to 3,422,709, and the nets for slices 1 and 3 then crossed the re-rank on M7 as the plan
intends, at 31% of the tracks (the plan estimated about 60% for 700 nets). The abstracts' pins had
also been inside their full-area blockage; ``flow/top/abstract.tcl`` now leaves each pin and one
spacing open. The remaining overflow is on M6 inside slices 0 and 1 within 12 um of the centre
column and beside the PLL ring. Detailed routing of the top has not been run.

Third floorplan: a wider centre column
--------------------------------------

The outlines were derived again from the top's need with the hubs (``doc/spec.rst``, Floorplan).
The slice is now 173.664 x 150.93 um, the re-rank 105.408 x 171.45 um, and the die 452.736 x
301.86 um, with a top block of 78.03 um. Every fence and hub box in ``flow/top/fences.tcl`` is
computed from the placed re-rank, PLL and SRAMs. The core controller is one rectangle in the south
of the top block, hubs 0 and 2 stand in 9 um columns at its west and east edges, and hubs 1 and 3
in the corners of the PLL region. All runs used stand-in views of the partitions on the new
outlines, so their slacks are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - utilization
     - cells
     - SLVT
     - WNS
     - TNS
     - trial global route overflow
   * - 5
     - 55.4%
     - 26,976
     - 4.9%
     - -501.7 ps
     - -202.3 ns
     - not run
   * - 6, timing repair after legalization
     - 55.4%
     - 27,027
     - 6.3%
     - -27.9 ps
     - -0.26 ns
     - 68,376
   * - 7, lanes beside the outer SRAMs
     - 56.0%
     - 27,321
     - 7.3%
     - -36.6 ps
     - -1.89 ns
     - 100,045

Run 5 missed on unsized gates at high fanout, since nothing repaired timing before the tree::

    u_cross_read_data.u_read_gray_sync.q[5] -> flags[31]        -501.7 ps, 15 levels
    u_core.u_cand.link_valid[2] -> u_fill.factor_quarter[0][77] -323.4 ps, AO21x1 at fanout 20

``flow/top/place.tcl`` now runs ``repair_timing -setup`` after legalization and legalizes again.
Run 6 meets the placed target and ``scripts/check_top_floorplan.tcl`` passes on it.

Run 6's trial global route overflowed by 68,376 (M6 27,228, M4 12,746, M2 12,267, M3 7,745,
M5 4,680, M7 3,710), with 16,739 / 15,132 (horizontal / vertical) in the top block, 7,179 / 651
over the re-rank, 28 / 4 in the PLL region and 117 / 9 in the keep-out ring. 388 nets cross the
re-rank, all on M7, at 25% of its free tracks. Run 7 opened a 6 um lane between each slice edge
and its outer SRAM pair for hubs 0 and 2. The overflow at the west slices fell, but the total
rose to 100,045, so the congestion lies in the top block itself (the fenced core beside the
fabric band), and the lane was taken out again. The clock, the fabric clock and scan enable were
routed as plain nets in the trial, and their share was not measured.

Legalization still moves cells up to 118 um into the fence. Sharing the hubs' fill registers
between slice pairs (about 400 flops) has not been made.
