==========================
Flurries-VSC specification
==========================

Flurries-VSC is one scan cluster of a vector-search accelerator. It holds a segment of an IVF list
as binary codes, scans the segment against a batch of 16 queries, forwards every code whose lower
bound can still enter a query's top 16, re-ranks those candidates on their INT8 vectors fetched from
memory, and returns the 16 nearest codes of each query. The cluster is built in ASAP7 at 1.0667 GHz
as a top level with five hardened partitions (four scan slices and one re-rank partition).

The ports, packets, memory layout, ordering rules and resets are specified in the Flurries-VSC
interface document. Cell counts and areas come from the synthesis of each level. Timing and power
figures that rest on the kit's typical-only SRAM views are estimates.


Operation
=========

You drive the cluster over three north-edge interfaces on the fabric clock. A normal session runs
as follows:

#. A CONFIG packet sets the PLL divider and powers the PLL up. The core clock starts after lock,
   and the core domain leaves reset.
#. Sixteen QUERY packets load each query twice. The four bit planes of the quantized query go to
   the query SRAMs of every slice, and the INT8 vector goes to the re-rank's query SRAMs.
#. BEGIN clears the 16 result lists and all bounds.
#. Each SEGMENT packet gives the base address and code count of one list segment. The top reads
   the segment's codes and factors over the AXI4 read manager, writes them into the slices over
   the fill buses, and starts a pass. Every fill bus passes through one register stage in the top
   on its way to the slice.
#. In a pass the four slices scan in lockstep. Each lane reads one 256-dimension chunk of one code
   per cycle, ANDs it with the same chunk of the four query planes, and counts the ones. After four
   chunks the estimator turns the plane sums and the code's factors into a lower bound LB, and the
   filter forwards the code when LB is less than or equal to the query's current k-th distance.
#. The top arbitrates the four candidate links round robin, drops a candidate whose bound has since
   fallen below its LB, and fetches the candidate's 1,024-byte INT8 vector as one 32-beat burst.
#. The re-rank computes the exact squared distance at 32 bytes a cycle and inserts the candidate
   into the query's sorted top-16 list. When the 16th entry changes, the new k-th distance reaches
   the bound table of every slice 4 cycles later.
#. END waits until all work has finished and sends the result packet on the stream output.

A batch can scan any number of segments. A code is named by its segment number (12 bits) and its
index in the segment, so the lists of a batch can hold codes of several segments.


Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - Synthesized cells
     - Synthesized area (um\ :sup:`2`)
     - Routed cells, area (um\ :sup:`2`)
     - Contents
   * - ``flurries_top``
     - 1
     - 9,000
     - 25,399 (own logic)
     - 3,409
     - 32,560, 4,771 (T15, ``make top-area``)
     - crossings, packet decode, reload and read manager, candidate arbiter, bound stage, slice
       pair banks (``u_hub_north``, ``u_hub_south``) and hubs (``u_hub0`` to ``u_hub3``), PLL
   * - ``flurries_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 21,000
     - 28,400
     - 3,714
     - 33,626, 4,511
     - one lane of code memory and popcount, estimator, filter, candidate FIFO
   * - ``flurries_rerank``
     - 1 (``u_rerank``)
     - 23,000
     - 18,783
     - 2,478
     - 25,020, 3,259
     - INT8 query memory, exact distance, top-16 lists

The planned counts were estimates made before any RTL. The synthesized counts are standard cells
after synthesis, with buffers and ties included and SRAMs and the PLL left out; the top was
synthesized with the partitions as black boxes. The routed counts add scan, the clock tree, repair
and hold buffers and taps, with fill left out, and come from the routed databases of the
partitions (RTL of ``0a57210``, the slice with its own clock trunk) and of the top's T15. The
top's own logic is 2.8 times its plan. The candidate arbiter alone takes about 8,100 cells
(``runs/top_area.rst``). The figures above are of the RTL before the port mends. With the
read-modify-write of a lone even plane (fill target 6), the slice synthesizes to 30,067 cells
(sign-off size check of slice R2b), 1,667 more a slice.

The slice has one parameter, ``LANES``, which takes its value from ``flurries_pkg``. Each lane
holds 64 codes, so a segment holds 256 x ``LANES`` codes and a pass takes 4,096 cycles for any
lane count. ``LANES`` is 1. The slice was synthesized with one, two and three lanes, and one lane
brings the cluster nearest to its planned total of 116,000 cells (143,913 logic cells, against
169,889 with two lanes). A segment therefore holds 256 codes. The top instantiates the slice
without an override, so the hardened copy and the RTL always agree.


