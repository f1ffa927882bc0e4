Top cell area by module (T8)
============================

The top's own standard cells of run T8 were counted by module with ``scripts/top_area.tcl``
(``make top-area DB=...``) on three inputs: the synthesized netlist that T8's floorplan read
(``build/flow/top/results/asap7/flurries_top/base/1_2_yosys.v``, linked against the kit's LEFs and
the partitions' abstracts), T8's ``3_place.odb`` and its ``6_final.odb``. The partitions, the six
crossing SRAMs and the PLL are left out. Areas are LEF footprints. For the same 26,598 cells Yosys
reports 3,570.8 um2 from the Liberty areas (``synth_stat.txt``), against 3,572.8 um2 here.

The netlist is flat, and only registers and instantiated cells keep a module name (6,117 of 26,598
cells). Every other synthesized cell is given the module of the named cells that it feeds, through
unnamed cells and flow buffers, when they belong to one module (17,739 cells), and otherwise the
module of the named cells that feed it (2,592). The remaining 150 lie between modules. This
assigns a FIFO's read multiplexers to the module that registers their output, so ``u_egress``
carries part of what belongs to ``u_cross_stream_out``. Cells that the flow added are counted by
their names. The module figures are therefore estimates, while the totals and the rows of the
flow's cells are exact counts.

The plan estimated 9,000 cells for the top's own logic (the top's locked cell ceiling is twice
that, 18,000). The specification gives 26,589 cells and 3,575 um2 for an earlier synthesis of the
top (Synthesized cell density) and sizes the centre column for 4,363 um2 of placed cells and taps
(Footprints). All figures here are of T8's RTL.

.. list-table::
   :header-rows: 1

   * - module or kind
     - synthesis cells
     - synthesis um2
     - placed cells
     - placed um2
     - routed cells
     - routed um2
   * - ``u_core.u_cand``
     - 8,106
     - 1,044.3
     - 7,528
     - 1,117.3
     - 7,528
     - 1,117.7
   * - ``u_core.u_fill``
     - 2,421
     - 336.6
     - 2,186
     - 356.8
     - 2,186
     - 357.4
   * - ``u_core.u_decode``
     - 1,483
     - 193.0
     - 1,319
     - 204.5
     - 1,319
     - 204.5
   * - ``u_core.u_pass``
     - 896
     - 119.7
     - 730
     - 121.9
     - 730
     - 121.9
   * - ``u_core.u_reload``
     - 768
     - 106.6
     - 711
     - 114.8
     - 711
     - 114.8
   * - ``u_core.u_bound``
     - 147
     - 18.2
     - 90
     - 16.2
     - 90
     - 16.2
   * - ``u_core`` (own registers)
     - 19
     - 3.5
     - 19
     - 4.2
     - 19
     - 4.2
   * - ``u_hub0``
     - 743
     - 120.5
     - 743
     - 146.6
     - 743
     - 146.9
   * - ``u_hub1``
     - 743
     - 120.5
     - 743
     - 146.5
     - 743
     - 146.5
   * - ``u_hub2``
     - 743
     - 120.5
     - 743
     - 146.3
     - 743
     - 146.6
   * - ``u_hub3``
     - 742
     - 120.5
     - 742
     - 146.3
     - 742
     - 146.3
   * - ``u_read``
     - 2,734
     - 364.9
     - 2,567
     - 396.1
     - 2,567
     - 396.1
   * - ``u_cross_stream_out``
     - 1,944
     - 288.8
     - 1,813
     - 319.4
     - 1,813
     - 319.4
   * - ``u_cross_read_data``
     - 1,231
     - 152.3
     - 1,135
     - 159.4
     - 1,136
     - 159.4
   * - ``u_cross_read_address``
     - 694
     - 102.8
     - 633
     - 112.5
     - 633
     - 112.5
   * - ``u_cross_stream_in``
     - 870
     - 99.3
     - 796
     - 102.6
     - 796
     - 102.6
   * - ``u_egress``
     - 1,222
     - 117.5
     - 1,116
     - 114.8
     - 1,116
     - 114.8
   * - ``u_ingress``
     - 519
     - 72.4
     - 487
     - 79.9
     - 488
     - 80.0
   * - ``u_fabric_ctrl``
     - 314
     - 41.2
     - 268
     - 43.3
     - 268
     - 43.3
   * - ``u_clocking``
     - 109
     - 15.8
     - 64
     - 13.3
     - 64
     - 13.3
   * - between modules
     - 150
     - 14.0
     - 123
     - 12.6
     - 121
     - 12.5
   * - **synthesized cells**
     - **26,598**
     - **3,572.8**
     - **24,556**
     - **3,875.3**
     - **24,556**
     - **3,876.9**
   * - long-wire and slew buffers (``wire*``, ``load_slew*``)
     -
     -
     - 2,318
     - 590.6
     - 2,946
     - 776.5
   * - buffers of the timing-driven placement (``place*``)
     -
     -
     - 1,271
     - 120.6
     - 1,265
     - 121.2
   * - setup repair (``rebuffer*``, ``split*``, ``clone*``)
     -
     -
     - 78
     - 10.9
     - 140
     - 18.1
   * - port buffers (``input*``, ``output*``)
     -
     -
     - 0
     - 0
     - 527
     - 38.4
   * - hold buffers (``hold*``)
     -
     -
     - 0
     - 0
     - 1,838
     - 187.6
   * - split buffers (``split_*``, ``flow/top/split.tcl``)
     -
     -
     - 476
     - 48.6
     - 476
     - 48.6
   * - clock tree cells (``clkbuf*``, ``clkload*``, root and pin buffers)
     -
     -
     - 0
     - 0
     - 1,290
     - 205.1
   * - taps and end caps
     -
     -
     - 2,376
     - 69.3
     - 2,376
     - 69.3
   * - **all standard cells, fill aside**
     - **26,598**
     - **3,572.8**
     - **31,075**
     - **4,715.2**
     - **35,414**
     - **5,341.6**
   * - fill cells
     -
     -
     - 0
     - 0
     - 84,420
     - 2,372.6

