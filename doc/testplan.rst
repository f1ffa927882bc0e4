=========
Test plan
=========

The testbench ``flurries_tb`` drives ``flurries_top`` at its north-edge ports only. It sends
configuration, query and segment packets on ``s_axis``, answers reads on ``m_axi`` from a
memory model that computes every segment on the fly, and parses the result packets on
``m_axis``. Each batch is checked against the expected lists that the reference model writes
into ``tests/cases``. Protocol checkers on all three interfaces are active in every run, and the
macro models flag any clock pulse shorter than 0.40 ns. A run passes when it ends with
``BENCH PASS``. The input checker also fails when ``s_axis_tready`` changes between rising edges
of ``clk_fabric``, other than at once when ``fabric_rst_n`` falls, and the read checker fails when
more than 8 bursts are outstanding, counted from the address handshake to the last beat. Two
further monitors read the ports of the partitions ``u_slice0`` to
``u_slice3`` and ``u_rerank``. They run in a second bench top around this one (see Checks at the
partition ports).

Reference model
===============

``model/flurries_model.py`` computes the arithmetic of the specification in exact integers. It
derives the sign bits and the factors F, A and E of every code, the bit planes and the constants
QN2, QSUM, RSUM and QNORM of every query, the lower bound LB and the exact distance D. It asserts
LB <= D for every code and query it generates. It keeps the 16-entry lists ordered by distance,
segment and index, and it counts the candidates of each pass in the scan order of the slices.

The factors are chosen as follows (any A keeps the bound valid):

* A = round(16 x mean \|x\|), limited to 2047
* E = ceil(sqrt(T / 4)) with T = sum (16 x\ :sub:`i` - A s\ :sub:`i`)\ :sup:`2`, computed with
  integer square roots
* F = floor((\|x\|\ :sup:`2` + 32 A B) / 2048)

You regenerate the case files and check the model with::

    python3 model/flurries_model.py gen tests/cases
    python3 model/test_model.py

The model takes the lane count of the slices from ``--lanes`` (1 to 3, default 1, which is the
value in ``flurries_pkg``). The committed cases are generated for one lane, so a segment holds
256 codes. For another lane count you generate into a build folder, for example
``python3 model/flurries_model.py --lanes 2 gen build/model/cases``. The generator is
deterministic, so a regenerated ``tests/cases`` must show no difference in git.
``python3 model/flurries_model.py counts`` prints the forwarding counts of every pass.
``test_model.py`` checks the bound on random and extreme vectors (including an arbitrary A),
the list order against a sorted reference in shuffled insert orders, the query packet fields,
that the filtered lists equal an exhaustive top 16, the forwarding counts and copies of the
cases, and the bounds and fetch counts of the margin segment. It repeats the forwarding checks
for two and three lanes.

Test data
=========

Every vector is a function of the seed, a key and an element number, so the testbench
computes code beats and vector beats from the read address without files. The generator is::

    mix32(v)         = v ^= v >> 16; v *= 0x7feb352d; v ^= v >> 15; v *= 0x846ca68b; v ^ (v >> 16)
    rnd(seed, a, b, c) = mix32(seed ^ mix32(a ^ mix32(b ^ mix32(c))))
    SEED             = 0x2f1a7e55

All arithmetic is modulo 2\ :sup:`32`. As a check, ``mix32(1)`` is ``0x688990c0`` and
``rnd(SEED, 0x100, 5, 7)`` is ``0xed05b758``.

The queries share a centroid, so the distances of the code classes below differ by millions
while the error term of the bound stays near one million. With cb\ :sub:`i` =
``rnd(SEED, 4096, 0, i) & 1`` and h = ``rnd(SEED, 4096, 1 + j, i)``, element i of query j is
-m when cb\ :sub:`i` XOR ``((h & 7) == 0)`` is 1 and +m otherwise, with m = 64 + 16 (j mod 3).
When ``t = (h >> 3) & 63`` is 1 to 4, ``(h >> 9) & 15`` is added. When t is 0 and
``(h >> 13) & 7`` is 0, the element is 127 if bit 9 of h is set and -128 otherwise.

A code of segment number ``seg`` and index ``idx`` uses h = ``rnd(SEED, key, idx, i)`` and
p = ``rnd(SEED, key, idx, 1024)``, where key is ``seg``, or ``0x300`` for every segment of kind 3
so that those segments hold the same vector at the same index. Its class gives element i:

============  ==============================================================================
Class         Element i
============  ==============================================================================
far           ``h & 255`` as a signed byte
hub           -64 when cb\ :sub:`i` is 1, else 64, plus ``h % 3 - 1``
generic       -s when cb\ :sub:`i` XOR ``((h & 3) == 0)`` is 1, else s, plus ``(h >> 3) % 3 - 1``, with s = 40 + ``(p & 31)``
near(j)       query j plus ``h % (2w + 1) - w`` with w = 1 + ``(p & 3)``, saturated to -128..127
exact(j)      query j
margin(j)     ``h & 127`` as magnitude, negative as ``-1 - (h & 127)``. The sign is that of query j
              where query j leaves the centroid (its sign differs from cb\ :sub:`i`), else bit 7 of h
============  ==============================================================================

The kind of a segment is ``seg >> 8``. It sets the class of each code by its slot and lane:

====  ======  ======================================================================
Kind  Name    Classes
====  ======  ======================================================================
0     far     far
1     dense   slots 0 to 3 hub, slots 4 to 31 generic, slots 32 to 63 near(slot mod 16)
2     sparse  slots 0 to 7 near((8 x (slice + lane) + slot) mod 16), higher even slots
              generic, odd slots far
3     copy    exact(3) at index 63 and at slots 40 to 43 of lane 0, slots 32 to 39
              near(slot mod 16), others generic
4     flood   near(slot mod 16)
5     margin  margin(slot mod 16), with crafted factors (see below)
====  ======  ======================================================================

A near code always has LB = 0 for its own query and is forwarded, and for every other query its
bound is above the list. With one lane a dense segment holds 16 hubs, which are scanned first
and fill every list, and 8 near codes of each query. The first pass of a batch therefore
forwards the 16 hubs and the 8 near codes of each query once the bound has settled, and the
generic codes between them are filtered. A copy segment holds 17 exact copies of query 3 for
any lane count. Every code outside the code count still has data in
memory, and in the copy kind some of them are exact copies of query 3. A design that forwards
an invalid slot therefore produces a wrong list.

Files
-----

Every file in ``tests/cases`` starts with a comment line that names the generator command.

=====================  =======  ===================================================================
File                   Lines    Line contents
=====================  =======  ===================================================================
``queries.hex``        1,552    one 128-bit beat of the QUERY packets, 97 beats for each query in
                                order, ``tlast`` on the last beat of each
``factors_SEG.hex``    64       the 256-bit factor beat at B + 0x20000 + 32 k, with k = 64 x lane +
                                slot and slice s in bits [64s+63:64s] (64 x ``LANES`` lines)
``CASE_lists.hex``     256      one 64-bit list entry, query 0 rank 0 first, equal to result beats
                                1 to 256
``CASE_fetches.hex``   256 per  the number of vector fetches of each code in a pass, in compact
                       pass     order (slice, lane, slot), or ``ff`` for a pass whose forwarding
                                depends on how fast the bound falls
=====================  =======  ===================================================================

Cases
-----

The base address of a segment is 0x80_0000_0000 + seg x 0x20_0000. Each case sends CONFIG
(divider 0x000803), the 16 queries, BEGIN, its segments in the order below and END. A full
segment has a code count of 256. A reload reads 8 code bursts of 128 beats and one factor burst
of 64 beats, 1,088 beats in all.

The table gives the candidates that the slices forward in each pass, as counted by the model
with the bound moved by each insert at once. The count of every pass after the first is fixed
once the earlier inserts of a query are done before the scan reaches it, because the model
forwards the same codes with the bound held at its value at the start of the pass, and every
code that the bound then filters has a lower bound at least 0.52 million above it. With heavy
read stalls you can only expect the count to lie between this figure and 16 times the code
count. The first pass of a batch starts with every bound at its maximum, so the hardware
forwards more than the table shows (at most 4,096), and the stale ones are dropped in the top.

=========  ======================================  ===========================  ==============
Case       Segments (number, kind, code count)     Forwarded in each pass       Result beat 0
=========  ======================================  ===========================  ==============
workload   100 dense 256, 201 sparse 256,          384, 32, 32                  3 passes
           202 sparse 256
ties       1a0 dense 256, 3a1 copy 256,            384, 49, 17, 49              4 passes
           3a0 copy 100, 3a2 copy 256