Data formats
============

A code is 1,024 sign bits in four chunks of 256 dimensions, with three 16-bit factors (F, A, E)
computed by the host. A query arrives as four bit planes of its 4-bit quantization, four scalar
constants (QN2, QSUM, RSUM, QNORM) and its 1,024 INT8 values. The exact distance D is the squared
Euclidean distance of two INT8 vectors. It fits 26 bits, because 1,024 x 255\ :sup:`2` =
66,585,600 < 2\ :sup:`26`.

Inside the cluster a candidate travels as follows:

.. list-table::
   :header-rows: 1

   * - Word
     - Width
     - Fields
   * - slice candidate
     - 40
     - query 4, lane 2, slot 6, pass parity 1, LB 26, spare 1
   * - re-rank candidate
     - 53
     - query 4, segment 12, index 10, LB 26, reload error 1
   * - list entry
     - 64
     - distance 26, segment 12, index 10, valid 1, reload error 1, zero 14

The slice knows neither the segment nor its own number. The top adds the slice number to form the
10-bit index {slice, lane, slot}, and the pass parity selects one of the two live segments, whose
numbers and base addresses the top keeps.


Arithmetic
==========

Definitions
-----------

For a code x (1,024 INT8 values) let b\ :sub:`i` = [x\ :sub:`i` >= 0], s\ :sub:`i` =
2 b\ :sub:`i` - 1 and B = sum b\ :sub:`i`. The host computes the factors:

.. list-table::
   :header-rows: 1

   * - Factor
     - Definition
     - Range
   * - A
     - code scale in 1/16 units, a = A/16 (the reference model takes the rounded 16 x mean of
       \|x\ :sub:`i`\|)
     - 0 to 2,047
   * - E
     - ceil(8 x \|\|x - a s\|\|)
     - at most 32,768, because \|x\ :sub:`i` - a s\ :sub:`i`\| <= 128 for 0 <= a < 128
   * - F
     - floor((\|\|x\|\|\ :sup:`2` + 32 A B) / 2048)
     - less than 41,000

For a query q the host computes u\ :sub:`i` = (q\ :sub:`i` + 128) >> 4 and r\ :sub:`i` =
(q\ :sub:`i` + 128) & 15, so that q\ :sub:`i` = 16 u\ :sub:`i` + r\ :sub:`i` - 128. Plane p holds
bit p of every u\ :sub:`i`.

.. list-table::
   :header-rows: 1

   * - Constant
     - Definition
     - Field
   * - QN2
     - sum q\ :sub:`i`\ :sup:`2`
     - 25 bits, at most 2\ :sup:`24`
   * - QSUM
     - sum q\ :sub:`i`
     - 18 bits, two's complement
   * - RSUM
     - sum r\ :sub:`i`
     - 14 bits, at most 15,360
   * - QNORM
     - ceil(sqrt(QN2))
     - 13 bits, at most 4,096

Estimator
---------

The slice counts P\ :sub:`p` = popcount(b AND plane\ :sub:`p`) over the 1,024 dimensions and forms
S = P\ :sub:`0` + 2 P\ :sub:`1` + 4 P\ :sub:`2` + 8 P\ :sub:`3`. The lower bound is computed in
1/16 units::

    L     = 2*QSUM - 4*RSUM - 64*S
    lb16  = F*2^15 + 16*QN2 + A*L - 4*E*QNORM
    LB    = 0            if lb16 < 0
            2^26 - 1     if (lb16 >> 4) > 2^26 - 1
            lb16 >> 4    otherwise

It is the difference of an estimate and an error bound, ``lb16 = est16 - err16``, with
``est16 = F*2^15 + 16*QN2 + A*(2*QSUM - 2*RSUM - 64*S)`` and ``err16 = 2*A*RSUM + 4*E*QNORM``.
The estimate takes the unknown sum of r\ :sub:`i` over the set bits as half of RSUM.

Every term is an integer, so the slice computes lb16 exactly. The magnitudes are below
2\ :sup:`31` (F term), 2\ :sup:`28` (QN2 term), 2\ :sup:`32` (A x L, with \|L\| < 2\ :sup:`21`)
and 2\ :sup:`31` (E term), so 35 signed bits suffice. The RTL carries 40.

Proof that LB never exceeds D
-----------------------------

Let e = x - a s. The steps are:

#. Expand the distance: D = \|\|x\|\|\ :sup:`2` + QN2 - 2 <x,q>.
#. Split the code and apply the Cauchy-Schwarz inequality:
   <x,q> = a <s,q> + <e,q> <= a <s,q> + \|\|e\|\| \|\|q\|\|.
#. Replace the signs by bits: <s,q> = 2 <b,q> - QSUM.
#. Split the query: <b,q> = 16 S + <b,r> - 128 B. Because 0 <= r\ :sub:`i` and b\ :sub:`i` <= 1,
   <b,r> <= RSUM, so <b,q> <= 16 S + RSUM - 128 B.
#. Because a >= 0, steps 2 to 4 give
   D >= \|\|x\|\|\ :sup:`2` + 512 a B + QN2 + a (2 QSUM - 4 RSUM - 64 S) - 2 \|\|e\|\| \|\|q\|\|.
#. Multiply by 16 and put a = A/16:
   16 D >= 16 (\|\|x\|\|\ :sup:`2` + 32 A B) + 16 QN2 + A L - 32 \|\|e\|\| \|\|q\|\|.
#. Round every factor towards a smaller bound. F is rounded down, so
   2\ :sup:`15` F <= 16 (\|\|x\|\|\ :sup:`2` + 32 A B). E and QNORM are rounded up, so
   4 E QNORM >= 32 \|\|e\|\| \|\|q\|\|. A needs no rounding, because a is defined as A/16 and
   the proof holds for any a >= 0. QN2, QSUM, RSUM and S are exact. Therefore 16 D >= lb16.
#. D is an integer, so D >= floor(lb16 / 16) = lb16 >> 4 (an arithmetic shift rounds down).
   When lb16 < 0, LB = 0 <= D. The clamp at 2\ :sup:`26` - 1 keeps LB <= D, because
   D < 2\ :sup:`26`.

The filter forwards a code when its slot is valid and LB <= kth[q], where kth[q] is the distance
of entry 15 of the query's list, or 2\ :sup:`26` - 1 while that entry is invalid. Because LB never
exceeds D, a code that belongs in the final list is always forwarded, whatever the order in which
bounds and candidates meet. The final lists therefore depend neither on memory latency nor on
arbitration. The reference model asserts LB <= D for every code and query that it generates.


Memories
========

All SRAMs sit behind wrappers and have the project's own simulation models. The kit's fakeram and
fakeregfile views are typical-only, so timing carries a 10% derate on them.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Level
   * - code store, dims 0 to 127 and 128 to 255 of a chunk
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2 a lane, 8
     - slice
   * - query bit planes
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 4 a slice, 16
     - slice
   * - code factors, two-port
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1 a lane, 4
     - slice
   * - INT8 queries
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - re-rank
   * - top-16 lists
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - re-rank
   * - read-data crossing, 256 bits x 128
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - top
   * - stream-input crossing, 128 bits x 64
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - top

That is 39 SRAMs: 7 in each slice, 5 in the re-rank and 6 in the top. A code SRAM holds one half
(128 dimensions) of every chunk of its lane's 64 codes, at address slot x 4 + c. Each query SRAM
holds two planes of one half of a chunk for 16 queries and 4 chunks. The factor table is written by the fill bus and read by the estimator on separate ports.
The stream output and the read-address channel cross in small flop FIFOs with Gray pointers. The
two SRAM crossings are exactly as wide as their data, so the stream's ``tlast`` and a read-error
bit for each beat travel in flop columns beside them on the same pointers.

The SRAM pins are all on the west edge on M4, so every SRAM is placed R0 or MY to face the logic
that uses it, and no SRAM is rotated by 90 degrees.


Pipeline and timing budget
==========================

The core period is 0.9375 ns (1,066.7 MHz, the PLL at R = 3 and F = 32 from 100 MHz). At the slow
corner (SS, 0.63 V, 100 C) a stage has about 860 ps after 30 ps of uncertainty and the 5% derate.
An SRAM read costs about 240 ps (218 ps clock to output plus the 10% derate) and its setup 55 ps,
so only the AND and the first compressor levels follow an SRAM output in the same cycle.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
   * - popcount after the SRAM cycle
     - 2
   * - chunk accumulation
     - 1
   * - estimator
     - 3 to 4
   * - filter compare
     - 1
   * - re-rank difference and square
     - 1
   * - re-rank 32-input adder tree
     - 2
   * - re-rank accumulation
     - 1

These are starting points. Long paths are cut in the RTL until placed timing at the slow corner,
with scan flops, clock gates, OCV and uncertainty, is within 5% of the period.

