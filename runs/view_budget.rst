Partition timing views at an input slew budget
===============================================

Class: timing at the top (flat against sign-off). The flat check on T21b found setup misses that
the top's sign-off run, which times the partitions by their views, passed with +16.5 ps
(``runs/flat_timing.rst``): -44.1 ps from ``scan_in[4]`` into slice 2 and -27.5 ps from the top's
reset register into slice 3, where the views gave +47.4 and +59.1 ps.

Cause
-----

``write_timing_model`` gives each data input of a partition one scalar setup and one scalar hold
value against ``clk_core``, worked out at the input slew of the session that writes the view.
``flow/common/views.tcl`` reads the partition's constraints without ``set_driving_cell``, so that
the clock port's driver is not counted into every arc, and the data inputs were then timed with an
ideal edge. The views also carried no ``max_transition``, so neither the top's repair nor sign-off
had a slew limit at a partition pin.

On T21b, read in OpenROAD at SS in mode func with sign-off's parasitics and the top's
constraints, the 1,743 partition input pins had these slews:

.. list-table::
   :header-rows: 1

   * - Partition
     - Input pins
     - Median (ps)
     - Worst (ps)
   * - each slice
     - 320
     - 185 to 194
     - 327 to 413
   * - re-rank
     - 463
     - 94
     - 272

509 pins were above 200 ps and 26 above the cells' own limit of 320 ps, the worst
``u_slice2/scan_in[0]`` at 413 ps. The slice's first buffer behind such a pin takes 80 ps where a
sharp edge gives about 25 ps, which is most of the gap between flat timing and the views.

Fix
---

``flow/common/view_budget.tcl`` (``write_budgeted_model``) writes each corner's model twice in its
one-corner session: with every data input at the budget slew, for the setup values, and with an
ideal edge, for the hold values, since the sharper edge gives the earlier arrival inside. It merges
the two group by group (hold groups from the second, all others from the first, stopping if the two
models' groups differ in number, kind or pin) and gives every data input ``max_transition`` equal to
the budget (stopping unless every data input got one). ``VIEW_INPUT_SLEW = 200`` in
``flow/slice/config.mk`` and ``flow/rerank/config.mk``; 200 ps lies at the slices' median on T21b.
``flow/top/abstract.tcl`` writes the views of placed partitions the same way.

Figures
-------

``make views-slice views-rerank`` wrote the views again with the merge of ``0825ff9`` from the
partitions' routed databases (flow of ``96a57ba``). Setup values against the views before, over every data input with a setup
arc:

.. list-table::
   :header-rows: 1

   * - View
     - Arcs
     - Setup change, least / median / most (ps)
     - Hold change (ps)
   * - slice, slow
     - 316
     - +23.9 / +66.6 / +66.9
     - 0.0
   * - slice, fast
     - 316
     - +18.6 / +54.0 / +54.6
     - 0.0
   * - re-rank, slow
     - 433
     - +17.9 / +66.6 / +68.8
     - 0.0
   * - re-rank, fast
     - 433
     - +19.1 / +53.9 / +55.2
     - 0.0

T21b timed again at SS in mode func (one OpenROAD session each, sign-off's Liberty, parasitics and
constraints, with the signoff SDC helper loaded; not a sign-off run):

.. list-table::
   :header-rows: 1

   * - Views
     - Worst setup (ps)
     - Setup endpoints failing
     - Worst hold (ps)
     - Pins over their slew limit
   * - before (ideal input edge, no limit)
     - +16.46
     - 0
     - +35.56
     - 4
   * - at 200 ps
     - -10.56 (``u_slice3/rst_n``)
     - 1
     - +35.56
     - 513 (509 partition inputs)

The view at 200 ps now reads slice 3's ``rst_n`` at -10.6 ps and slice 2's ``scan_in[0]`` at +5.4
ps, against -27.5 and -44.1 ps flat, because those two pins still saw 187 and 405 ps. With the
pins held to 200 ps by the top's repair, a view and the flat path differ only by how far the pin's
slew lies under the budget.

On the layout
-------------

The ECO stage, reading these views, repaired the top's nets to the partitions' pins (stage
versions: T24 an intermediate one, T25a ``057cb09``, T27 ``23208cd``). On T24
(``runs/top_routing.rst``) the design repair added 758 cells, and sign-off still found 36
partition pins at 201 to 258 ps and ``u_slice2/scan_in[0]`` at 346 ps. With a 15% slew margin
in the repair (T25a, 1,139 cells) sign-off finds four partition pins over 200 ps at SS:
``u_rerank/scan_in[0]`` at 280 ps, a net that crosses to the re-rank's chain input, and three
slice ``fill_data`` pins at 203 to 209 ps. Flat timing on T25a meets setup and hold in every mode
and corner (``runs/flat_timing.rst``), where T21b had missed by 44.1 ps. On T27, which also sizes
up the weak drivers of long nets, three partition pins remain over 200 ps (``u_rerank/scan_in[0]``
at 280 ps, slices 0 and 2 ``bound_score[0]`` at 232 and 234 ps).

Not done
--------

* The partitions' own sign-off still times their inputs from a BUFx4 edge, not at the budget
  slew; their constraints and sign-off runs were not changed. A trial with each partition's
  constraints changed to a 200 ps late input edge (``set_input_transition -max 200`` on the data
  inputs, the BUFx4 kept for the early edge; ``signoff run signoff/NAME.toml --only timing -j 2``
  in its own output folder, from a worktree of ``8ef7222`` with that change, which was not
  committed, on the routed partitions of this checkout) met setup and hold at every
  corner: slice setup +19.5 ps (+65.8 ps from the BUFx4 edge) and hold +13.8 ps, re-rank +58.3 /
  +12.3 ps as before, and no input over its slew limit. The same runs failed the sign-off's
  ``sdc`` check, which wants ``set_driving_cell`` on both edges of every input, so the change was
  not kept.
* The hand-off view of the top (``scripts/handoff/timing_model.tcl``) is still written at an
  ideal input edge and without pin limits.