flood      1b0 dense 256, 4b0 flood 256,           384, 256, 32, 32             4 passes
           2b1 sparse 256, 2b2 sparse 256
short      2c0 sparse 12                           192                          1 pass
error      1d0 dense 256, 2d1 sparse 256           384, 32                      2 passes, error
margin     100 dense 256, 201 sparse 256,          384, 32, 112                 3 passes
           5e0 margin 256
cut        2c0 sparse 16, 201 sparse 256           256, 584                     2 passes
=========  ======================================  ===========================  ==============

The last figure of each row is the count in result beat 258 bits [47:32]. In the workload, ties,
flood, margin and error batches the bench also counts the vector fetches of every code in every
pass after the first and compares them with ``CASE_fetches.hex``. Before the margin pass it checks
that the last vector beat of the earlier passes arrived at least 64 fabric cycles before the
margin segment's reload ended, so that every bound has settled. The workload lists
end with 12 near codes and 4 hubs for every query, and every candidate of its second and third
passes stays in the lists.

In the ties case, query 3 ends with 16 entries of distance 0. The five copies in segment 3a0
below its count of 100 come first (indices 40 to 43 and 63), then eleven copies from segment
3a1 (indices 40 to 43, 63, 296 to 299, 552 and 553). Segment 3a1 holds 17 copies. Index 63 is
scanned last, after the other 16 have set the bound of query 3 to 0, so it is kept only with
the less-or-equal compare. The copies of segment 3a0 in slices 1 to 3 (indices 296 to 299,
552 to 555 and 808 to 811) and its near codes from index 292 on lie past its count. Queries 0 to 7 hold 15 pairs of equal distances
from the two copy segments, ordered by segment. The count of 100 leaves slice 1 with a slot
limit of 36 and slices 2 and 3 with none. Segment 3a2 holds the same vectors as 3a1 and is
scanned last. Its 17 copies of query 3 meet a list of 16 entries of distance 0 whose keys are all
below their own, so the re-rank must drop each of them at its first probe of rank 15. Its near
codes of queries 0 to 7 enter those lists behind their twins from 3a1.

In the flood case, every code of segment 4b0 is forwarded for its own query with a lower bound
of 0, so 256 candidates meet two further segments while they drain. In the short case only
slice 0 holds codes, and each list has 12 valid entries followed by four zero entries.

In the error case, one beat of the reload of segment 1d0 is answered with SLVERR and correct
data, so every entry of 1d0 carries the reload error bit and result beat 0 has bit 20 set. Beat 13
of the vector fetch of segment 2d1 index 0 (for query 0, address 0x80_5a24_0000) and beat 31, the
last, of the fetch of index 1 (for query 1) are answered with SLVERR. Neither candidate is
inserted, and the stats beat counts two dropped candidates.

In the cut case, the second pass starts from the distances of the 16 codes of 2c0, which lie far
above the final bounds, so its count depends on how fast the bound falls. The model gives the
fewest (584), and the bench accepts up to 4,096. Its lists are those of whole QUERY packets, which
the ``cut_query`` run must reproduce from packets cut short. Its first pass fetches every code of
2c0 once for each query, whatever the timing, because no list is full before the last of them.

In the margin case, the factors of segment 5e0 are chosen by the model after the first two passes,
from the k-th distance of each query at that point. Each code aims at query ``slot mod 16``. For
that query its lower bound equals the k-th distance (lane 0, slots 0 to 27, 112 codes) or lies one
above it (all other codes), and for every other query it lies above the k-th distance. Every
margin code is farther from every query than the k-th distance, so none enters a list, and the
lists equal those after segment 201. A lower bound that moves by one in either direction changes
the set of fetched codes. The model places lb16 as close to that change as its terms allow
(they are all even), mostly 2 to 4 below the next step for a code at the bound and exactly on the
step for a code above it.

Runs
====