The bound loop has a fixed latency of 4 cycles from the re-rank's k-th register: the re-rank's
output port register, the pair bank register in the top, the slice's input port register and the
bound table write. Slices 1 and 3 get the same stage count as slices 0 and 2, although their nets
are longer.

The throughput figures follow from the data flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Goal
   * - scan cycles of a pass
     - 16 queries x 64 slots x 4 chunks = 4,096
     - 4,096
   * - reload cycles of a segment
     - 8 code bursts x 128 beats + 64 factor beats = 1,088 fabric cycles at one beat a cycle
     - 2,200
   * - re-rank cycles a candidate
     - 1,024 bytes at 32 bytes a cycle = 32
     - 32
   * - candidates a pass can fetch
     - 4,096 x 0.9375 ns / (32 beats x 1.0 ns) = 120
     -

The pass rate of 4,096 cycles therefore holds only for a pass that forwards at most about 120
candidates, counting the candidates of the previous pass that are still queued when it starts. One
vector beat a fabric cycle, and so 120 candidates a pass, needs the first beat of a vector fetch
within about 80 fabric cycles of its address handshake, because the re-rank accepts at most 4
candidates ahead of their vectors. At the start of a batch every bound is at its maximum, so the
first pass forwards many codes and the slices stall on candidate credits. This is expected. The
slice candidate FIFO holds 32 entries and the top buffers 4 candidates a slice, which is sized so
that a pass within that limit does not stall. A slice reserves a FIFO entry for every code that it
reads and releases it when the filter rejects the code, so the FIFO cannot overflow.

The testbench measures the figures on the workload with one lane: 4,096 scan cycles for a last
pass of 32 candidates, 1,088 reload cycles and 32 re-rank cycles a candidate.


Slice hubs
----------

Every slice port is registered once in the top, between the core controller and the slice. A
signal that all four slices take the same is registered once for each slice pair, in a pair bank
(``flurries_top_hub_pair``). ``u_hub_north`` serves slices 0 and 2 and ``u_hub_south`` serves
slices 1 and 3. The core controller drives each shared signal once, and synthesis keeps both banks,
so each bank can sit near its own two slices. A signal of one slice has a hub for that slice
(``flurries_top_hub``, instances ``u_hub0`` to ``u_hub3``). The low 64 bits of the fill data are
per slice, because a factor beat carries a different quarter for each slice, and so is the slot
limit in ``cmd_op[10:3]``.

Both stages are one register deep, so every slice sees every field with the same latency. The
south bank and the hubs of slices 1 and 3 serve the slices whose ports face the PLL region, so a
net from the core controller crosses the re-rank in one cycle and the register drives the slice in
the next. The stage was added because the top's trial placement failed setup by 341.5 ps on the
paths to slices 1 and 3 when they had to cross the column in one cycle.

.. list-table::
   :header-rows: 1

   * - Signals
     - Direction
     - Register
     - Latency (cycles)
   * - ``fill_target``, ``fill_addr``, ``fill_data[255:64]``, ``cmd_valid``, ``cmd_op[2:0]``
     - top to slice
     - pair bank
     - 1
   * - ``bound_*``
     - top to slice
     - pair bank
     - 1, taken straight from the re-rank's port register
   * - ``fill_valid``, ``fill_data[63:0]``, ``cmd_op[10:3]``, ``cand_credit``
     - top to slice
     - hub
     - 1
   * - ``cand_valid``, ``cand_data``, ``status_busy``, ``status_pending``
     - slice to top
     - hub
     - 1

The bound is not registered again in the core controller on its way to the pair banks, which
keeps the loop at 4 cycles. The top keeps its own registered copy of each k-th distance for the
stale check of candidates.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - capture, shift
   * - ``clk_core``
     - PLL output ``u_pll/clk_out`` through the test clock mux and the start gate
     - 0.9375 ns
     - ``clk_ref`` through the mux
   * - ``clk_fabric``
     - port
     - 1.000 ns, asynchronous to ``clk_core``
     - 10 ns from the tester
   * - ``clk_ref``
     - port, south edge beside the PLL
     - 10 ns, PLL reference only
     - 10 ns, drives the core tree

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock. ``test_mode`` selects
``clk_ref`` in the test clock mux and drives the PLL's bypass pin. The start gate's test enable is
``test_mode``, so the gate is transparent in capture and shift whatever the state of the PLL
synchronizers. Any other clock gate takes ``scan_en`` as its test enable.

