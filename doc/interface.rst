======================
Flurries-VSC interface
======================

The cluster is driven over three north-edge interfaces on ``clk_fabric``. You send packets on the
128-bit AXI4-Stream input, the cluster reads codes, factors and INT8 vectors from memory through
its AXI4 read manager, and it returns one result packet per batch on the 64-bit AXI4-Stream output.
Configuration is decoded on the fabric side. Everything else is processed in the core domain,
which runs on the PLL clock.

The arithmetic behind the results is in the Flurries-VSC specification, section Arithmetic.


Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock, 1.0 ns
   * - ``clk_ref``
     - in
     - 1
     -
     - PLL reference, 10 ns, and the core clock in test modes
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - resets the whole cluster, ARESETn of the three interfaces
   * - ``core_rst_n``
     - in
     - 1
     - async
     - resets the core domain only
   * - ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid``
     - in
     - 128, 16, 1, 1
     - ``clk_fabric``
     - stream input
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_fabric``
     - stream input
   * - ``m_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid``
     - out
     - 64, 8, 1, 1
     - ``clk_fabric``
     - stream output
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_fabric``
     - stream output
   * - ``m_axi_arid``, ``araddr``, ``arlen``, ``arsize``, ``arburst``, ``arvalid``
     - out
     - 4, 40, 8, 3, 2, 1
     - ``clk_fabric``
     - read address
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk_fabric``
     - read address
   * - ``m_axi_rid``, ``rdata``, ``rresp``, ``rlast``, ``rvalid``
     - in
     - 4, 256, 2, 1, 1
     - ``clk_fabric``
     - read data
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk_fabric``
     - read data
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - test modes
   * - ``scan_in``
     - in
     - 12
     - ``clk_ref`` (``[10:0]``), ``clk_fabric`` (``[11]``)
     - scan chains
   * - ``scan_out``
     - out
     - 12
     - ``clk_ref`` (``[10:0]``), ``clk_fabric`` (``[11]``)
     - scan chains, 0 in the RTL and driven after scan insertion

Some fields are fixed. ``m_axi_arid`` is always 0, ``m_axi_arsize`` is always 3'd5 (32 bytes),
``m_axi_arburst`` is always 2'b01 (INCR) and ``m_axi_arlen[7]`` is always 0, because no burst is
longer than 128 beats. ``m_axis_tkeep`` is always 8'hFF. The cluster ignores ``s_axis_tkeep``,
``m_axi_rid`` and ``m_axi_rlast``, so every input beat must have ``tkeep`` all ones, and read data
must return in issue order.

The scan chains are assigned as follows: ``[1:0]`` slice 0, ``[3:2]`` slice 1, ``[5:4]`` slice 2,
``[7:6]`` slice 3, ``[9:8]`` re-rank, ``[10]`` top core domain, ``[11]`` top fabric domain.


Port timing
===========

Every north-edge signal is sampled and driven on the rising edge of ``clk_fabric``. The outputs
come from registers. ``s_axis_tready``, ``m_axis_tvalid``, ``m_axi_arvalid`` and ``m_axi_rready``
are also forced low by the reset synchronizers as soon as ``fabric_rst_n`` falls. ``core_rst_n``
is captured by a reset synchronizer on ``clk_fabric`` and then passes a two-flop synchronizer, so
``s_axis_tready`` closes to beats bound for the core at the second rising edge after ``core_rst_n``
falls, for a pulse of any width, and never between edges. A beat taken at or before that edge is
dropped with the packet that the reset cuts.