The runs are named by their ``+test`` plusarg, as in ``design.json``. Every run below ends with
``BENCH PASS`` on the RTL with the slice hubs and the pair banks, in the bench check of
``signoff run signoff/flurries_top.toml --only lock,design,bench``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 62 14

   * - Run
     - Case
     - Checks
     - Findings
   * - workload
     - workload
     - Power-up, CONFIG, lock, 16 queries and a batch of three full segments. Exact lists and
       the four figures.
     - O2, O3
   * - ties
     - ties
     - Equal distances across segments, 17 copies of one query, and a short last segment with
       attractive codes past its count. Then a batch of one code, whose lists the bench computes,
       and a batch of BEGIN and END alone, whose result must report 0 passes, empty lists and 0
       in beats 257 and 258.
     - O1, O4
   * - flood
     - flood, margin
     - Four full segments in one batch (1b0, 4b0, 2b1, 2b2), whose passes forward 384, 256, 32
       and 32 candidates in the model. The 256 candidates of 4b0 are still queued while 2b1 and
       2b2 are loaded, and 2b2 has the parity of 4b0, so it must wait for them. Exact lists and
       32 candidates in the last pass. Then the margin batch, whose last pass must fetch exactly
       the 112 codes at the bound.
     - O2, C3
   * - stalls
     - ties, flood
     - The ties batch with random input gaps, ``m_axis_tready`` low in most cycles, a read
       latency of 24 cycles, read data gaps and ``arready`` stalls, then the flood batch on the
       loaded queries with a read latency of 60 cycles. Exact lists, with the forwarding count
       of the last pass checked as a range. With the port checks, segment 2b2 must be seen to
       wait for the candidates of 4b0, or the run fails.
     - O2, C3
   * - errors
     - error
     - A read error on a reload, and on two vector fetches, the second on the last beat.
     - O5, C4
   * - core_reset
     - short
     - ``core_rst_n`` pulsed with a read request held on ``arready``, with a result packet stalled
       after 100 beats (exactly one aborted packet), after 40 beats of a QUERY packet, and for
       5 ns with the eight code bursts of a reload outstanding at a read latency of 5,000 cycles.
       The new requests must wait for the old bursts.
     - L3
   * - fabric_reset
     - short
     - ``fabric_rst_n`` with four bursts outstanding, then a new start and a batch. Exactly one
       result packet.
     - L5
   * - reset_phases
     - short
     - Four resets during reloads, of the core domain (1.0 ns) at reload beats 150 and 600 and of
       the fabric domain (1.2 ns) at beats 350 and 950, each at a different phase after a fabric
       edge. Then three core resets 0.2 to 0.8 ns after an edge at which a QUERY body beat, its
       tlast beat or a header is offered with ``tready`` high. ``tready`` must hold until the next
       edge, and the cut packet must be taken up to its ``tlast`` within 200 ns, a header taken at
       that edge included. Last, a short batch on the rotated queries, then, with the cluster idle
       and ``core_ready`` high, a ``core_rst_n`` pulse from 0.231 to 0.806 of a fabric period after
       an edge, so that no edge samples the pin low. The 16 QUERY packets with the right vectors are
       offered from the cycle after the next edge, then the short batch, whose lists must be exact.
     - L4
   * - reconfig
     - short
     - A short batch without END, then a CONFIG with the default divider after 20 vector fetches,
       in the middle of the scan. The run checks that both CONFIG packets are taken, then sends
       the queries and the short batch again, whose lists must be exact. Then a CONFIG with the
       eight code bursts of a reload outstanding at a read latency of 5,000 cycles, and the short
       batch again.
     - L2, C2
   * - powerup
     - short
     - A QUERY offered before CONFIG. For 500 cycles no beat may be taken and no read request or
       output beat may appear. A fabric reset and a normal start follow.
     - L1
   * - config_lock
     - short
     - While the core runs, CONFIG A (bypass, then divider 0x000103) and CONFIG B (divider
       0x000542) with two QUERY packets behind it. B is offered one cycle later in each trial
       across the cycles in which A's lock can arrive, counted from a first trial in which B
       waits behind A (19 and 23 trials). No QUERY may be taken within 64 reference cycles of B,
       and the two packets must pass the port in at most 776 cycles, which holds only at B's
       clock. The queries and the short batch follow.
     -
   * - cut_query
     - cut, margin
     - The 16 queries spoiled, each with the constants of the next query, the plane beats that
       its cut copies carry inverted and the INT8 beats that they carry taken from the next
       query. Then queries 0, 5, 10 and 15 again, cut after 1, 16, 31 and 63 INT8 beats, and each
       query q again, cut after 2q + 1 plane beats, which ends on a lone even plane. Only these
       cut copies restore the queries, and the lone even plane keeps the right odd plane only
       through the slice's read-modify-write. The lists of the cut batch must be those of the
       whole packets, and then the margin batch must fetch exactly its 112 codes.
     -