The start gate's enable is driven by the output flop of its synchronizer alone, with no logic in
between, so the gate's setup check sees only core-clock paths. The synchronizer is cleared
asynchronously while ``power_down`` is 1, ``lock`` is 0 or the fabric reset is asserted.

The PLL registers, the start and stop sequence and the behaviour of each reset are given in the
interface document. The core domain uses synchronous resets from its synchronizer, because ASAP7
has no scan flop with an asynchronous reset, and it is held in reset for at least 8 cycles after
every clock start.


Floorplan
=========

The die is 457.92 x 305.37 um (1.4996:1, 139,834 um\ :sup:`2`) with the long edge north. The four
slices sit in the corners, and a centre column holds the top block at the north, the re-rank
partition in the middle and the PLL region at the south. The column is 110.592 um wide: the
re-rank stands in its middle with a channel of 2.592 um on each side, and the top block and the
PLL region take its full width. The die is 3.51 um taller than two slices, and the rows in that
gap between the north and south slices are cut back to the column.

::

                  north edge: s_axis | m_axis | m_axi, over the top block
  +------------------------+------------------------+------------------------+
  | slice 0 (R0)     ports |  top block, 75.06 um   | ports     slice 2 (MY) |
  |                        |  hubs 0 and 2, north   |                        |
  |                        |  pair bank, core       |                        |
  |                        +--+------------------+--+                        |
  |                        |  |  re-rank         |  |                        |
  +------------------------+  |  171.45 um,      |  +------------------------+
  | slice 1 (MX)           |ch|  data ports north,|ch|         slice 3 (R180) |
  |                        |  |  clock pin south |  |                        |
  |                        +--+------------------+--+                        |
  |                  ports |  PLL region, 58.86 um  | ports                  |
  |                        |  ring, clock root,     |                        |
  |                        |  hubs 1 and 3, south   |                        |
  |                        |  pair bank             |                        |
  +------------------------+------------------------+------------------------+
     173.664 x 150.93 um       110.592 um wide          173.664 x 150.93 um
                  south edge: clk_ref beside the PLL, mid-south
                  ch: channels of 2.592 um beside the re-rank

Footprints
----------

Utilization is the cell, tap and macro area over the placeable area. The targets are 52% in each
partition and 54% at the top, where the top's own cells, its SRAMs and the PLL are counted over the
die less the partition footprints, the PLL keep-out ring and the gaps between the slices. The
partitions' outlines come from their synthesized cell area with the scan flops and 8% for the
clock tree and hold repair added, and their routed utilization is given in the Levels table.

.. list-table::
   :header-rows: 1

   * - Region
     - SRAMs and PLL (um\ :sup:`2`)
     - Cells (um\ :sup:`2`)
     - Footprint (um)
     - Utilization
   * - slice
     - 9,267
     - 4,511 routed
     - 173.664 x 150.93 = 26,211
     - 52.6% routed
   * - re-rank
     - 6,320
     - 3,259 routed
     - 105.408 x 171.45 = 18,072
     - 53.0% routed
   * - top block, channels and PLL region
     - 2,600
     - 4,771 routed (T15)
     - 14,419 placeable, ring and gaps aside
     - 51.1% routed (T15, ``make top-check``)
   * - die
     -
     -
     - 457.92 x 305.37 = 139,834
     -

The SRAM areas are the macro sums of the Memories table. The slice holds 2 code SRAMs
(2,809 um\ :sup:`2`), 4 query SRAMs (6,224) and 1 factor table (234). The re-rank holds 4 query
SRAMs (5,618) and the list SRAM (702). The top holds the six crossing SRAMs (1,592) and the PLL
(36 x 28 = 1,008). The keep-out ring adds (36 + 16) x (28 + 16) - 1,008 = 1,280 um\ :sup:`2`.

The sizes are chosen in this order:

#. The re-rank cannot be shorter than 171.45 um (635 rows), because two query SRAMs of 84 um are
   stacked with a halo (170.05 um) and one row is kept at each end. At 105.408 um wide it stands at
   53.0% routed.
#. The slice is 173.664 x 150.93 um (402 sites of 0.432 um by 559 rows of 0.27 um), 52.6% routed.
#. The top needs the most room beyond the first pass. T8's routed top cells (5,342 um\ :sup:`2`)
   with its SRAMs and the PLL stood at 63.7% of the 12,466 um\ :sup:`2` it had. The die goal of
   140,000 um\ :sup:`2` at 1.5:1 allows a die 458.26 um wide, so the column can widen by 5.52 um.
   Two channels of 2.592 um (six steps of 0.432 um, site and M5 pitch) give a die of 457.92 um,
   and 1,131 rows make it 305.37 um tall.