.. list-table::
   :header-rows: 1

   * - Interface
     - Relation
   * - ``s_axis``
     - ``s_axis_tready`` rises only after the cluster has seen the type of a waiting header, so a
       header is taken at the earliest in the second cycle in which it is offered, and
       ``tready`` is low in the cycle after every ``tlast``. Body beats are taken one a cycle while
       the input crossing has room. Back-to-back single-beat packets are therefore taken at most
       one every two cycles.
   * - ``m_axis``
     - One beat a cycle while ``m_axis_tready`` is high. ``m_axis_tvalid`` can fall between the
       beats of a packet, because the list entries leave the re-rank at one every two core
       cycles.
   * - ``m_axi`` read address
     - ``m_axi_arvalid`` is low for at least one cycle after every address handshake. Address and
       length hold until ``m_axi_arready``. Bursts are 128 beats (codes), 64 beats (factors) or 32
       beats (vectors) and never cross a 4 KB boundary. At most 8 bursts are outstanding, counted
       from the address handshake to the last beat. After a core reset or a clock stop, new
       requests wait until every burst issued before it has returned its last beat.
   * - ``m_axi`` read data
     - Each burst must return exactly ``arlen`` + 1 beats, in issue order, one burst after
       the other. Beats may come with any latency and with idle cycles between them.
       ``m_axi_rready`` is high while the read-data crossing has room for every beat that may
       still be on its way. The core takes one beat a core cycle, so ``rready`` stays high while
       the core clock is faster than ``clk_fabric``. While ``core_ready`` is 0, ``rready`` is high
       only to drain bursts already issued.


A batch
=======

After ``fabric_rst_n`` is released, the PLL is powered down and the core clock is stopped. A
normal session is:

#. CONFIG with ``power_down`` = 0. The PLL locks, the core clock starts and the core domain
   leaves reset. Until then every other packet waits with ``s_axis_tready`` low.
#. Sixteen QUERY packets, one for each query number 0 to 15. Every pass scans all 16 queries.
#. BEGIN.
#. One SEGMENT packet for each list segment of the batch.
#. END. The cluster sends the result packet.

Further batches start again with BEGIN. The queries stay loaded until they are replaced or the core
domain is reset.


Stream input packets
====================