Every reset run accesses the port in the first cycle after the reset ends, then sends the
queries again and runs the short batch, whose lists must be exact. A batch cut by a reset or a
CONFIG packet is lost, so its result packet is either absent or ends with the abort beat. Before a
reset the core, reset and reconfig runs load every query slot with the next query's vector, so a
QUERY packet lost across the reset leaves a wrong vector behind and the lists fail.

Checks at the partition ports
=============================

Two monitors sample the ports of the partitions in the middle of every core cycle. The bench top
``flurries_tb_ports`` (``tb/flurries_tb_ports.sv``) holds ``flurries_tb`` and both monitors, and
``tb/port_checks.sh`` builds it with Verilator from the lists in ``design.json`` and the models in
``models/`` and runs every ``+test`` run of the bench. A run passes when the bench prints
``BENCH PASS``, the monitors print ``PORT CHECKS PASS`` and no line says ``BENCH FAIL``. Each
monitor prints its counts at the end of the run. You run them with::

    tb/port_checks.sh build/port_checks

The monitors are kept out of the bench that the sign-off runs, because they name signals inside
``flurries_top``. The sign-off's design check fails every such reference (item ``bench/inside``),
and its mutants check builds the bench on a flattened netlist in which ``dut.u_slice0`` does not
exist, so it cannot build a bench that contains them.

The bound loop monitor (``tb/flurries_tb_bound_check.sv``) follows from the bound loop of the
specification. Its four stages are the re-rank's output port register, the top's register for
the slice, the slice's input port register and the bound table. The re-rank's bound port is the
output of the first and a slice's bound port the output of the second, so an update on the
re-rank's port must be on the bound port of every slice exactly one cycle later, with the same
query and score on all four. Any other update at a slice port fails, and so does a run in which
no update was checked. Cycles in or next to a reset of a partition are left out.

The parity monitor (``tb/flurries_tb_parity_check.sv``) checks the wait of a SEGMENT for its
parity. It names the passes of a batch by the START commands at the slice ports, and it follows
every candidate word from its slice's link to the re-rank's candidate port. It fails when

* the reload of a segment (its first code or factor write at a slice port) begins, or its START
  reaches the slices, while a slice still reports ``status_pending`` for that parity,
* the re-rank takes a candidate of a pass after the reload of the next segment of the same
  parity has begun,
* a candidate reaches the re-rank named by another segment than the one of its pass, or matches
  no word that a slice sent,
* a START reaches the slices in different cycles, with the wrong parity, without a reload, or
  before every slice has ended the scan of the previous pass.

The wait is counted as exercised when a segment's packet has arrived, the previous pass has
ended its scan in every slice, and work of the earlier pass of its parity is still seen after
that, either as ``status_pending`` or as a candidate that the re-rank takes later. The stalls run
fails when its flood batch does not exercise it. The counts below come from
``tb/port_checks.sh``, in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Run
     - Bound updates checked
     - Waits exercised
     - The wait
   * - workload
     - 239
     - 0
     -
   * - ties
     - 483
     - 0
     -
   * - flood
     - 627
     - 1
     - 4b0 is last seen 288 cycles after the scan of 2b1 ends, as 9 candidates in the top that
       the re-rank takes in that time. The reload of 2b2 begins 425 cycles after that end.
   * - stalls
     - 680
     - 1
     - 4b0 is last seen 4,605 cycles after the scan of 2b1 ends. All four slices are pending at
       that end, and the re-rank takes 69 more of its candidates. The reload of 2b2 begins 4,876
       cycles after that end.
   * - errors
     - 206
     - 0
     -
   * - core_reset
     - 192
     - 0
     -
   * - fabric_reset
     - 64
     - 0
     -
   * - reset_phases
     - 352
     - 0
     -
   * - reconfig
     - 112
     - 0
     -
   * - powerup
     - 32
     - 0
     -
   * - config_lock
     - 736
     - 0
     -
   * - cut_query
     - 637
     - 0
     -