#. The PLL region is 58.86 um high. It holds the 44 um ring block with a band of 14.86 um above
   it, where the nets between its two halves turn and the clock root sits. About 350 nets turn
   there, and the first band of 8.38 um overflowed in global route (T34).
#. The top block takes the remaining 305.37 - 171.45 - 58.86 = 75.06 um.

The extra width went to channels rather than to a wider re-rank. Both widen the top block and the
PLL region equally, and differ only in who owns the strip beside the re-rank. The top needs rows
there for the repeaters of the nets that cross the re-rank, and the re-rank, at 53.0%, needs no
more area. The wider re-rank was not run; the channels were judged by trial placements and global
routes (``runs/top_floorplan.rst``), against the abutted floorplan of the first pass.

Synthesized cell density
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Cell area (um\ :sup:`2`)
     - Density (um\ :sup:`2` a cell)
   * - ``flurries_slice``
     - 28,400
     - 3,714
     - 0.131
   * - ``flurries_rerank``
     - 18,783
     - 2,478
     - 0.132
   * - ``flurries_top`` (own logic, hubs and pair banks included)
     - 25,399
     - 3,409
     - 0.134

The figures count standard cells only, from the ORFS synthesis of each level at the slow corner.
The density of 0.13 um\ :sup:`2` a cell that was assumed before synthesis holds, but every level
has more cells than its estimate.

Placement of the partitions
---------------------------

The slice's ports, its clock pin among them, are in a 36 um band at the north end of its east
edge, on M4 and M6, one width thick and on the slice's own tracks. No one track grid of the top
meets the pins of both the flipped south slices and the upright north ones, so the top's M4 and M6
tracks follow the south slices' pins up to the north slices' lower edge and the north slices' pins
above it (``flow/top/floorplan.tcl``). The change lies over the re-rank, where the top has no
horizontal wire. Slices 0 and 2 are placed R0 and MY, so
their ports face the top block. Slices 1 and 3 are flipped (MX and R180), so their ports face the
PLL region. Nets for slices 0 and 2 stay in the top block. The re-rank's data ports are on its
north edge and its clock pin on its south edge.

The nets for slices 1 and 3 (fill bus, bound, candidate link and command) and the clock trunk
cross the re-rank on M7 or run down the channels beside it. M7 is the top's only layer over a
partition, and it runs north-south, so no top net can turn over a partition. The nets end at the
hubs of slices 1 and 3 and at the south pair bank, all in the PLL region beside the ring. T9's trial global route put 633 to 648 nets over the
re-rank on M7, about 41% of its free tracks. The router's pins lie within the top block's
110.592 um of north edge, on M5 and M7.

Inside a slice the dimension split of the memories gives two vertical logic spines of about
36.5 um. Spine A handles dimensions 0 to 127 of a chunk. It lies between the first code SRAM at
the west edge (MY, pins east) and the column of query SRAMs 0 and 1 (R0, pins west). Spine B
handles dimensions 128 to 255 and lies between the column of query SRAMs 2 and 3 (MY, pins east)
and the second code SRAM at the east edge (R0, pins west). The two query columns stand back to
back in the middle, one halo apart, and are 95.65 um tall. The band of 52.7 um above them holds
the fill decode, the bound table, the estimator, the filter and the candidate FIFO next to the
ports. The factor table sits on the middle line at the foot of that band, facing east. The script
``flow/slice/macros.tcl`` places the SRAMs with a 2 um halo.

In the re-rank (``flow/rerank/macros.tcl``) query SRAMs 0 and 1 are stacked in the west column
(MY, pins east) and 2 and 3 in the east column (R0, pins west). The datapath spine between them is
66.35 um wide and reads all four in one cycle. The two stacked SRAMs take 170.05 um of the
171.45 um height, so the list SRAM stands in the spine against the east column with its pins west,
25.92 um below the north edge, under the bound and result ports. The 561 north ports are kept
three M5 tracks apart, so that they spread over about 81 um of the edge. With the list SRAM
8.64 um below the edge and the ports two tracks apart, up to 52 ports on 5 um of edge turned west
above the SRAM and the detailed router did not settle there (``runs/partition_routing.rst``).

