==========================
Flurries-VSC design review
==========================

Each row is a fault found in the plan by working a concrete case through it, with the fix that the
plan and the RTL now carry. A serious fault gives wrong results, a deadlock or a missed target. A
minor one loses a corner case or a budget item. Bench runs are named by their ``+test`` plusarg
as in the test plan. All ten passed on the RTL before the slice hubs (row B5) were added. A check
marked planned has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - In a batch of two segments, code 7 of each reached a list as index 7, and a late candidate of
       the first segment needed its base address after the second segment had replaced it.
     - serious
     - The candidate word carries the pass parity, and the top keeps both live segment numbers and
       bases. List entries hold distance, segment and index, ties are ordered by segment then index,
       and slots past the code count are never forwarded.
     - ``+test=ties``
   * - O2
     - A pass lasts 3,840 ns and a candidate needs 32 ns of read data, so a pass that forwards more
       than 120 candidates stalls the slices.
     - serious
     - The scan rate is stated for a pass of at most 120 candidates, and the candidate FIFOs are
       sized so that such a pass never stalls. The workload prints the number forwarded beside the
       scan cycles.
     - ``+test=workload`` (scan_cycles and scan_candidates), ``+test=flood``, ``+test=stalls``
   * - O3
     - With one lane a slice holds 64 codes, so a segment holds 256 codes instead of 512.
     - serious
     - A segment holds 256 x ``LANES`` codes and a pass stays 4,096 cycles. The index field (lane
       2 bits, slot 6) covers 3 lanes. ``LANES`` is 1, chosen from the first synthesis, so a
       reload reads 1,088 beats.
     - reference model at 1, 2 and 3 lanes, ``+test=workload`` with full segments (4,096 scan
       cycles, 1,088 reload cycles)
   * - O4
     - Seventeen copies of a query all have distance 0. With a strict compare, once 16 are listed,
       a copy with a smaller index scanned later is never forwarded.
     - minor
     - The filter forwards when LB is less than or equal to the k-th distance.
     - ``+test=ties`` (17 copies of query 3)
   * - O5
     - The 128-bit stream crossing had no room for ``tlast`` and the 256-bit read crossing none for
       ``rresp``, so an error beat would be written into a code SRAM.
     - minor
     - Flop columns run beside both crossings on the same pointers, and the result packet carries
       an error status.
     - ``+test=errors``
   * - L1
     - The core reset cannot end before the PLL runs, but ``s_axis_tready`` stayed low while the
       core was in reset, so the CONFIG that starts the PLL was never taken. Core pointers that were
       never reset reached ``m_axi_arvalid``.
     - serious
     - CONFIG is decoded on the fabric side and always accepted. A ``core_ready`` flag keeps every
       crossing empty and every other packet waiting until the core reports its reset released on a
       running clock.
     - four-state reset simulation (``make xsim-reset``), ``+test=powerup``
   * - L2
     - With the gate enable synchronized on the PLL clock, ``power_down`` in mid-scan stopped the
       clock with the gate open, and the stale enable passed two edges of the unlocked PLL at
       restart.
     - serious
     - The fabric side closes the gate through a handshake before it asserts ``power_down``, and
       the enable synchronizer is cleared asynchronously while ``power_down`` is 1 or ``lock`` is 0.
     - ``+test=reconfig``, with the SRAM models flagging any clock phase under 0.40 ns
   * - L3
     - A core reset cleared the crossings, which dropped ``m_axi_arvalid`` before its handshake,
       dropped ``m_axis_tvalid`` in mid-packet without ``tlast`` and read the middle of an incoming
       packet as a header.
     - serious
     - The fabric-side stages are reset only by ``fabric_rst_n``. They complete an offered
       handshake, drain issued bursts, end an outgoing packet with the abort beat and drop the rest
       of an incoming packet.
     - ``+test=core_reset``, with protocol checkers on every port
   * - L4
     - After a 1 ns core reset the core popped stale beats against an old write pointer and then saw
       the pointer jump by more than one step.
     - serious
     - Every crossing is cleared with a reset handshake between its two sides.
     - ``+test=reset_phases``
   * - L5
     - Beats of bursts issued before a fabric reset arrived after it and were written as the next
       reload's codes.
     - serious
     - ``fabric_rst_n`` is the ARESETn of the three north-edge interfaces, so the router's side
       resets with it. The testbench memory drops outstanding bursts on it.
     - ``+test=fabric_reset``
   * - B1
     - The partition widths added to 478 um, the re-rank was at 57% in its footprint, the centre
       column needed 333 um of a 314 um die, and the SRAM columns had no halos.
     - serious
     - Every footprint is derived from its level's synthesized cell area, with halos, and the die
       from their sum.
     - Flurries-VSC specification, section Floorplan, and ``make check-floorplan``, which passes
       on the placed slice and re-rank
   * - B2
     - Two 12 um channels were 7,500 um\ :sup:`2` of nearly empty top area, which left the top at
       27 to 32% against its 54%.
     - serious
     - The partitions abut the centre column with no channel.
     - ``make top-check`` on the placed top (planned). The trial placement of the top reached
       56.1%.
   * - B3
     - M7 runs north-south and M8 carries only power, so a net crossing the re-rank had no layer to
       turn west into the ports of slice 1 in the middle of the die.
     - serious
     - Slices 1 and 3 are flipped so that their ports face the PLL region, and their nets cross the
       re-rank on M7 and turn there.
     - the top's global route, with the overflow over the re-rank and in the PLL region
       reported by region. The trial routes on stand-in abstracts still overflow.
   * - B4
     - About 1,900 SRAM input pins a slice need one or two hold buffers each at the fast corner,
       which the cell budget left out.
     - minor
     - ``LANES`` is set on synthesized logic cells, and the placed count with hold buffers is
       recorded beside it.
     - cell-count record in the run table, with the synthesized counts. The placed count with
       hold buffers is planned.
   * - B5
     - In the top's placement the paths to slices 1 and 3 crossed the re-rank column in one cycle
       and failed setup by 341.5 ps.
     - serious
     - One register stage (a hub) for every slice, with the stages of slices 1 and 3 placed in the
       PLL region. The bound loop stays at 4 cycles, because the hub replaces the top's bound
       register on the way to the slices.
     - the top's placed timing (planned), and the ten bench runs with the hubs in place
   * - B6
     - The four hubs held four copies of every signal that all slices take (1,416 flops in all), and
       476 split buffers fed the two south copies. With the buffers and hubs in rows above the
       re-rank, T8's placement packed that band to 98% of a 10 um bin and its route did not settle.
     - serious
     - One pair bank registers the shared signals for slices 0 and 2 and one for slices 1 and 3.
       The hubs keep only per-slice signals (942 flops in all). Each slice still sees every field
       one register after the core, so the bound loop stays at 4 cycles.
     - ``make port-checks`` (every bound update reaches all four slices in the same cycle), the
       bench, coverage and mutants at the top, and T9's placement (``runs/top_floorplan.rst``)
   * - C1
     - The start gate's test enable followed ``scan_en``, so in capture the gate depended on a
       synchronizer that ``power_down`` or a loss of lock clears.
     - serious
     - The start gate's test enable is ``test_mode``.
     - capture simulation with ``power_down`` 1 and ``lock`` 0 (``make xsim-capture``), shown
       failing on a copy whose gate takes ``scan_en``. The scan shift simulation is planned.
   * - C2
     - A divider change or a loss of lock reset the core while ``core_ready`` stayed set.
     - serious
     - The core's running report is cleared asynchronously whenever the gate is asked to close,
       ``power_down`` is 1 or ``lock`` is 0. ``core_ready`` is cleared on any stop, and the fabric
       side runs the full core-reset sequence, with the drain and the crossing clear.
     - ``+test=reconfig``, a CONFIG in the middle of a scan followed by a batch with exact lists
   * - C3
     - One parity bit names the segment, so a third segment could reuse a parity while candidates of
       the first were still queued.
     - serious
     - A segment of parity p waits until no candidate of parity p remains in the slices or in the
       top. A slice's ``status_pending`` also covers codes still in its pipeline.
     - the parity monitor at the slice and re-rank ports (``tb/port_checks.sh``, every bench
       run). ``+test=stalls`` must see segment 2b2 wait for the candidates of 4b0, which it does
       for 4,605 cycles with all four slices pending, and ``+test=flood`` sees a wait of 288
       cycles. On a copy of the RTL whose wait ignores the parity, both runs fail the monitor.
   * - C4
     - The re-rank could not be told of a read error on a vector fetch.
     - serious
     - ``vec_error`` runs beside ``vec_data``, the top always sends all 32 beats, and the re-rank
       skips the insert and the bound update.
     - ``+test=errors``
   * - C5
     - The results depended on memory latency unless the lower bound is guaranteed.
     - serious
     - The bound of the specification's section Arithmetic is proved there, rounded down at every
       step, and asserted by the reference model for every code and query that it generates.
     - the reference model's bound check (``model/test_model.py``), and every bench run that
       compares exact lists