Both monitors were run with ``tb/port_checks.sh`` on broken copies of the RTL. With the SEGMENT
wait blind to the parity (the core's segment clear held at 1 once the pass is idle), the stalls
run fails because the reload and the START of 2b2 come while all four slices still hold work of
4b0, and 23 candidates of 4b0 then reach the re-rank named 2b2. The flood run fails because six
candidates of 4b0 reach the re-rank named 2b2 after its reload has begun. Both runs also fail
their lists there (74 and 12 entries), so the bench alone shows that the wait was missed, but not
where. With one more register on the bound of slices 1 and 3, every run fails the bound loop
monitor at the first bound update after reset, while the bench alone passes every run but
``config_lock`` and ``cut_query``, which were not tried on that copy.

Figures
=======

The workload run prints these figures:

===================  ===========================================================  ===========  ========
Figure               Source                                                       Goal         Measured
===================  ===========================================================  ===========  ========
``scan_cycles``      result beat 258 bits [31:0], the last pass (segment 202)     <= 4096      4096
``scan_candidates``  result beat 258 bits [47:32], exactly 32 for this case       <= 120       32
``reload_cycles``    fabric cycles from the first to the last read beat of one    <= 2200      1088
                     reload, with a beat every cycle
``rerank_cycles``    busy cycles over completed candidates from beat 257,          <= 32        32
                     rounded up
===================  ===========================================================  ===========  ========

In the workload run the re-rank completes 560 candidates in 17,920 busy cycles, and the top drops
2,280 candidates of the first pass as stale.

Own checks
==========

These scripts cover what the bench and the sign-off command do not. Each fails when it cannot run.

.. list-table::
   :header-rows: 1
   :widths: 22 20 42 16

   * - Check
     - Command
     - What it checks
     - Result
   * - four-state reset simulation
     - ``make xsim-reset``
     - The top, elaborated by Yosys, in Icarus from both resets through CONFIG, an empty batch, a core
       reset alone and a second batch. Every port is checked for X or Z between clock edges.
     - pass, 2,797 cycles, 0 unknown values
   * - capture simulation
     - ``make xsim-capture``
     - Capture mode with the PLL powered down and unlocked. Every partition clock pin must see the
       ``clk_ref`` edges, every partition must leave its unknown start, and a ``core_rst_n``
       pulse must reach ``u_slice0``.
     - pass
   * - broken copies of both
     - ``make xsim-selftest``
     - The reset simulation on a copy whose core decoder state has no reset, and the capture
       simulation on a copy whose start gate takes ``scan_en`` as its test enable. Both must fail
       on their own verdict.
     - pass (both fail)
   * - port checks
     - ``tb/port_checks.sh``
     - The twelve bench runs with the bound loop and parity monitors at the partition ports (see
       Checks at the partition ports).
     - pass, and fails on a copy without the parity wait and on one with a late bound
   * - partition floorplan
     - ``make check-floorplan LEVEL=slice`` (or ``rerank``)
     - Settings, macro orientation, spacing and keep-outs, utilization, pin sides, supplies and
       scan flops of a placed partition (``scripts/check_floorplan.tcl``).
     - pass on both placed partitions
   * - constraints
     - ``make check-constraints LEVEL=slice`` (or ``rerank``)
     - Every name in the constraints matches an object, and no endpoint is unconstrained
       (``scripts/check_constraints.tcl``).
     - pass (10,616 and 6,901 endpoints)
   * - top floorplan
     - ``make top-check``
     - Outline and aspect, slice and SRAM orientations, the PLL place and its ring, the ``VDDA``
       and ``VSSA`` supplies, the north pin order and utilization of the placed top
       (``scripts/check_top_floorplan.tcl``).
     - fails on utilization on the placed top (61.9% with the hub stage), and on broken
       databases as it must

Limits
======

The model has no notion of time. The number of candidates in the first pass of a batch depends
on how quickly the bound reaches the filters, so only its range is known (384 with an immediate
bound, 4,096 without filtering). The count of completed candidates in the stats beat is
therefore exact only for the short case (192). The committed test data is generated for
``LANES`` = 1, and the bench runs only at that lane count. The figures above are unchanged with the slice hubs, which
add one cycle each way between the core controller and every slice (every run passes with them).

The bench runs without delays, so a core reset close to an edge cannot make the router and the
cluster disagree on a beat. The input checker shows the rule broken instead, as a change of
``s_axis_tready`` between edges. The ``config_lock`` run tells the core clock only from the pace of
its probe, which separates B's 1.05 GHz from 133 MHz and bypass but not two settings near 1 GHz.

The bench checks the scan cycles and the forwarded count of a pass only against a range where
they depend on timing, because the model has no notion of time. A fault that changes only when a
slice stalls its reads, such as the slice's room check moved to a code's second chunk, therefore
passes every run. This and the other slice survivors listed under Mutants cannot be caught by a
fair test at the ports.

The port monitors run outside the sign-off, so they count neither for its bench nor for its
mutants, and they are not run on the netlists. The parity monitor sees a candidate in the top only
when the re-rank takes it, so a candidate dropped there as stale does not count towards a wait,
and a candidate that has been taken but whose vector fetch has not yet been issued is not
watched.

Mutants
=======

The mutants check draws its faults in each level's RTL and runs them on this bench. The table
gives the caught mutants of each draw before and after the ``cut_query`` run took the spoiled
queries and the margin batch. The figures before come from the function checks of
``scripts/ci.sh``, those after from ``signoff run CONFIG --only bench,coverage,mutants``. The
twelve runs take 12.2 s of simulation in the slice's bench check (13.5 s for the top and 13.7 s
for the re-rank), against 12.6 s before.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - slice
     - 24 of 30
     - 26 of 30
     - 18 of 20
     - 18 of 20
   * - re-rank
     - 26 of 30
     - 26 of 30
     - 17 of 20
     - 17 of 20
   * - top
     - 29 of 30
     - 29 of 30
     - 17 of 20
     - 17 of 20

