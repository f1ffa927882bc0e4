Top floorplan and placement, second pass
========================================

T8 left its detailed route unsettled because the rows along the re-rank's north edge and the band
under the read SRAMs were packed to 89-98% of a 10 um bin (``top_area.rst``). Three causes were
found in its logs and database, and each was fixed before the next layout, T9:

* The global placer was stopped at an overflow of 0.4, so legalization had to pack whole clumps.
* 476 split buffers and the four hubs' 1,416 registers sat in rows along the top block's south
  edge, fed by four copies of every broadcast signal.
* Repair put 2,946 long-wire buffers (T8, routed) on the nets that cross the re-rank, where no
  row is, and legalization moved them to the rows at the re-rank's edge.

Every trial below was run from the floorplan to the trial global route (``flow/top/route.tcl``)
at 8 threads or, side by side, at 3 or 4 threads, on the partitions' views of the first pass.
Slack is at the slow corner after placement with ideal clocks, OCV and uncertainty. Overflow is
the trial global route's total. Density is ``make check-density`` on the placed database: bins
over 80% of their placeable area, and the fullest one.

Why the placer stopped early
----------------------------

With the overflow target set back to 0.1, the placer reverted every time near an overflow of 0.2::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.122967, HPWL increase: 26.0489%.
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  674 overflow: 0.191 HPWL: 390302880

The second timing-driven step lands near 0.2 and adds about 1,500 buffers, which looked like the
cause. It was not: keeping no resizer changes (T9b) or moving the step to 0.4 (T9c) still diverged
at 0.19 to 0.21. A bin grid of 256 (T9h) reached 0.135 before the wirelength swung by 12% and the
placer reverted. The movable cells take 3% of the die, so 512 x 512 bins of 0.9 x 0.6 um over the
whole die leave very few bins for them, and the stock step coefficient (1.05) raised the density
penalty too fast for them to settle. With 256 bins and a maximum step coefficient of 1.02 the
placer ends at its normal overflow of 0.1 (T9i: 2,389 iterations, T9: 2,118). The coefficient
alone (T9j) still diverged at 0.23.

Outline
-------

The die is the outline that 52% in each partition and 54% at the top give, at most
140,000 um\ :sup:`2` (a goal of the specification). The partitions are at their 52% outlines
already (``doc/spec.rst``, Levels), so only the top grows. Two ways were open:

* Channels between the re-rank and the slices. The partitions keep their outlines, the centre
  column widens, and the channels carry the nets of slices 1 and 3 and their repeaters beside the
  re-rank.
* A wider re-rank. The same width goes to the re-rank, which would run again and fall further
  below 52% (it stands at 53.0% routed), while the top gains only the top block's share.