In the top block the crossing SRAMs sit in facing pairs under the north-edge pins they serve, with a
logic strip between the two SRAMs of a pair: 10 um for the stream-input pair and 11.88 um (22 sites)
for each read-data pair. With 10 um strips, which leave 6 um of rows between the halos, the logic
behind the pins of two 128x64 SRAMs filled the strip's 10 um bins to 93.1% (T37). The stream-input
pair is at the west end under the ``s_axis`` pins, and the two read-data pairs are at the east end
under ``m_axi_rdata``. The hub registers of each slice are placed by script next to their slice
pins, 2.5 cell widths apart, and the clock root is fixed over the PLL's ``clk_out`` pin. The south
pair bank is placed by script in the PLL region, alternate registers between each south hub and the
ring. The north pair bank and the core controller are not fenced. They are placed at a target
density of 0.6 over the top block and the channels, while blockages keep the PLL region free during
global placement (``flow/top/fences.tcl``). Placed freely, the core's bound table, candidate buffers
and parity logic had followed the south hubs into the PLL region, and paths from the top block
crossed the re-rank twice in one cycle, over wire where no buffer can stand (T16, setup -105.2 ps).
With the region kept free, only register to register paths cross the re-rank. The blockages are
removed after global placement, and a gate whose pins all lie south of the re-rank is brought back
there (``fence_settle``).

The top's stages hold every path into a data input of a partition to a limit from the launching
register's clock pin: 320 ps for the re-rank, 460 ps for slices 0 and 2 and 380 ps for slices 1 and
3, whose clock leaves the south root about 100 ps before the top block's registers
(``PORT_BUDGET_LIMITS`` in ``flow/top/config.mk``, applied in ``flow/common/open.tcl`` with
``-probe``, so that the paths through a limited driver stay timed to their own endpoints). The
re-rank's views time each input against its own inner path, which on ``result_ready`` leaves the top
114 ps more than the re-rank's input budget of 400 ps. Without the limit the placer put the stream
output's write pointer and its Gray compare 50 um from the pin, in the stream-input SRAMs' strip,
and the port used 448.8 ps of its budget at SS (T37c, ``make check-flat``). For the re-rank, the 80
ps between the limit and the budget cover the top block's registers, clocked up to 66 ps after the
re-rank's mean, and the re-rank's wire from its pin to its first cell. Sign-off reads the top's
constraints without the limit.

Each register of the south pair bank drives a pin of slice 1 and one of slice 3, on opposite sides
of the ring. Its branch to the far slice runs through the band between the ring and the re-rank,
which is kept free of cells above the ring, because it is the only way between the two halves of
the PLL region. The scan ports of slices 2 and 3 and of the re-rank, and the top's scan
outputs, are on the south edge east of the ring, and the other south pins west of it.

The top routes nothing over the slices. M7 over each slice is blocked between the top's supply
straps, so every net between the top block and the PLL region runs on M7 over the re-rank or in the
channels, and turns only where the top has horizontal tracks. The rows of the column stop one row
above the ring and one row above the die's south edge, because the grid cannot reach a rail that
lies on the ring's edge or on the die's edge.

Clock tree
==========

The PLL output enters the test clock mux and the start gate in the PLL region. The clock root there
feeds the re-rank's clock pin on its south edge and the clock pins of slices 1 and 3 directly. A
trunk on M7 with a double-width rule crosses the re-rank to the top block, which feeds its own
registers, its SRAMs and the clock pins of slices 0 and 2. The SRAM clock pins are connected to the
register tree, not to a separate macro tree.

.. list-table::
   :header-rows: 1

   * - Segment of the insertion delay
     - Budget (ps)
   * - PLL output to the partition clock pins and the top's sinks, through the mux and the gate
     - 300
   * - partition clock pin to its farthest register
     - 250
   * - margin
     - 45
   * - total, PLL output to every register and SRAM clock pin
     - 595

A partition's farthest register is about 325 um from its pin (175 + 150 um in a slice). The slice
builds its own trunk from its pin (``flow/slice/clock_trunk.tcl``): a root buffer at the pin, six
branches with one repeater each, and 32 taps at the centres of their registers, with the stock tree
builder below the taps. Routed, its insertion from the pin is 225.7 ps at most at SS against the
250 ps share. The re-rank's stock tree reaches 249.2 ps.