The slice needs 26 of 30, so it passes with no mutant to spare. The slice's popcount, constant
table, estimator and filter faults are caught by the margin batch of the flood run, because any
change of a lower bound at the k-th distance changes the fetched codes. The margin batch of the
``cut_query`` run does the same for the planes that the slice merges for a lone even plane (fill
target 6). In the slice's mutants run, the pass fetches 132 codes instead of 112 with the merge's
read disabled in one plane SRAM, and 115 with one bit of the merged even plane inverted. Before the
queries were spoiled, the cut copies carried the content already loaded, and neither fault changed
a list. The
re-rank's probe of rank 15 for an equal distance is caught by segment 3a2 of the ties case, and
its capture of the error flag by the last-beat error of the errors run. The remaining partition
survivors are not reachable from the ports, by reasoning on the mutated lines:

* slice, factor table read clock inverted: the address and enable are held for the whole cycle and
  no write happens during a scan, so the same word is read half a cycle earlier and held.
* slice, constant capture always on: with one lane the estimator takes the constants in the cycle
  right after the capture of a code's last chunk, when both forms hold that query's constants.
* slice, room check moved from a code's first chunk to its second: a code may then take a 33rd
  reservation, but its second chunk waits until two entries are free, so the FIFO cannot overflow.
  The count pipeline keeps the partial sum across the pause, and only the cycles of the code's
  reads change.
* slice, bit 1 of the read chunk inverted while the sequencer does not issue: every use of the read
  chunk (SRAM address and enables, factor read, FIFO reservation, count pipeline) is qualified by
  the read valid, which is low in those cycles.
* slice, hold registers of the estimator loaded in every cycle but the last chunk's (control
  draw): they then hold the third chunk, which carries the same query, slot and parity, because
  the reads of a code pause only before its first chunk.
* slice, factor table written by every fill whose address has bits ``[7:6]`` zero (control draw):
  a reload writes all 64 factor beats after its code bursts, and its pass starts before any later
  packet is processed, so every pass reads the factors of its own reload.
* re-rank, bound message on every set ``counter[8]``: it repeats the last update, which equals
  the bound that the slices and the top already hold.
* re-rank, statistics cleared again at the ninth CLEAR cycle: no vector beat or job arrives during
  CLEAR, so the counters are still zero then.
* re-rank, ``tag_valid`` never set: it feeds only ``status_busy``, and the finished candidate
  reaches the lists as a job before a READOUT can, and jobs are taken ahead of commands.
* re-rank, every command latched as pending: the core sends only CLEAR and READOUT.

The ``ties`` run now also fills the input crossing with 64 beats of an unknown packet type before
it resends query 5, and follows with a second batch whose lists fill with distances between 2^23
and 2^24 (expected lists computed by the bench); this caught the top's survivors on the bound's bit
23 and the crossing's room check. Three top survivors are not reachable from the ports, by
reasoning only: the slice's parity hold at one lane, an early clear of the re-rank's job flag, and
extra fetches of the input crossing while the core is in reset. With the margin batch, the top's
only survivor in the draw over all modules is slice 3's pending flag in one parity.
