=========================
Flurries-VSC integration
=========================

Flurries-VSC is delivered as a hard block of 452.736 x 301.86 um, one of eight clusters on the
accelerator's 256-bit memory interface. It contains its own PLL, so you supply the fabric clock, a
100 MHz reference, two resets, the PLL's analog supply and the scan controls. The functional interfaces all enter from the north edge,
where the router abuts.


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
relation between ``clk_fabric`` and ``clk_ref``.


Resets
======

``fabric_rst_n`` resets the whole block and ``core_rst_n`` the core domain alone. Both are active
low, can be asserted asynchronously, and are released inside the block through synchronizers.
``fabric_rst_n`` is the ARESETn of the three north-edge interfaces, so the router's side of them
must be reset by the same signal. After ``fabric_rst_n`` is released the PLL is powered down, and
the block waits for a CONFIG packet on its stream input before the core clock starts.


North edge
==========

The router's pin order on the north edge, west to east, is:

.. list-table::
   :header-rows: 1

   * - Order
     - Interface
     - Prefix
     - Signals
   * - 1 (west)
     - AXI4-Stream input, 128 bits
     - ``s_axis_``
     - ``tdata``, ``tkeep``, ``tlast``, ``tvalid``, ``tready``
   * - 2
     - AXI4-Stream output, 64 bits
     - ``m_axis_``
     - ``tdata``, ``tkeep``, ``tlast``, ``tvalid``, ``tready``
   * - 3 (east)
     - AXI4 read manager, 256 bits
     - ``m_axi_``
     - ``ar*`` and ``r*`` channels only

The pins lie within the 105.408 um of north edge above the top block, on M5 and M7. Every north-edge
port is constrained with 400 ps of input or output delay against ``clk_fabric`` in func, because
the router abuts.


PLL
===

The PLL (``cluster_pll``, 36 x 28 um) is placed mid-south beside the ``clk_ref`` pin. It is a black
box with a LEF, Liberty views for the SS, TT and FF corners and a simulation model written by the
project.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - supply
     - ``VDDA`` and ``VSSA`` at 0.7 V on two dedicated bumps, joined to no other net
   * - power
     - 2.5 mW on ``VDDA``
   * - keep-out ring
     - 8 um around the PLL, with no cells and no signal routing
   * - metal over the PLL and its ring
     - only the PLL's own ``VDDA`` and ``VSSA`` straps
   * - IR drop on ``VDDA``
     - counted in the top's 1.4% share

The divider and power-down settings come from CONFIG packets decoded on the fabric clock. The PLL
``lock`` output is asynchronous and is synchronized inside the block.


Power
=====

The block uses ``VDD`` and ``VSS`` on an M8 and M9 mesh, fed by a regular bump array over the die,
and ``VDDA`` and ``VSSA`` for the PLL. Signals use M2 to M7 at the top and M2 to M6 inside the
partitions. M8 and M9 carry only power. The static IR budget of the block is 2% per rail, split
0.6% to each partition and 1.4% to the top, and it excludes any drop above the block's bumps.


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
(``scan_in[11:0]``, ``scan_out[11:0]``), two for each slice, two for the re-rank, one for the top's
core domain and one for its fabric domain. The chain outputs read 0 until scan insertion.


Port budgets
============

The budgets of the block's ports against their clocks are filled in from the first top-level
floorplan.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay used inside (ps)
     - Output delay left outside (ps)
     - Pin load and drive
   * - ``s_axis_``
     - to be filled from the first top-level floorplan
     - to be filled from the first top-level floorplan
     - to be filled from the first top-level floorplan
   * - ``m_axis_``
     - to be filled from the first top-level floorplan
     - to be filled from the first top-level floorplan
     - to be filled from the first top-level floorplan
   * - ``m_axi_``
     - to be filled from the first top-level floorplan
     - to be filled from the first top-level floorplan
     - to be filled from the first top-level floorplan
   * - ``clk_ref``, ``clk_fabric``
     - to be filled from the first top-level floorplan
     - to be filled from the first top-level floorplan
     - to be filled from the first top-level floorplan
   * - resets and test
     - to be filled from the first top-level floorplan
     - to be filled from the first top-level floorplan
     - to be filled from the first top-level floorplan


Deliverables
============

.. list-table::
   :header-rows: 1

   * - Item
     - Levels
     - Notes
   * - GDS
     - top, slice, re-rank
     - the top's GDS contains the partitions
   * - LEF
     - top, slice, re-rank, PLL
     - abstract views
   * - Liberty
     - top, slice, re-rank
     - one for each sign-off corner, with the PLL's views for SS, TT and FF
   * - netlist
     - top, slice, re-rank
     - after scan insertion and the final ECO
   * - SPEF
     - top, slice, re-rank
     - one for each extraction corner
   * - SDC
     - top, slice, re-rank
     - one for each mode (func, capture, shift)
