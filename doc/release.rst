=========================
Flurries-VSC release 1.0
=========================

Release 1.0 is the commit that adds this file, tagged ``v1.0``. It holds the RTL of the scan cluster
(frozen at ``0a57210``, with the pair banks of ``6f88add``), the self-checking testbench and the
reference model, the constraints of each level by mode, the flow of each level from synthesis to
GDS, the sign-off configuration, the hand-off rules, the documents and the run records. Its flow is
the flow of ``d891761``, which is the flow of the layout of record (T19 with the timing ECO,
``ce32535``) with the partitions built side by side in ``make signoff``.

The release is **not signed off**. The slice and the re-rank sign off and pass the release bars.
The top ends SIGNOFF FAIL on its clean rebuild, and its open items are listed below.

Rebuilding the release
======================

You rebuild every level from its RTL to GDS and judge it with::

    git clone <repository> flurries && cd flurries
    make signoff
    make handoff

``make signoff`` builds the slice and the re-rank side by side, the top on their views, runs
``signoff run`` at every level and then the own scripts, and ends with their verdicts. It needs the
machine's tools named in the README. From a clean clone of ``d891761`` with an empty ``build/`` it
took 13,861 s (3 h 51 min) of wall time on a machine with 15 cores and 47 GB, with the flows at
their pinned thread counts (slice 4, re-rank 6, top 8) and the sign-off runs at 6 and 8 threads.
Other layout runs shared the machine for most of that time, so the figure is an upper bound. ``make handoff``
then wrote and read back the views of every level (1,001 s, all 30 read-backs passed). The hand-off
files are listed in ``doc/integration.rst``, section Hand-off views.

Figures of the clean rebuild
============================

Slack is at the slow corner for setup and the fast corner for hold, from the sign-off runs of the
clean rebuild, with 5% derates and 10% on the typical-only SRAM and PLL views, so every figure is
an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff`` run
     - ``--release`` run
     - setup / hold (ps)
     - cell area (um2)
     - power (mW)
   * - slice
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS
     - +61.9 / +13.8
     - 4,422.1
     - 60.6
   * - re-rank
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS
     - +60.2 / +12.3
     - 3,206.1
     - 40.9
   * - top
     - SIGNOFF FAIL, 22 checks passed
     - not run (the release bars allow nothing open)
     - -38.9 (``scan_out[4]`` from slice 2) / +11.8
     - 4,566.4
     - 350.3

The own scripts that ``make signoff`` runs after the sign-off runs gave, on the same databases:

.. list-table::
   :header-rows: 1

   * - script
     - slice
     - re-rank
     - top
   * - ``make check-vt`` (SLVT share, at most 32%)
     - 5.8%, pass
     - 4.7%, pass
     - 7.1%, pass
   * - ``make check-scan`` (shift through every chain)
     - 2 chains, 4,574 flops, pass
     - 2 chains, 3,088 flops, pass
     - 12 chains, 27,021 flops, pass
   * - ``make check-ir`` (0.6% in a partition, 1.4% at the top)
     - 0.42% / 0.40%, pass
     - 0.32% / 0.13%, pass
     - ``VDD`` 3.55%, ``VSS`` 4.25%, fail (``VDDA`` 0.62%, ``VSSA`` 0.27%)
   * - ``make top-check``
     -
     -
     - fail: utilization 50.2% against 54%, and two signal nets (``_07437_``,
       ``south_fill_addr[4]``) with wires in the PLL keep-out
   * - ``make check-insertion`` (at most 595 ps)
     -
     -
     - mean 544.3 ps, maximum 639.8 ps in slice 2, fail
   * - ``make xsim-reset``
     -
     -
     - 2,797 cycles, no unknown port value, pass

``make check-flat`` did not run. The rule runs it in the same ``make`` call after
``check-insertion``, whose failure stopped that call. ``make signoff`` ended with exit status 2,
because the top's sign-off run and three of its own scripts failed.

Figures that moved
==================

The clean rebuild does not repeat the layout of record exactly. The partitions' floorplans and
placements are the same files byte for byte, but their clock tree stages differ. The stage
(``flow/common/cts.tcl``) hangs each SRAM on the register tree in the order of a sort over the
tool's object handles, whose text depends on memory addresses, so the SRAM leaf buffers can be
made in another order on another run. The rebuild's log hangs one SRAM of the slice in another
place of that order than the layout of record's, and every later stage differs. The slice's setup slack moved from +65.8
to +61.9 ps and the re-rank's from +58.3 to +60.2 ps, and both still sign off. The top was built on
these new partition views, so its placement, tree and route differ from T19 as well:
its own flow report after the timing ECO read -39.0 ps with 17 router
violations left, where T19's read +18.2 ps with one. Its sign-off run fails setup on one output
path (-38.9 ps from slice 2's ``scan_out[0]`` to the top's ``scan_out[4]``) and the clock slew
limit on one pin (99.1 ps at TT on ``u_hub_south.slice_cmd_op[0]``), and it leaves 17 routing
markers with 3 shorts, one deck marker beyond the stock classes (V4.S.1-2-3 at 255.06, 44.84),
13 to 16 slew misses (worst 0.84 ns), port skew of 87.9 ps and static IR of 3.55% on ``VDD`` and
4.25% on ``VSS`` open. Its ``record`` check fails because the setup slack moved by more than
20 ps from the figure that ``runs/signoff.csv`` holds for T19 with the ECO.

After this release the sort is replaced by the database's own order, which should make the stage
repeat. That change has not been rebuilt yet. The README's figures of T19 with the ECO are
therefore not those of this rebuild.

Open items
==========

The top is not released. Beside the misses of its clean rebuild above, the README's section Open
lists what stays open on the layout of record: slew at the far ends of the crossings of the
re-rank, static IR in the north band of the column, the clock root's spread (insertion over
595 ps), utilization under 54%, one dense placement bin, and the flat timing of function mode at
SS with four port budget misses. ``signoff/pending`` holds each of them with its figure.

The partitions are signed off and released. Their ``--release`` runs (``signoff run
signoff/NAME.toml --release`` in their own output folders, on the clean rebuild) both ended SIGNOFF
PASS with 28 checks.