Beats are 128 bits with little-endian bit numbering. Bits ``[3:0]`` of beat 0 give the packet type.
Packets are taken in order. While ``core_ready`` is 0, every packet other than CONFIG waits with
``s_axis_tready`` low before its first beat is taken. Once taken, packets queue in the input
crossing and the core processes them one at a time. Behind the packet that the core is processing,
the input holds 65 beats before ``s_axis_tready`` stays low, the 64 of the crossing and one that
the core side has read ahead.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Beats
     - Beat 0 fields
   * - 1
     - CONFIG
     - 1
     - ``[27:4]`` divider, ``[28]`` bypass, ``[29]`` power_down
   * - 2
     - QUERY
     - 97
     - ``[7:4]`` query number, ``[36:12]`` QN2, ``[54:37]`` QSUM (two's complement), ``[68:55]``
       RSUM, ``[81:69]`` QNORM
   * - 3
     - SEGMENT
     - 1
     - ``[15:4]`` segment number, ``[27:16]`` code count, ``[67:28]`` base address
   * - 4
     - BEGIN
     - 1
     - none
   * - 5
     - END
     - 1
     - none

Unused bits of beat 0 are ignored. A packet of an unknown type is dropped up to its ``tlast``. A
packet shorter than its length ends at its ``tlast`` and the beats received are used. Planes and
INT8 elements that a cut QUERY does not carry keep their values. Beats past a packet's length are
dropped up to ``tlast``.

QUERY beats 1 to 32 hold the bit planes. Beat 1 + (c x 8 + h x 4 + p) holds plane p (0 to 3) of
dimensions c x 256 + h x 128 + i in bit i, for chunk c (0 to 3) and half h (0 or 1). Beats 33 to 96
hold the INT8 vector, and byte k (``tdata[8k+7:8k]``) of beat 33 + j is element 16 j + k. The
planes and constants must be consistent with the INT8 vector, as follows (the reference model
generates them this way):

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - plane p, dimension i
     - bit p of u\ :sub:`i` = (q\ :sub:`i` + 128) >> 4
   * - QN2
     - sum q\ :sub:`i`\ :sup:`2`
   * - QSUM
     - sum q\ :sub:`i`
   * - RSUM
     - sum ((q\ :sub:`i` + 128) & 15)
   * - QNORM
     - ceil(sqrt(QN2))

A SEGMENT's base address must be 4 KB aligned (bits ``[11:0]`` zero). A segment holds 256 codes.
Codes with a compact number at or above the code count are never forwarded, and a count of 256 or
more makes every code valid.


Segment memory layout
=====================

A segment at base address B holds three regions. The code index is idx = {slice[1:0], lane[1:0],
slot[5:0]} (10 bits). Each slice has one lane, so the lane field is always 0, and the compact code
number is n = slice x 64 + slot. A code is valid when n is less than the code count.

.. list-table::
   :header-rows: 1

   * - Region
     - Address
     - Contents
   * - codes
     - B + idx x 128 + c x 32
     - chunk c (256 bits), bit i = sign bit (x >= 0) of dimension c x 256 + i
   * - factors
     - B + 0x20000 + (lane x 64 + slot) x 32
     - 64-bit quarter s (bits ``[64s+63:64s]``) holds the factors of slice s: ``[15:0]`` F,
       ``[31:16]`` A, ``[47:32]`` E, ``[63:48]`` 0
   * - vectors
     - B + 0x40000 + idx x 1024 + b x 32
     - beat b (0 to 31), byte k = element 32 b + k of the INT8 vector

A reload reads 9 bursts. For slice 0 to 3 it reads the slot halves 0 to 31 and 32 to 63 of the
codes at B + slice x 0x8000 + half x 0x1000 (``arlen`` = 127), then the 64 factor beats at
B + 0x20000 (``arlen`` = 63). That is 1,088 beats. The code and vector addresses of lanes 1 to 3
are never read. A vector fetch is one burst of 32 beats (``arlen`` = 31). No burst crosses a 4 KB
boundary.

The idle address cycle after each handshake (see Port timing) costs no read bandwidth, because
every burst is at least 32 beats long.

A beat with ``rresp`` other than OKAY is a read error. On a reload it sets bit ``[20]`` of the
result header, and every list entry that came from the pass of that reload gets the reload-error
bit. On a vector fetch the candidate is not inserted and the re-rank's error count is incremented.


Result packet
=============

The result packet has 259 beats of 64 bits. The last beat has ``tlast``.

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - ``[3:0]`` 4'h9, ``[19:4]`` passes in the batch, ``[20]`` a reload of the batch had a read
       error, other bits 0
   * - 1 to 256
     - list entries, query 0 rank 0 first, 16 entries a query in ascending order
   * - 257
     - ``[31:0]`` re-rank busy cycles, ``[47:32]`` candidates completed, those dropped on a read
       error included, ``[63:48]`` candidates dropped on a read error
   * - 258
     - ``[31:0]`` scan cycles of the batch's last pass, ``[47:32]`` candidates forwarded by the
       slices in that pass, ``[63:48]`` candidates dropped as stale by the top in the batch

.. list-table::
   :header-rows: 1

   * - List entry bits
     - Field
   * - ``[25:0]``
     - exact distance
   * - ``[37:26]``
     - segment number
   * - ``[47:38]``
     - code index idx
   * - ``[48]``
     - valid
   * - ``[49]``
     - the reload of the entry's pass had a read error
   * - ``[63:50]``
     - 0

A list is ordered by (distance, segment, index) ascending and keeps the 16 smallest. Invalid
entries are all zero and follow the valid ones. The list entries leave the re-rank at one beat
every two core cycles, so the list entries of a result packet take at least 514 core cycles (about
482 ns) to leave the re-rank. The busy cycles count the cycles in which the
re-rank consumes a vector beat or holds one that it cannot consume yet, 32 for each candidate.
Scan cycles run from the first to the last code read of the pass.

A packet cut by a core reset or a clock stop ends with one abort beat, 64'hFFFF_FFFF_FFFF_FFFF
with ``tlast``. A packet that has not started when the reset comes is not sent.


Processing order
================

Packets are processed in the order received. Some wait before they are processed, and while one
waits, the packets behind it fill the input crossing and then hold ``s_axis_tready`` low.

.. list-table::
   :header-rows: 1

   * - Packet
     - Waits until
     - Then
   * - CONFIG
     - the previous CONFIG has written the PLL registers
     - runs the start and stop sequence below
   * - QUERY
     - no pass is running and no candidate is anywhere in flight
     - writes the constants, planes and INT8 vector of that query number
   * - BEGIN
     - as QUERY
     - clears all 16 lists, all bounds (to 2\ :sup:`26` - 1), the batch counters and the parity
   * - SEGMENT
     - the previous pass has finished scanning, and no candidate of this segment's parity remains
       in a slice, in the top or ahead of its vector fetch
     - reloads the codes and factors and starts a pass
   * - END
     - every pass, candidate and insert before it has finished
     - sends the result packet. END leaves the batch open. A later SEGMENT adds to the same lists,
       and another END sends them again.

Passes take parity 0, 1, 0, and so on from BEGIN. The parity wait of SEGMENT concerns the segment
two places back, whose candidates may still be queued.


Meeting points
==============

Where two requests can meet on one address or resource, the outcome is as follows. The last
column names the bench run (``+test`` of ``tb/flurries_tb.sv``) in which the case occurs and its
outcome is checked. Every run checks exact result lists and the protocol of all three interfaces.
Where no run reaches a case, the column says "not run" and the outcome follows from the RTL alone.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Case
     - Outcome
     - Bench run
   * - stream input full (64 beats in the crossing and one read ahead)
     - ``s_axis_tready`` stays low for beats bound for the core until an entry is read. No beat
       is lost.
     - ``ties`` (a header waits at the full crossing), ``stalls``
   * - CONFIG header at the port while the stream-input crossing is full
     - taken, because CONFIG is decoded ahead of the crossing
     - not run
   * - stream-input crossing empty
     - the core waits. A beat written into the empty crossing reaches the core at least three
       core cycles later.
     - ``workload``, ``stalls`` (input gaps)
   * - read-address crossing full (4 requests)
     - the core's next request waits in its address register. No request is lost.
     - ``workload``, ``core_reset`` (``arready`` held)
   * - read-data crossing full (128 beats)
     - ``m_axi_rready`` falls early enough for every beat in flight. It happens only while the
       core clock is slower than ``clk_fabric`` (bypass register set).
     - not run
   * - read-data crossing empty
     - the core waits for the next beat of the oldest burst
     - ``stalls`` (latency of 24 and 60 cycles, data gaps)
   * - stream-output crossing full (8 beats)
     - the result beats wait and the re-rank's readout pauses. No beat is lost.
     - ``stalls``, ``core_reset``
   * - stream-output crossing empty within a packet
     - ``m_axis_tvalid`` is low until the next beat
     - ``workload``
   * - read IDs
     - every read has ID 0, so data must return in issue order and bursts cannot interleave.
       ``m_axi_rid`` is not read.
     - every run (read checker on ``arid``, ``arsize``, ``arburst`` and 4 KB)
   * - beat order within a burst
     - beats are counted from ``arlen``, ``m_axi_rlast`` is not read. A burst with a wrong beat
       count shifts every later beat to the wrong destination.
     - every run with correct counts. A wrong count is not run.
   * - reload and vector fetch requests at once
     - the reload burst is issued first. Vector fetches issued before a reload return before it.
     - ``workload``, ``flood``, ``stalls``
   * - a ninth burst while 8 are outstanding
     - waits until the core has taken the last beat of the oldest
     - ``workload``, ``stalls``
   * - candidates of several slices in one cycle
     - taken round robin, one a cycle, starting at slice 0 after reset. The order is free,
       because the lists do not depend on it.
     - ``workload``, ``flood``, ``stalls``
   * - a candidate whose LB is above the top's current k-th distance
     - dropped as stale and counted in beat 258
     - ``workload``
   * - a bound update and a filter compare of the same query
     - every filter uses the new bound from 4 cycles after the re-rank's k-th register changes
     - every run, timed by the bound loop monitor of ``tb/port_checks.sh``
   * - QUERY arrives during a pass
     - waits until the pass and its candidates have finished, then replaces that query
     - ``ties``
   * - QUERY for a query number already loaded
     - replaces it for every later pass of the batch
     - ``core_reset``, ``reset_phases``, ``reconfig``
   * - SEGMENT arrives during a pass
     - waits until the scan has ended and no candidate of its parity is left, then reloads
     - ``flood``, ``stalls`` (the wait is counted by the parity monitor)
   * - CONFIG arrives during a pass
     - stops the clock and resets the core domain, so the batch is lost. A result packet under way
       ends with the abort beat. Packets already in the input crossing are discarded.
     - ``reconfig``
   * - CONFIG while the start sequence closes or opens the gate, or when its lock wait sees lock
     - waits with ``s_axis_tready`` low
     - ``config_lock`` (offered one fabric cycle later each time around the lock)
   * - CONFIG with ``power_down`` = 1 while the core runs
     - stops the clock. Every later packet other than CONFIG waits.
     - not run
   * - CONFIG behind packets already taken into the input crossing
     - overtakes them. Those packets are lost with the core reset that the CONFIG causes.
     - not run
   * - CONFIG behind a packet that waits at the port
     - waits too, because packets are taken in order
     - not run
   * - result packet held by ``m_axis_tready``
     - later packets wait, and the stream input stops once the crossing is full
     - ``stalls``
   * - ``fabric_rst_n`` with packets, bursts or result beats under way
     - every handshake at the ports falls at once and the PLL powers down. Outstanding bursts are
       lost on both sides, since the router is reset by the same signal.
     - ``fabric_reset`` (4 bursts outstanding), ``reset_phases``, ``powerup``
   * - a packet offered in the first cycle after ``fabric_rst_n`` rises
     - held until the port leaves reset. A CONFIG is then taken and every other packet waits for
       ``core_ready``.
     - ``fabric_reset``, ``reset_phases``, ``powerup``
   * - ``core_rst_n`` in the middle of an incoming packet
     - ``s_axis_tready`` changes only at rising edges of ``clk_fabric``. The rest of the packet is
       taken and dropped up to its ``tlast``, and the packets in the input crossing are discarded.
     - ``core_reset`` (after 40 beats of a QUERY), ``reset_phases`` (in mid-cycle at a body beat,
       a ``tlast`` beat and a header)
   * - ``core_rst_n`` with a read request waiting for ``arready``, or bursts in flight
     - the request completes, and every beat of the issued bursts is taken and discarded. New
       requests wait until the last of them has arrived.
     - ``core_reset``, ``reset_phases``, ``reconfig`` (8 bursts at 5,000 cycles of latency)
   * - ``core_rst_n`` during a result packet
     - the packet ends with the abort beat once the beat on the port is taken
     - ``core_reset`` (stalled after 100 beats)
   * - a packet other than CONFIG offered during a core reset or in the first cycle after it
     - waits with ``s_axis_tready`` low until ``core_ready`` is set
     - ``core_reset``, ``reset_phases``, ``powerup``
   * - CONFIG during a core reset
     - taken. The sequence runs, and the core leaves reset once ``core_rst_n`` is high and the
       clock runs.
     - not run
   * - two candidates of one query with equal distances
     - ordered by segment, then by index
     - ``ties``
   * - a candidate whose distance equals the k-th distance
     - forwarded by the filter (the compare is LB <= k-th) and inserted when it sorts ahead of
       entry 15 by segment and index, else dropped at the probe of entry 15
     - ``ties`` (segment 3a2), ``flood`` (margin batch)
   * - a candidate equal to a listed entry in distance, segment and index
     - inserted after the equal entries, which happens only when a segment number is scanned
       twice in a batch
     - not run
   * - read error (``rresp`` not OKAY) on a beat in the middle of a reload burst
     - the burst goes on and the beat is written as received. Every list entry that came from
       that pass gets the reload-error bit, and result beat 0 gets bit ``[20]``.
     - ``errors`` (beat 77 of a code burst)
   * - read error on a beat in the middle or at the end of a vector fetch
     - all 32 beats still go to the re-rank. The candidate is not inserted, does not move the
       bound and is counted in beat 257 ``[63:48]``.
     - ``errors`` (beats 13 and 31)
   * - read error on a factor beat, or an EXOKAY or DECERR response
     - as for a code beat. Every response other than OKAY is an error.
     - not run (the bench answers SLVERR on code and vector beats)

After any core reset or clock stop you must send the 16 QUERY packets again and start a new batch
with BEGIN.


PLL control
===========

The PLL registers are in the fabric domain and are reset by ``fabric_rst_n``. Only a CONFIG packet
writes them, and the divider and bypass change only while ``power_down`` is 1.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Meaning
   * - divider
     - 24
     - 24'h000803
     - ``[5:0]`` reference divider R (1 to 63), ``[15:6]`` feedback multiplier F (1 to 1023),
       ``[23:16]`` reserved, must be 0
   * - bypass
     - 1
     - 0
     - the PLL output follows ``clk_ref``
   * - power_down
     - 1
     - 1
     - the PLL is off, its output is low and ``lock`` is 0

The output frequency is f\ :sub:`ref` x F / R. The default gives 1.0667 GHz from 100 MHz
(R = 3, F = 32), which is the frequency the cluster is timed for. The PLL's bypass pin is
``test_mode`` OR the bypass register. ``lock`` is 0 while ``power_down`` is 1. In the simulation
model it rises 64 reference cycles after ``power_down`` falls, or after 1 cycle in bypass. The
sequence below waits for ``lock`` however long it takes. Until lock the PLL output is unusable, so
the start gate stays closed.

A CONFIG packet runs this sequence:

#. If the PLL is powered up, ``core_ready`` is cleared and the core side is asked to close the
   start gate. The fabric side waits at least 4 cycles and until the synchronized gate state shows it
   closed.
#. ``power_down`` is set to 1, and the divider and bypass registers are written.
#. If the packet's ``power_down`` field is 1, the sequence ends here with the clock stopped.
#. ``power_down`` is cleared, and the fabric side waits for the synchronized ``lock``.
#. The gate is opened. It opens two core clock edges after the request, through a synchronizer on
   the ungated clock.
#. The core reset is released two edges after the gate opens and held for 8 more cycles.
#. The core reports through a synchronizer that it runs. The fabric side clears its halves of the
   crossings and sets ``core_ready``.

The gate synchronizer and the core's report are cleared asynchronously while ``power_down`` is 1
or ``lock`` is 0, and the report also whenever the gate is asked to close. A loss of lock
therefore acts as a clock stop. A CONFIG is taken while the clock is stopped, while the sequence
waits for lock (step 4) and while the core runs, and it starts the sequence again from step 1.
During steps 1, 2 and 5, in the cycle that clears ``power_down`` and from the cycle in which step 4
sees the synchronized ``lock``, a CONFIG waits with ``s_axis_tready`` low.


Resets
======

Both reset pins are asserted asynchronously and released through a synchronizer of their own
domain. ``fabric_rst_n`` is the ARESETn of all three north-edge interfaces, so the router's side of
them is reset at the same time.

.. list-table::
   :header-rows: 1

   * - Event
     - Fabric side
     - Core side
   * - ``fabric_rst_n`` asserted
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axi_arvalid`` and ``m_axi_rready`` go low at once.
       Everything is reset, including the PLL registers, so the PLL powers down.
     - reset, and the clock stops
   * - ``core_rst_n`` asserted alone
     - ``s_axis_tready`` falls for every beat other than a CONFIG at the second rising edge of
       ``clk_fabric`` after ``core_rst_n`` falls, and ``core_ready`` is cleared at the edge after
       that. The fabric-side stages keep running and take the steps below.
     - reset, then held in reset for at least 8 cycles after release
   * - clock stop (CONFIG or loss of lock)
     - ``s_axis_tready`` falls for every beat other than a CONFIG at the edge that clears
       ``core_ready``. Otherwise as for ``core_rst_n``.
     - as for ``core_rst_n``, and the clock starts again only through the sequence above

When the core domain is reset alone, the fabric side does the following:

* A read address already offered stays valid until ``m_axi_arready``, as AXI requires.
* Every burst already issued is drained, and its beats are discarded. ``m_axi_rready`` can be low
  in the cycle after the address handshake of a request that completes while ``core_ready`` is 0.
  New requests wait until the last of these beats has arrived, so the bursts at the port never
  exceed 8.
* An outgoing packet is ended with the abort beat once the beat on the port has been taken. A
  packet not yet started is not sent.
* The rest of an incoming packet is taken and dropped up to its ``tlast``. Packets already in the
  input crossing are discarded with it, and so is every beat taken before ``s_axis_tready``
  closes. A header taken at the closing edge starts a packet that is dropped in the same way.
* CONFIG is still accepted. Every other packet waits with ``s_axis_tready`` low.
* Each crossing is cleared with a handshake. The fabric side clears its half once ``core_ready``
  has been low for 3 cycles. The core side clears its half while it sees ``core_ready`` low and
  uses it again only after that clear, so no stale pointer is read.

``core_ready`` is set again only after the core reports its reset released on a running clock and
the crossings have been cleared. No port accepts a transfer while the logic behind it is in reset.
A transfer offered in the first cycle after a reset ends is held until the cluster is ready for it.


Test modes
==========

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Core clock
   * - func
     - 0
     - 0
     - PLL output
   * - capture
     - 1
     - 0
     - ``clk_ref``
   * - shift
     - 1
     - 1
     - ``clk_ref``

In capture and shift the PLL is bypassed, the start gate is transparent and the core reset follows
the reset pins alone. ``clk_fabric`` is driven at 10 ns by the tester.


Partition ports
===============

The slice and re-rank partitions are hardened blocks inside the top. Their clock pin is
``clk_core`` and their reset ``rst_n`` is synchronous and active low, registered once in the top.
Every partition output is driven from a register.

Each partition registers ``rst_n`` at its port, like its other inputs. The port registers are
reset at every edge at which the partition samples ``rst_n`` low, and every other register one
edge later. A 1-cycle pulse therefore leaves ``status_busy`` high for one more edge.

The top delivers every partition data input with at most 200 ps of transition at each corner. The
partitions' timing views give their setup values at that transition and their hold values at an
ideal edge, and carry 200 ps as each data input's ``max_transition``, so that the top's repair and
sign-off hold the top to it (``flow/common/view_budget.tcl``, ``runs/view_budget.rst``). The
partitions' own sign-off times their inputs from a BUFx4 edge, not at the budget.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk_core``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset
   * - ``fill_valid``
     - in
     - 1
     - one fill write this cycle
   * - ``fill_target``
     - in
     - 3
     - 0 to 2 code SRAMs of lane 0 to 2, 3 factors, 4 query planes, 5 query constants, 6 even
       query plane alone
   * - ``fill_addr``
     - in
     - 8
     - see the fill table
   * - ``fill_data``
     - in
     - 256
     - see the fill table
   * - ``bound_valid``, ``bound_query``, ``bound_score``
     - in
     - 1, 4, 26
     - new k-th distance of a query
   * - ``cand_valid``
     - out
     - 1
     - one candidate word this cycle
   * - ``cand_data``
     - out
     - 40
     - ``[3:0]`` query, ``[5:4]`` lane, ``[11:6]`` slot, ``[12]`` parity, ``[38:13]`` LB, ``[39]`` 0
   * - ``cand_credit``
     - in
     - 1
     - one credit returned
   * - ``cmd_valid``
     - in
     - 1
     - command this cycle
   * - ``cmd_op``
     - in
     - 11
     - ``[1:0]`` op (1 = start pass), ``[2]`` parity, ``[10:3]`` slot limit
   * - ``status_busy``
     - out
     - 1
     - high from the first to the last code read of a pass
   * - ``status_pending``
     - out
     - 2
     - bit p, a code of parity p is in the slice's pipeline or a candidate of parity p is in its
       FIFO or link register
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan, ``scan_out`` tied to 0 until scan insertion

.. list-table::
   :header-rows: 1

   * - ``fill_target``
     - ``fill_addr``
     - ``fill_data``
   * - 0 to 2 (codes)
     - slot x 4 + c
     - ``[127:0]`` dimensions 0 to 127 of the chunk, ``[255:128]`` dimensions 128 to 255
   * - 3 (factors)
     - lane x 64 + slot
     - ``[63:0]`` {16'b0, E, A, F}
   * - 4 (query planes)
     - {half, pair, q[3:0], c[1:0]}
     - ``[127:0]`` plane 2 x pair, ``[255:128]`` plane 2 x pair + 1 of that half-chunk
   * - 6 (even plane alone)
     - {half, pair, q[3:0], c[1:0]}
     - ``[127:0]`` plane 2 x pair of that half-chunk. The slice reads the word and writes it back
       in the next cycle with plane 2 x pair + 1 unchanged.
   * - 5 (query constants)
     - q
     - ``[24:0]`` QN2, ``[42:25]`` QSUM, ``[56:43]`` RSUM, ``[69:57]`` QNORM

A slot is valid when lane x 64 + slot is less than the slot limit. The slice starts with 4 credits
after reset and sends a candidate only while it holds a credit. Within a pass each lane reads one
chunk a cycle, for query 0 to 15, slot 0 to 63, chunk 0 to 3 (code address slot x 4 + c, query
address q x 4 + c). A slice reserves a FIFO entry for every code that it reads and releases the
entry when the filter rejects the code. It stalls its reads only while the FIFO has no entry left
to reserve. The top never writes codes, factors, planes or constants while a slice scans, and it
writes no plane in the cycle after a target 6 write.

With no stall, the filter decides on the code of query q and slot s in lane l with every bound
update that the slice's port samples up to the (4 x (64 q + s) + 15 + l)th edge after the edge that
samples the start command, and with none sampled later. Every stalled cycle before the code is read
delays this by one edge.

Re-rank
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk_core``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset
   * - ``cand_valid``, ``cand_ready``
     - in, out
     - 1, 1
     - candidate handshake
   * - ``cand_data``
     - in
     - 53
     - ``[3:0]`` query, ``[15:4]`` segment, ``[25:16]`` index, ``[51:26]`` LB, ``[52]`` reload error
   * - ``vec_valid``, ``vec_error``
     - in
     - 1, 1
     - one beat of the oldest accepted candidate whose beats are not all in, error when ``rresp``
       was not OKAY
   * - ``vec_data``
     - in
     - 256
     - beat bytes
   * - ``qload_valid``
     - in
     - 1
     - one 16-byte piece of a query's INT8 vector
   * - ``qload_addr``
     - in
     - 10
     - {q[3:0], j[5:0]}, elements 16 j to 16 j + 15
   * - ``qload_data``
     - in
     - 128
     - byte k = element 16 j + k
   * - ``bound_valid``, ``bound_query``, ``bound_score``
     - out
     - 1, 4, 26
     - new k-th distance of a query
   * - ``result_valid``, ``result_last``
     - out
     - 1, 1
     - readout stream
   * - ``result_ready``
     - in
     - 1
     - readout stream
   * - ``result_data``
     - out
     - 64
     - 256 list entries, then the stats beat (beat 257 of the result packet) with ``result_last``
   * - ``cmd_valid``
     - in
     - 1
     - command this cycle
   * - ``cmd_op``
     - in
     - 2
     - 1 = CLEAR, 2 = READOUT
   * - ``status_busy``
     - out
     - 1
     - a candidate, insert, clear or readout is in progress
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan, ``scan_out`` tied to 0 until scan insertion

CLEAR makes every list invalid, zeroes the statistics and then sends a bound update for each
query. The re-rank runs the same sequence after every reset, so ``status_busy`` is high for about
272 cycles after ``rst_n`` is released. READOUT sends one beat every two cycles while
``result_ready`` is high. The top sends exactly 32 vector beats for
each accepted candidate, at most one a cycle, in acceptance order and possibly with idle cycles
between them. The re-rank never refuses a beat, and it sustains one candidate every 32 cycles.
When the k-th distance of a query changes, the re-rank sends it on the bound port, and the top
forwards it to every slice through one register in the top. Every other slice port also passes
through one register, a pair bank for the signals that all slices take and the slice's own hub
for the rest, so the slice sees the top's fill, command and credit one cycle later, and the top
sees the slice's candidates and status one cycle later.