The synthesized logic alone is 2.96 times the planned 9,000 cells, and ``u_core.u_cand`` is nearly
that estimate by itself. The four hubs, which the plan did not have, take 2,971 cells and 586 um2
after placement. From synthesis to placement the synthesized cells fall by 2,042, as the
timing-driven placement replaced synthesis buffers with its own (``place*``), and their area
grows by 302 um2 through sizing. In the routed top the flow's own cells take 10,858 cells and
1,465 um2, 27% of the cell area. The largest share is the long-wire buffers of ``repair_design``
(2,822 ``wire*`` cells, 750 um2, 1,653 of them BUFx16f), followed by the clock tree and the hold
buffers.

Placed density
--------------

``scripts/check_density.tcl`` (``make check-density LEVEL=...``) bins the placed standard cells
(taps included, fillers left out) in 10 um bins of the core and divides each bin's cell area by
its placeable area, the row area less hard placement blockages and macros with a 2 um halo. Bins
with less than 25% of a whole bin placeable are not judged. The limit is 80%.

.. list-table::
   :header-rows: 1

   * - database
     - bins judged
     - above 80%
     - densest bin
     - result
   * - T8 top, ``3_place.odb``
     - 99
     - 31
     - 98.2% (x 260-270, y 220-230 um)
     - FAIL
   * - T8 top, ``6_final.odb``
     - 99
     - 40
     - 98.6% (x 260-270, y 220-230 um)
     - FAIL
   * - slice, ``3_place.odb``
     - 166
     - 0
     - 58.2% (x 90-100, y 100.3-110.3 um)
     - PASS
   * - re-rank, ``3_place.odb``
     - 110
     - 0
     - 58.9% (x 30-40, y 100.3-110.3 um)
     - PASS

On T8's placement the rows along the re-rank's north edge (y 226 to 230 um) are 86 to 98% full
across the column, the band under the read SRAMs (x 240 to 280 um, y 230 to 240 um) 93 to 98%,
and the box of hub 3 reaches 97% (x 270-280, y 40-50 um).
``pictures/top_density_t8.png`` is the bin map of T8's ``3_place.odb``, drawn by the same script
(``DENSITY_PNG``). It shows the centre column, north up: blue up to the limit, orange to dark red
above it, light grey for bins not judged and dark grey where nothing can be placed.

.. image:: pictures/top_density_t8.png

A synthesis that keeps the modules (the same ORFS script with ``SYNTH_KEEP_MODULES``, in a scratch
folder) was tried as a reference for the attribution. It gave 27,841 cells and moved part of the
hubs' registers into the top module, so it was not used. Its module areas agree with the
attribution within 9% for ``u_core.u_cand``, ``u_core.u_fill``, ``u_read``, ``u_cross_read_data``
and ``u_fabric_ctrl``, but not for ``u_core.u_decode``, ``u_egress`` and ``u_cross_stream_out``,
whose shares here are therefore uncertain.