On the top's layout of record T33 (ECO stage of ``ad4ce2b``, swap stage of ``a01a97d``,
``runs/top_insertion.rst``)
``make check-insertion`` gives 176.4 ps at the earliest sink, 469.4 ps on average and 565.8 ps at
the latest, in slice 0, within 595 ps (estimates; T30 168.1 / 461.3 / 555.2 ps). The table below is from the older layout T15.

On the top's layout T15 ``make check-insertion`` gives these insertion delays from the PLL output at
SS. All are estimates, and all are within 595 ps.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Insertion (ps)
   * - all sinks, mean
     - 412.0
   * - latest sink, in ``u_slice2``
     - 501.8
   * - earliest sink
     - 152.9

The arrival at the partition clock pins was not measured on T15, so the 300 ps share of the top
is not yet shown on its own.


Power
=====

VDD and VSS run as a mesh on M8 (horizontal) and M9 (vertical) over the die, fed by a regular bump
array, and down through M7 straps to each partition's M6 straps. Partitions route signals up to M6
and the top up to M7, so M8 and M9 carry power alone. Their straps are 1.6 um wide; M9 repeats
every 10.8 um for each rail and M8 every 5.4 um. Straps every 43.2 um left the rows above the last
M8 strap (41 um at the north edge) fed by M7 alone, and static IR read 28.1% there (T16). M8 went
from 10.8 to 5.4 um with the SRAMs' M7 straps below (T28), since it carries no signal.

The bumps stand in a checkerboard of 21.6 um columns and 25 um rows that alternate between
``VDD`` and ``VSS``, so each rail has a bump every 43.2 um along a row, offset by half that in the
next row. Each bump is a pad 16 um across, centred between its neighbours, and the IR analysis
feeds the nearest M9 strap of its rail (at most 3.6 um off the pad's centre) at five points along
the pad (``signoff/flurries_top.toml``, generated by ``scripts/power_sources.tcl``). An earlier map
put both rails' pads 3.6 um apart in every row, where they would overlap.

Each crossing SRAM in the top block has M5 straps of its own every 1.08 um, joined to its M4 supply
pins and to the M6 straps above it, as the partitions' SRAMs have, and M7 straps of its own every
2.7 um, joined to the M6 straps below and the M8 straps above. The core's M7 straps (every 10.8 um)
missed the inside of a read-data SRAM, whose 10 mA then ran along M6 to the nearest one: static IR
read 2.78% on VDD and 4.05% on VSS at the SRAMs of the north band on T27. The grid is drawn with the
signal ports set aside (``flow/top/grid.tcl``), because the ports stand where the pin step put them
until the global route stage steps them clear of the straps, and drawn around them the grid left the
column's top VSS rail without a via.

The rows between the crossing SRAMs end 2 um short of each SRAM, and the core's M5 straps repeat
every 5.4 um, so a strip of rows 6 um wide may hold its straps at one end only. Each row end beside
an SRAM without a strap of its own within 1.2 um therefore gets a ``VDD`` and a ``VSS`` strap on M5
just inside it, joined to every rail and to the M6 straps it crosses. The SRAMs' clock buffers stand
at those ends: without the straps they lay 5 um along their rails from a via, and static IR read
1.94% on ``VDD`` and 2.34% on ``VSS`` there (T30); with them, 1.26% and 1.19% (T32 and T33).

The PLL has its own supply. Over the PLL and its ring only the PLL's ``VDDA`` and ``VSSA`` straps
run, fed by two dedicated bumps and joined to no other net. The PLL takes 2.5 mW from ``VDDA`` at
0.7 V.

Static IR drop is limited to 2% per rail, ``VDDA`` included. The drops of the two levels add, so
the limit is split between them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
   * - partition (each)
     - 0.6%
     - 4.2 mV
   * - top, ``VDDA`` included
     - 1.4%
     - 9.8 mV

The IR analysis counts the SRAMs at fixed powers:

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW)
     - Slice
     - Re-rank
     - Top
   * - ``fakeram_256x128``
     - 3.0
     - 2
     - 4
     -
   * - ``fakeram7_64x256``
     - 3.0
     - 4
     -
     -
   * - ``fakeram_256x64``
     - 2.0
     -
     - 1
     -
   * - ``fakeregfile_64x64`` and ``fakeregfile_128x64``
     - 1.5
     - 1
     -
     - 6
   * - ``cluster_pll`` (on ``VDDA``)
     - 2.5
     -
     -
     - 1
   * - total of a level
     -
     - 19.5
     - 14.0
     - 9.0 and 2.5

The SRAMs of the cluster draw 4 x 19.5 + 14.0 + 9.0 = 101 mW in this count.