Both widen the top block and the PLL region equally, so they differ only in who owns the strip
beside the re-rank. The channels were chosen, because that strip is where the top needs rows for
the repeaters of the nets that cross the re-rank, and because the re-rank does not need the area.
The wider re-rank was not run. The largest 1.5:1 die within the goal has channels of 2.592 um
(six steps of 0.432 um): 457.92 x 305.37 um (139,834 um\ :sup:`2`, 1.4996:1). The die is then
3.51 um taller than two slices, and the rows of that gap between the north and south slices are
cut back to the column.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stop overflow
     - WNS (ps)
     - trial route overflow
     - density
   * - T8 (``top_routing.rst``)
     - first pass
     - 0.4 (set)
     - -375.7
     - 3,703 after the tree
     - 31 of 99, 98.2%
   * - P2
     - T8's netlist and floorplan, overflow 0.1, routability on
     - 0.191 (diverged)
     - -40.1
     - 1,648
     - 18 of 99, 98.5%
   * - F1
     - P2 with channels of 2.592 um
     - 0.19 (diverged)
     - +1.7
     - 666
     - 7 of 120, 98.9%
   * - T9a
     - pair banks, no split stage, south bank placed freely
     - 0.198 (diverged)
     - -34.7
     - 4,178
     -
   * - T9b
     - T9a, no resizer changes kept
     - 0.190 (diverged)
     -
     - 3,293
     -
   * - T9c
     - south bank fixed at the top block's south edge, second timing step at 0.4
     - 0.196 (diverged)
     - -96.5
     - 1,881
     -
   * - T9d
     - T9c, no resizer changes kept
     - 0.205 (diverged)
     - -104.2
     - 1,770
     -
   * - T9e
     - split stage back, buffers four widths apart, hub registers 2.5 widths apart
     - 0.190 (diverged)
     - +2.0
     - 311
     - 5 of 120, 84.4%
   * - T9f
     - T9e at a target density of 0.66
     - 0.224 (diverged)
     - -0.4
     - 431
     -
   * - T9h
     - T9e with 256 bins, split buffers eight widths apart, scan pins by side
     - 0.194 (diverged)
     - +6.2
     - not run
     -
   * - T9i
     - T9h with a step coefficient of 1.02
     - 0.100
     - -26.4
     - 161
     - 11 of 120, 96.7%
   * - T9j
     - step coefficient 1.02 alone
     - 0.226 (diverged)
     -
     - not run
     -
   * - T9k
     - T9i with signal wires estimated on M5
     - 0.100
     - +36.3
     - 744
     - 2 of 120, 85.7%
   * - T9
     - T9k with the re-rank's scan ports east of the ring (kept)
     - 0.100
     - +18.0
     - 509
     - 3 of 120, 82.2%

What each step showed:

* **South pair bank.** Each register of ``u_hub_south`` drives a pin of slice 1 and one of slice 3.
  Placed freely (T9a, T9b) the bank went to the PLL region, and fixed at the top block's south edge
  (T9c, T9d) its nets still took one trunk down the column and split in the band over the ring,
  because that is their shortest tree. The re-rank and the ring leave no horizontal route there,
  so 1,400 to 1,700 overflow fell in the keep-out and 150 to 1,000 over the re-rank. The split
  stage (``flow/top/split.tcl``) now gives each such net one buffer for each side in the top block,
  spaced eight cell widths apart, and each branch runs down its own side.
* **Hub registers.** Placed by script one and a half widths apart, their boxes were 67% full of
  fixed cells against a target density of 0.6. They are now 2.5 widths apart.
* **Scan ports.** A scan port on the far side of the ring from its partition had to pass under it
  (273 overflow in T9e from three nets). The scan ports of slices 2 and 3 and of the re-rank, and
  the top's scan outputs, are now east of the ring.
* **Wire estimate.** With the platform's average of 32 ohm/um, repair put 597 long-wire buffers
  into the 6 um of rows above the re-rank (T9i, 96.7% full there). Estimated on M5 (19 ohm/um), the
  nets across the re-rank, which run on M7 (12.5 ohm/um), need fewer repeaters, and the fullest
  bin fell to 85.7% (T9k).

What is left in T9's trial route:

* 414 of its 509 overflow lie in gcells of no horizontal capacity that straddle a slice's edge at
  its port band (x 173.7 and 284.3 um). They are pin access on the partition's boundary, and the
  trial route counts them; they do not mark congestion in the column.
* 91 belong to one 18-pin net (the slot limit's shared input to the four ``cmd_limit`` registers),
  which crosses the ring.
* The top block has 2. The PLL region and the re-rank have none.

Three bins stay over 80%, the fullest at 82.2% (x 200-210, y 220-230 um), in the 6 um of rows above
the re-rank where the split buffers and the nets down the column start. The target of 80% is
missed there.

T9 is taken to the clock tree and routing (``top_routing.rst``, "Routes T9 to T11"). T10 and T11
keep T9's placement settings and change only the slices' positions and the top's M4 and M6 tracks,
which brought the slices' pins onto the tracks. T11's placement has one bin over 80% (80.8%, x
230-240, y 220-230 um), at +22.5 ps of setup.
