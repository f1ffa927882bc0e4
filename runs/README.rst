Runs
====

Each row is one run that decided something; its record is named beside it. Timing is at the slow
corner with scan flops, 5% derates (10% on the typical-only SRAM and PLL views) and 30 ps of setup
uncertainty, so every slack here is an estimate. Placement rows use ideal clocks; routed rows use
the clock tree and extracted parasitics of the flow's own final report. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - slice, 2 lanes, 218 x 154
     - global placement
     - +45.8
     - 0
     -
     -
     -
     - 4,412 (synthesis)
     - ``partition_placement.rst``
   * - slice, 1 lane, 168.48 x 155.52
     - global placement
     - +123.7
     - 0
     -
     -
     -
     - 3,720 (synthesis)
     - ``partition_placement.rst``
   * - re-rank, first RTL, 80.352 x 216
     - trial global route
     - -49.6
     - -1,270
     -
     - 0
     -
     - 2,335 (synthesis)
     - ``partition_placement.rst``
   * - re-rank, query word registered
     - trial global route
     - +69.7
     - 0
     -
     - 0
     -
     - 2,478 (synthesis)
     - ``partition_placement.rst``
   * - slice, 174.96 x 149.85
     - global placement
     - +135.5
     - 0
     -
     -
     -
     - 3,714 (synthesis)
     - ``partition_placement.rst``
   * - re-rank, 99.792 x 174.15
     - global placement
     - +103.2
     - 0
     -
     -
     -
     - 2,478 (synthesis)
     - ``partition_placement.rst``
   * - re-rank, 99.792 x 174.15
     - detailed route
     - +57.0
     - 0
     - +0.5
     - 238 at global route, left to the detailed router
     - 0
     -
     - ``partition_routing.rst``
   * - top, abstracts as blocks
     - trial global route
     - -367.3
     - -6,940
     -
     - 169,837
     -
     -
     - ``top_placement.rst``
   * - top, port paths registered
     - trial global route
     - -341.5
     - -50,360
     -
     - 1,828
     -
     - 3,706 (placed)
     - ``top_placement.rst``
   * - top, hubs, core fenced
     - global placement
     - -442.3
     - -109,300
     -
     - route aborted (GRT-0229)
     -
     - 4,363 (placed)
     - ``top_placement.rst``
   * - top, third floorplan, run 6 (stand-ins)
     - trial global route
     - -27.9
     - -260
     -
     - 68,376
     -
     - 4,305 (placed)
     - ``top_placement.rst``
   * - slice, third outline
     - sign-off run
     - -9.2
     - -9.2
     - +0.2
     - 0
     - 0
     - 4,400
     - ``partition_routing.rst``
   * - re-rank, third outline, detailed route stopped after 17 passes
     - detailed route (stopped)
     -
     -
     -
     - 0
     - about 1,000 (router)
     -
     - ``partition_routing.rst``
   * - re-rank, third outline, six passes
     - sign-off run
     - -55.3
     - -89.6
     - +7.9
     - 0
     - about 370 (sign-off) and 1,600 router markers
     - 3,222
     - ``partition_routing.rst``
   * - top, third floorplan, clock tree and scan
     - global route
     - see record
     -
     -
     - 92,196
     -
     -
     - ``top_routing.rst``
   * - top, final abstracts, core fenced (B0)
     - trial global route
     - -48.9
     - -1,814
     -
     - 59,028
     -
     -
     - ``top_routing.rst``
   * - top, core unfenced at 0.6, band over the ring free (B4)
     - trial global route
     - -99.3
     -
     -
     - 16,755
     -
     -
     - ``top_routing.rst``
   * - re-rank, ports spread, list SRAM lowered, grid without halo, ports off the straps
     - sign-off run (SIGNOFF PASS)
     - +60.2
     - 0
     - +12.3
     - 0
     - 0
     - 3,206
     - ``partition_routing.rst``
   * - slice, grid without halo, ports off the straps
     - sign-off run (fails one clock pin slew, 64.7 ps)
     - +8.9
     - 0
     - +9.9
     - 0
     - 0
     - 4,412
     - ``partition_routing.rst``
   * - slice, slew cap corrected, ECO swap
     - sign-off run (SIGNOFF OPEN, one clock pin slew)
     - +10.1
     - 0
     - +10.2
     - 0
     - 0
     - 4,412
     - ``partition_routing.rst``
   * - re-rank, slew cap corrected
     - sign-off run (SIGNOFF PASS)
     - +55.9
     - 0
     - +12.4
     - 0
     - 0
     - 3,206
     - ``partition_routing.rst``
   * - top, core unfenced, clock tree and scan
     - detailed route (stopped, DRT-0255)
     - -69.8 at global route
     -
     - 0.0
     - 18,468
     -
     -
     - ``top_routing.rst``
   * - top, south hubs' shared nets split (T2)
     - global route (stopped in repair)
     - -263.3 after the tree
     - -124,299
     - +14.3
     - 3,652
     -
     -
     - ``top_routing.rst``
   * - top, core held north by a soft blockage, new clock root (T4)
     - detailed route, stopped after three passes
     - -211.6 after the tree, -464.6 at global route
     - -46,452
     - -3.1
     - 4,506
     - 118,640 after three passes
     -
     - ``top_routing.rst``
   * - top, T4 with 8 um lanes beside the SRAMs (T6)
     - global route
     - -208.1 after the tree
     - -7,808
     - +7.6
     - 36,399
     -
     -
     - ``top_routing.rst``
   * - top, T4 with a west lane only
     - global route
     - -147.8 after the tree
     - -5,563
     - +6.1
     - 14,195
     -
     -
     - ``top_routing.rst``
   * - top, T4 with the platform's M7 adjustment
     - global route
     - as T4
     -
     -
     - 11,791
     -
     -
     - ``top_routing.rst``
   * - top, T4 without the soft blockage (T8)
     - detailed route, stopped after seven passes
     - -528.1 after the tree, -385.2 at global route, -572.6 final
     - -255,484
     - -9.1
     - 3,703
     - 42,271 router violations
     -
     - ``top_routing.rst``
   * - top, P1: T8 with one site of padding on each side of every cell
     - global route, stopped
     - -398.1 placed, -558.3 after the tree
     -
     - +13.0
     - 5,540
     -
     -
     - ``top_routing.rst``
   * - top, T8 finished again with nets renamed apart from instances, whole sign-off run
     - sign-off (SIGNOFF FAIL, 20 checks passed)
     - -572.6
     - -329,700
     - +11.3
     -
     - 38,416 routing markers, 8,658 shorts, 6,458 deck markers
     - 5,272.3
     - ``top_routing.rst``
   * - top, P2: T8 placed to an overflow of 0.1 with routability
     - trial global route
     - -40.1 placed
     -
     -
     - 1,648
     -
     -
     - ``top_floorplan.rst``
   * - top, F1: P2 with channels of 2.592 um
     - trial global route
     - +1.7 placed
     - 0
     -
     - 666
     -
     - 4,678 placed
     - ``top_floorplan.rst``
   * - top, T9a to T9k: pair banks, split stage, bin grid, wire estimate
     - trial global route
     - -104.2 to +36.3 placed
     -
     -
     - 161 to 4,178
     -
     -
     - ``top_floorplan.rst``
   * - top, T9: pair banks, channels, placer to 0.1
     - detailed route, seven passes
     - -168.6 extracted
     - -9,471
     - +6.2
     - 296
     - 13,293 (router)
     -
     - ``top_routing.rst``
   * - top, T10: M4 and M6 tracks on the south slices' pins
     - detailed route, seven passes
     - -58.9 extracted
     - -7,692
     - +12.7
     - 307
     - 7,483 (router)
     -
     - ``top_routing.rst``
   * - top, T11: two track patterns, every slice pin on a track
     - sign-off run (SIGNOFF FAIL, 20 passed)
     - -50.3
     - -3,293
     - +10.3
     - 321
     - 549 (router), 591 (deck)
     - 4,684
     - ``top_routing.rst``
   * - slice, own clock trunk from its pin
     - sign-off run (SIGNOFF PASS)
     - +65.8
     - 0
     - +13.8
     - 0
     - 0
     - 4,422
     - ``partition_routing.rst``
   * - slice and re-rank rebuilt in this checkout
     - sign-off runs (SIGNOFF PASS, 27 each)
     - +65.8, +58.3
     - 0
     - +13.8, +12.3
     - 0
     - 0
     - 4,422, 3,206
     - ``top_routing.rst`` (T12 to T15)
   * - top, T12: the slice on its own trunk, grid rows cut
     - global route, detailed route stopped in pass one
     - +0.1 (global route)
     - 0
     - +15.1
     - 264
     -
     -
     - ``top_routing.rst``
   * - top, T13: no M7 over the slices in the global route
     - sign-off run (SIGNOFF FAIL, 20 passed)
     - -118.3
     - -34,775
     - +12.7
     - 0
     - 65 (router), 397 (deck)
     - 4,693
     - ``top_routing.rst``
   * - top, T15: M7 over the slices blocked, tie cells, SRAM straps, port clearance
     - sign-off run stopped in drc, levels alone
     - -222.1
     - -29,673
     - +1.0
     - 0
     - 4 (router)
     -
     - ``top_routing.rst``
   * - top, T16: pin order held, M6 blocked over the PLL
     - detailed route and GDS (no sign-off run)
     - -105.2
     - -14,757
     - +13.6
     - 0
     - 5 (router)
     -
     - ``top_routing.rst``
   * - top, T15 with the timing ECO stage
     - stopped in the ECO's fifth route pass
     - -222.1 before
     -
     -
     - 0
     - 893 (router, pass five)
     -
     - ``top_routing.rst``
   * - top, T17: inclusive regions for the core and the pair banks
     - global placement (GPL-0307, diverged)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top_routing.rst``
   * - top, T18: PLL region blocked for placement, south bank by script, open pin access, M8/M9 every 10.8 um
     - layout checks of sign-off
     - +7.8
     - 0
     - +5.6
     - 1
     - 33 (router)
     - 4,598
     - ``top_routing.rst``
   * - top, T19: straps short of the partitions, M7 every 10.8 um, channels kept for M7
     - layout checks of sign-off
     - -26.3
     - -916
     - +4.0
     - 4
     - 0 (router)
     - 4,546
     - ``top_routing.rst``
   * - top, T19 with the timing ECO (layout of record)
     - whole sign-off run (SIGNOFF OPEN, 23 passed)
     - +16.9
     - 0
     - +13.9
     - 4
     - 1 (router), 1 DRC marker
     - 4,561
     - ``top_routing.rst``
   * - top, T21: T19's route, ECO with port clock buffers, top row removed, placement estimate
     - layout checks of sign-off
     - +17.8
     - 0
     - +11.8
     -
     - 0 (router)
     - 4,562
     - ``top_routing.rst``
   * - top, T21b: as T21 with the global-route estimate (layout of record)
     - layout checks of sign-off
     - +16.5
     - 0
     - +10.9
     -
     - 0 (router)
     - 4,562
     - ``top_routing.rst``
   * - top, T22: T21b's ECO stage on the release rebuild's route
     - ECO's detailed route, stopped
     -
     -
     -
     -
     - 8 (router, pass 60)
     -
     - ``top_routing.rst``
   * - top, T24: T19's route, ECO with the clock root and driver sizing, 200 ps views
     - layout checks of sign-off
     - -7.4
     - -7
     - +13.4
     -
     - 0 (router)
     -
     - ``top_routing.rst``
   * - top, T24b: a second ECO round on T24
     - ECO stage's own report
     - -20.4
     - -20
     - +14.4
     -
     - 0 (router)
     -
     - ``top_routing.rst``
   * - top, T25a: T24's stage with a 15% slew margin and M7 widening
     - whole sign-off run (SIGNOFF FAIL, 26 passed)
     - +20.2
     - 0
     - +13.8
     -
     - 0 (router), 2 DRC markers
     - 4,790
     - ``top_routing.rst``
   * - top, T26: T25a's stage with the sizing of long nets' drivers
     - ECO stage's own report
     - +25.1
     - 0
     - +14.0
     -
     - 0 (router)
     -
     - ``top_routing.rst``
   * - top, T27: T26 with three-times-wide M7 on the widened nets (layout of record until T30)
     - whole sign-off run (SIGNOFF OPEN, 27 passed)
     - +16.6
     - 0
     - +13.1
     -
     - 0 (router), deck passes
     - 4,807
     - ``top_routing.rst``
   * - top, T28: T19's route, ECO with the new grid drawn again, partition pin target, 250 ps widening
     - ECO's detailed route, stopped
     -
     -
     -
     -
     - 98 (router, pass 9)
     -
     - ``top_routing.rst``
   * - top, T29a: as T28, every net routed globally again after the grid
     - ECO's detailed route, stopped
     -
     -
     -
     -
     - 1,795 (router, pass 2)
     -
     - ``top_routing.rst``
   * - top, T29b: as T29a with the 280 ps widening
     - ECO stage's own report; layout checks of sign-off (ir, grid, routing, LVS)
     - -6.6
     - -7
     - +10.2
     -
     - 0 (router)
     -
     - ``top_routing.rst``
   * - top, T30: as T28 with the 280 ps widening, global routes kept (layout of record until T32)
     - whole sign-off run (SIGNOFF OPEN, 27 passed)
     - +18.0
     - 0
     - +13.3
     -
     - 0 (router), deck passes
     - 4,833
     - ``top_routing.rst``
   * - top, T31: T19's route, ECO with the row-end straps and the long partition nets widened
     - ECO's detailed route, stopped by the kernel (memory)
     -
     -
     -
     -
     - 28 (router, pass 7)
     -
     - ``top_routing.rst``
   * - top, T32: T31's stage with the named port path cells (``flow/top/t19_eco.mk``), slew swap
     - whole sign-off run (SIGNOFF PASS, 29 passed)
     - +15.7
     - 0
     - +13.7
     -
     - 0 (router), deck passes
     - 4,833
     - ``top_routing.rst``
   * - top, T33: T32 with two swaps on slice 3's reset path (layout of record)
     - whole sign-off run (SIGNOFF PASS, 29 passed)
     - +15.7
     - 0
     - +13.7
     -
     - 0 (router), deck passes
     - 4,833
     - ``top_routing.rst``
   * - top, release 1.0 rebuild from a clean clone of ``d891761``
     - whole sign-off run (SIGNOFF FAIL, 22 passed)
     - -38.9
     - -39
     - +11.8
     -
     - 17 routing markers, 1 DRC marker
     - 4,566
     - ``../doc/release.rst``
   * - top, T20: top row cut, port register buffers, fanout limit
     - detailed route and GDS (not kept)
     - -30.7
     - -36
     - +9.2
     - 32
     - 20 (router)
     - 
     - ``top_routing.rst``
   * - re-rank R2, rebuild for the mended RTL (flow of ``2b98aaf``)
     - whole sign-off run (SIGNOFF PASS, 27 passed)
     - +55.4
     - 0
     - +12.8
     -
     - 0 (router), deck passes
     - 3,206
     - ``port_mends.rst``
   * - slice R2a, mended RTL of ``cf2f33a``
     - sign-off timing checks, then stopped
     - -55.5
     -
     -
     -
     -
     -
     - ``port_mends.rst``
   * - slice R2b, merge from each SRAM's own output (``7e2d3e8``)
     - whole sign-off run (SIGNOFF FAIL, 23 passed)
     - +1.4
     - 0
     - +10.9
     - 0
     - 2 (router)
     - 4,591
     - ``port_mends.rst``
   * - slice R2c, 40% slew margin in the global route stage (``0339e2d``)
     - whole sign-off run (SIGNOFF FAIL, 25 passed, routing open)
     - +8.4
     - 0
     - +13.4
     - 0
     - 2 (router)
     - 4,639
     - ``port_mends.rst``
   * - slice R2d, R2c with the wire edit of ``rdata_out[47]`` (``1640378``)
     - whole sign-off run (SIGNOFF PASS, 27 passed)
     - +8.4
     - 0
     - +13.4
     - 0
     - 0 (router and sign-off), deck passes
     - 4,639
     - ``port_mends.rst``
   * - top, T34: rebuild for the mended RTL on slice R2a's views
     - ECO stage's detailed route, stopped after 16 passes
     - -64.4 (first detailed route, extracted)
     - -137
     - +11.1
     - 185
     - 155 (router)
     -
     - ``port_mends.rst``
   * - top, T35: PLL region 58.86 um (``915be35``), on slice R2c's abstract
     - whole sign-off run (SIGNOFF FAIL, 25 passed: slack, electrical, levels, record; routing open)
     - -10.2 (``scan_out[1]``)
     - -10
     - +13.5
     - 5
     - 3 (router, at the PLL ring)
     - 4,808
     - ``port_mends.rst``
   * - top, T36: T35's route, ECO with named crossings widened and a 25 ps setup margin, two wire
       edits (``a211fe2``)
     - whole sign-off run (SIGNOFF PASS, 29 passed)
     - +40.7
     - 0
     - +12.3
     - 5
     - 0 (router, after the wire edits), deck passes
     - 4,808
     - ``port_mends.rst``
   * - top, T37: rebuild for the ``core_rst_n`` capture (``dbe5c92``), ECO stage with a fresh
       global route (``cdedaae``)
     - whole sign-off run, stopped after 14 checks (electrical and slack failed)
     - -1.2 (``scan_out[4]``)
     - -1
     - +14.1
     - 12
     - 0 (router)
     -
     - ``port_mends.rst``
   * - top, T37a: T37's route, ECO on placement estimates after RSZ-0074 (``ef30bef``)
     - ECO stage's route and finishing
     - +1.3
     - 0
     - +11.7
     - 12
     - 0 (router), 58 slew misses
     -
     - ``port_mends.rst``
   * - top, T37b: T37's route, ECO with three crossings widened by name (``3f25fb4``)
     - whole sign-off run (SIGNOFF FAIL, 28 passed: ir)
     - +3.7
     - 0
     - +9.1
     - 12
     - 0 (router), deck passes
     - 4,872
     - ``port_mends.rst``
   * - top, T37c: T37's route, ECO with the grid drawn again (row-end straps into the SRAM halos,
       ``5cf85c9``)
     - whole sign-off run (SIGNOFF FAIL, 28 passed: electrical, one pin 2.1 ps over)
     - +4.7
     - 0
     - +9.7
     - 12
     - 0 (router), deck passes
     - 4,797
     - ``port_mends.rst``
   * - top, T37c2: as T37c, ``place8199`` sized to BUFx16f (``6aa02c1``)
     - ECO stage's route and finishing (57 slew misses), sign-off stopped
     -
     - 0
     -
     - 12
     - 0 (router)
     -
     - ``port_mends.rst``
   * - top, T37c3: as T37c, ``place8199`` sized to BUFx12 (``3a40d53``)
     - ECO stage's route and finishing (47 slew misses), not signed off
     - +9.1 (ECO stage's estimate)
     - 0
     - +13.4 (ECO stage's estimate)
     - 12
     - 0 (router)
     -
     - ``port_mends.rst``
   * - top, T37c4: as T37c, ``_42038_/B`` buffered by name (``fcf0795``)
     - ECO stage's route: killed at 14 threads (out of memory), stopped at 8 threads in its ninth
       pass (10 violations, 29.6 GB)
     -
     -
     -
     - 12
     -
     -
     - ``port_mends.rst``
   * - top, T39: chain from the floorplan, read-data strips of 11.88 um, re-rank inputs held to
       320 ps (``e4923e1``)
     - whole sign-off run stopped in its deck check (``slack`` failed: ``u_slice1/rst_n``
       -8.5 ps)
     - -8.5
     -
     - +12.1 (ECO stage's estimate)
     - 3
     - 0 (router)
     - 4,873
     - ``port_mends.rst``
   * - top, T39b: T39's route, ECO with the limits kept timed through their drivers and the
       slices' inputs limited (``a761979``)
     - whole sign-off run (SIGNOFF PASS, 29 passed)
     - +9.1
     - 0
     - +12.8
     - 3
     - 0 (router), deck passes
     - 4,873
     - ``port_mends.rst``
   * - top, T40: chain of ``a761979`` from the floorplan
     - ECO stage's route, stopped in its ninth pass (22 violations)
     - -13.6 (global route)
     -
     - +12.6 (global route)
     - 6
     - 11 (detailed route)
     -
     - ``port_mends.rst``
   * - re-rank R3: rebuild from an empty folder (flow of ``765ef45``)
     - whole sign-off run (SIGNOFF PASS, 28 passed)
     - +55.4
     - 0
     - +12.8
     -
     - 0 (router), deck passes
     - 3,206
     - ``port_mends.rst``
   * - slice R3: rebuild from an empty folder (flow of ``765ef45``, committed edit)
     - whole sign-off run (SIGNOFF PASS, 28 passed)
     - +8.4
     - 0
     - +13.4
     -
     - 2 (router), 0 after the edit stage; deck passes
     - 4,639
     - ``port_mends.rst``
   * - slice, edit stage routing the marked net again (``8119cee``) on R3's detailed route
     - stopped after the router's third pass (415 violations)
     -
     -
     -
     -
     - 415
     -
     - ``port_mends.rst``
   * - top, T41: rebuild from an empty folder, chain of ``e7346fa`` at 8 threads
     - ECO stage, stopped in its route's first pass (equal to T40 up to its repair)
     - -13.6 (global route)
     -
     - +12.6 (global route)
     - 6
     - 11 (detailed route)
     -
     - ``port_mends.rst``
   * - top, T41b: T41's detailed route, ECO stage with the clock root's buffer moved (``58d9704``)
     - ECO stage's route, stopped in its fourth pass (2,275 violations after the third)
     - -34.8 (ECO stage, before)
     - -82.2 (ECO stage, before)
     - +10.2 (ECO stage, before)
     -
     - 2,275 (ECO route, third pass)
     -
     - ``port_mends.rst``
   * - top, T41c: T41b taken again to the end of its route (``a0e3ca4``)
     - ECO stage's route, stopped in its ninth pass (17 violations after the eighth)
     - -34.8 (ECO stage, before)
     - -82.2 (ECO stage, before)
     - +10.2 (ECO stage, before)
     -
     - 17 (ECO route, eighth pass)
     -
     - ``port_mends.rst``
   * - top, T42: T41's clock tree, stages from the global route on with ports at the rule's spacing
       from the straps (``601d867``)
     - ECO stage's route, stopped unfinished (detailed route 1 marker)
     - -11.4 (global route)
     - -13.5 (global route)
     - +15.0 (global route)
     - 4
     - 1 (detailed route)
     -
     - ``port_mends.rst``

Cell counts of the first synthesis and the lane choice are in ``cell_counts.rst``. Pictures of the
placed levels are in ``pictures/``.

Commits behind the figures: the lane counts come from the RTL of commit ``49912d5`` (its parent's
slice with ``LANES`` overridden); the partition placements on the final outlines and the top's
first placements from ``bce12ce``; the partitions' routed runs and sign-off from the flow of
``d8e335b`` on the RTL of ``bce12ce``; the top's hub runs from ``7559463``; the bench figures
(4,096, 32, 1,088, 32) from ``0ccb6a0``. The runs on the third outlines (the partitions' placements
and routes, the top's runs 5 to 7) and the coverage figures come from the flow, bench and RTL of
``ce9a595``, whose top RTL equals ``7559463``'s. The committed pictures are the placed levels, the
partitions on the third outlines placed and routed (``slice_routed.png``, ``rerank_routed.png``),
the top of run 6 and the top block after the clock tree (``top_cts.png``); the top has no routed
picture.

The partitions' routes and sign-off runs on the third outlines and the top's clock tree and global
route come from the RTL of ``0a57210`` and the flow of ``bcd129e``, whose scripts and settings
they were run with.

Runs of the latest pass, all on the RTL of ``0a57210``: the trial routes B0 to B4 ran on the flow
of ``c9840f8`` with the density, fence and band chosen by environment (``top_routing.rst``), which
``47c5ca3`` then fixed in the scripts. The partitions' final routes and sign-off runs come from the
flow of ``c59f036``. The top's run took placement, tree and global route from ``5acc658``, the
detailed route cap from ``b169dc4``, finishing from ``c59f036`` and the GDS merge from
``35c46fb``. A global route of the top on the fenced core and the older abstracts was started
first and stopped once B2 showed the fence to be the cause; it decided nothing and has no figure.
``signoff.csv`` is written by ``signoff run --record`` (the partitions' runs of this pass) and is
not edited by hand. The committed pictures of this pass are ``slice_routed.png``,
``rerank_routed.png`` and ``top_routed.png``.

Runs of the second top pass (T1 to T8, ``top_routing.rst``): T2 ran on the flow of ``c3956b1``
without its clock root and soft blockage, T3 to T7 on ``c3956b1`` (T6 and the lane and M7 variants
with the changes named in the record, not committed), and T8 on ``f5c88c8`` with the detailed route
stopped after pass six. All ran at eight threads on the RTL of ``0a57210``. ``pictures/top_routed.png``
now shows T8 after routing.

T8's finishing stage and GDS were run again on the flow of ``57b3d4a``, which renames the split
buffers' nets apart from their instances (``flow/top/names.tcl``); the sign-off run, flat timing,
insertion, scan, VT, IR and floorplan scripts ran on that database. Its figures in ``signoff.csv``
were written by ``signoff run --record``. P1 ran at eight threads from T8's
``2_4_pdn.odb`` with the change named in its record, in a scratch copy of the flow of ``57b3d4a``, and is
not committed. It has no committed picture: its database was not kept.

Runs of the third top pass (``top_floorplan.rst``, ``top_routing.rst``): every trial and T9 to T11
ran at eight threads (the trials side by side at three or four) on the RTL of ``6f88add`` (pair
banks) and on the partitions' views of the first pass, with the slice before its own clock trunk.
P2 and F1 ran on the RTL of ``0a57210``. The trials changed the flow by environment variables in a
scratch worktree, and what was kept went into the scripts. T11 ran on the flow of ``539d8d8`` (committed with
``runs/top_floorplan.rst``), and its sign-off run, flat timing, insertion, scan, VT, density and
floorplan scripts ran on that database; ``pictures/top_routed.png`` shows it
(``make picture``). The slice's own clock trunk was routed and signed off on the flow of
``67cc6b1``, and its figures in ``signoff.csv`` were written by ``signoff run --record``;
``pictures/slice_routed.png`` now shows it (``make picture WIDTH=360``). The placed trials P2, F1,
T9a to T9k and the routed T9 and T10 have no committed picture; their databases are kept only in
the build folder.

Runs of the fourth top pass (T12 to T15, ``top_routing.rst``) ran on a new machine with an empty
build folder, at eight threads on the RTL of ``6f88add`` and on the partitions' final views, the
slice on its own clock trunk. The slice (four threads) and the re-rank (six) were rebuilt from the
flow of ``96a57ba`` and signed off again with ``signoff run --record``. T12 and T13 ran the flow of
``96a57ba`` with the grid rows, the ``clk_ref`` buffer and, for T13, the global route's region
adjustment over the slices added. T15 ran the flow of ``0676ca6`` with finishing on its detailed
route, and its timing ECO ran the stage committed there; the commit after it takes the ECO out of
the chain again. ``pictures/top_routed.png`` now shows T15
(``make picture``), ``pictures/top_t16_routed.png`` shows T16, and ``pictures/rerank_routed.png`` now
shows the re-rank of this rebuild; the slice's rebuild drew the same picture as before. The trial placements on the partitions' placed views (grid, split step and
padding trials) ran at five threads in a scratch build folder and decided what the records say;
their databases were not kept.

Runs of the fifth top pass (T17 to T20, ``top_routing.rst``) ran at eight threads on the RTL of
``6f88add`` and on the partitions' final views, each in a scratch build folder from the floorplan.
T17 ran the regions that ``afae72b`` replaced, T18 the flow of ``afae72b``, T19 the flow of
``26eb13e`` to the clock tree and of ``447552b`` from the global route, and T20 the flow of
``e6e6264``. The ECO stage ran on T19's routed database with the flow of ``447552b``, and finishing
read its result; ``ce32535`` takes the ECO into the chain and is the flow that rebuilds this layout.
The sign-off runs of T18 and T19 ran the layout checks alone with ``--only`` and their own output
folders; the whole run on T19 with the ECO wrote the top's rows of ``signoff.csv``
(``--record``). ``pictures/top_routed.png`` now shows T19 with the ECO (``make picture WIDTH=320``).

Release 1.0 was rebuilt by ``make signoff`` from a clean clone of ``d891761`` with an empty build
folder, at the pinned thread counts, then ``make handoff`` and a ``signoff run --release`` of the
slice and of the re-rank in their own output folders. Its figures are in ``doc/release.rst`` and
were not recorded in ``signoff.csv``. The rebuild's routed levels are drawn in
``pictures/release_slice_routed.png``, ``release_rerank_routed.png`` (220 px) and
``release_top_routed.png`` (``make picture WIDTH=320`` on the clone's final databases, drawn after
the release).

T21 and T21b ran the ECO stage of this pass on T19's detailed route at eight threads, each in a
scratch build folder with T19's partition views, and T21b is the layout of record. T22 ran the same
stage on the release rebuild's top with that rebuild's partitions and was stopped in its detailed
route. The layout checks of T21 and T21b ran with ``--only`` in their own output folders, and their
figures were not recorded in ``signoff.csv``. ``make check-insertion``, ``check-flat``,
``top-check`` and ``check-vt`` ran on T21b. ``pictures/top_routed.png`` now shows T21b
(``make picture WIDTH=320``). The bump map was compared on T19 with the ECO by ``--only ir`` runs.

T23 to T26 ran the ECO stage of this pass on T19's detailed route at eight threads, each in a
scratch build folder, with the partitions' views written again at the 200 ps input slew budget
(T23 alone read the old views). T25a's whole sign-off run wrote the top's rows of ``signoff.csv``
(``--record``); T24's layout checks ran with ``--only`` in their own output folder. ``make
check-insertion``, ``check-flat``, ``top-check``, ``check-vt`` and ``check-scan`` ran on T25a, and
``check-insertion`` and ``check-flat`` on T24. ``pictures/top_routed.png`` now shows T25a
(``make picture WIDTH=320``).

T27 ran the stage of ``23208cd`` the same way; its whole sign-off run wrote the top's rows of
``signoff.csv`` (``--record``) after T25a's, and ``make check-insertion``, ``check-flat``,
``top-check``, ``check-vt`` and ``check-scan`` ran on it. ``pictures/top_routed.png`` now shows T27.

T28 (twelve threads), T29a and T29b (seven threads each, side by side) ran the ECO stage with the
grid drawn again (``ECO_GRID_SCRIPT=flow/top/regrid.tcl``) on T19's detailed route, each from a
git worktree of its commit (``8ef7222``, ``2e9ef4a``) in a scratch build folder, since a run that
reads the working tree picks up edits made while it runs (the first start of T28 stopped that
way). T29b's layout checks ran with ``--only`` in their own output folder from a worktree whose
build folder names T29b; their figures are not in ``signoff.csv``. T29b's routed top is drawn in
``pictures/top_routed_t29b.png`` (``make picture WIDTH=320``).

T30 (twelve threads, worktree of ``8a4478d``) was the layout of record until T32: its database was copied
into the build folder, its whole sign-off run wrote the top's rows of ``signoff.csv``
(``--record``) after T27's, and ``make check-insertion``, ``check-flat``, ``top-check``,
``check-vt``, ``check-scan`` and ``check-density`` (on T19's placement and on the ECO stage's
result) ran on it. ``pictures/top_routed.png`` now shows T30 (``make picture WIDTH=320``).

T31 (twelve threads, worktree of ``91c6ab1``) was stopped by the kernel in its detailed route when
T32's detailed route started beside it: two top routes do not fit in memory together. T32 (eight
threads, worktree of ``ad4ce2b``, ``DESIGN_CONFIG=flow/top/t19_eco.mk``) ran the ECO stage; the
swap stage and finishing then ran from a worktree of ``e3261d8``. Its database was copied into the
build folder, its whole sign-off run ended SIGNOFF PASS and wrote the top's rows of ``signoff.csv``
(``--record``), and ``make check-insertion``, ``check-flat``, ``top-check``, ``check-vt``,
``check-scan`` and ``check-density`` (on the ECO stage's result) ran on it. T33 reran the swap stage
and finishing from a worktree of ``a01a97d`` on a copy of T32's ECO database; it is the layout of
record, its whole sign-off run wrote the top's rows of ``signoff.csv`` after T32's, the same own
scripts ran on it, and ``pictures/top_routed.png`` shows it (``make picture WIDTH=320``; T30's
picture is kept as ``pictures/top_routed_t30.png``).

After T33's run, the slice's and the re-rank's whole sign-off runs (``signoff run
signoff/flurries_slice.toml -j 8 --record`` and ``signoff/flurries_rerank.toml -j 3 --record``,
own output folders, layouts unchanged) ran again on the same checkout and ended SIGNOFF PASS with
27 checks each; their rows of ``signoff.csv`` did not change. ``make check-ir`` passes on the three
levels' folders (slice 0.42% / 0.40%, re-rank 0.32% / 0.13%, top 1.26% / 1.19% / 0.62% / 0.27%).

The rebuild for the mended RTL (``port_mends.rst``) started from an empty build folder on a new
machine. The re-rank R2 ran from a worktree of ``2b98aaf`` (its RTL and flow unchanged since) and
its whole sign-off run from ``b355d47``; the slice R2a, R2b and R2c from worktrees of ``cf2f33a``,
``7e2d3e8`` and ``0339e2d`` (R2c from R2b's clock tree database), with R2b's sign-off run from
``7e2d3e8`` and R2c's from ``679a93f`` (``--record``); the top T34 from worktrees of ``979a1b4``
to ``21118df`` as listed in the record, on slice R2a's abstract and views. The slice's pin
placement follows its netlist, and 357 of R2c's 366 pins stand elsewhere than R2a's (compared in
the two LEF files), so the top has to be built again on the abstract of the slice it is signed off
with. The routed slice R2c and re-rank R2 are drawn in ``pictures/slice_routed_r2c.png`` and
``pictures/rerank_routed_r2.png``, and T34's first detailed route (``5_2_route.odb``, before the ECO
stage) in ``pictures/top_routed_t34.png`` (``make picture WIDTH=320``).

Slice R2d is R2c's route with the wire edit of ``1640378``, finished and its views written from that
commit; its whole sign-off run ran from ``49506bf`` (``--record``). The re-rank's whole sign-off run
was repeated from ``ac4605e`` (``--record``) on R2's unchanged layout. The top T35 ran from a
worktree of ``915be35`` (synthesis of ``979a1b4``, slice R2c's abstract, which is byte for byte
R2d's), its sign-off from ``8af38ad``. T36 ran from a worktree of ``11924e1`` on a copy of T35's
build folder from the ECO stage on, its wire edits and finishing from ``a211fe2``, and its whole
sign-off run from the main checkout at ``1a1c6e3`` (``--record``); T35's databases were kept
aside. T36 is drawn in ``pictures/top_routed_t36.png`` (``make picture``).

The top T37 ran from a worktree of ``dbe5c92`` at 8 threads through its detailed route, and its ECO
stage and finishing from ``cdedaae`` at 14 threads (T37a's ECO stage from ``ef30bef`` at 8). T37b
ran its ECO stage and finishing from a worktree of ``3f25fb4`` at 14 threads on a copy of T37's
build folder, and its whole sign-off run from the main checkout at ``3f25fb4`` (``--record``).
T36's databases were kept aside. T37b is drawn in ``pictures/top_routed_t37b.png``.

T37c ran its ECO stage and finishing from a worktree of ``5cf85c9`` at 7 threads on a copy of T37's
build folder (``DESIGN_CONFIG_top=flow/top/t37_eco.mk``), and its whole sign-off run from the main
checkout at ``5cf85c9`` (``--record``). T37c2 ran the same way from ``6aa02c1`` at 8 threads. T38
ran the chain of ``5cf85c9`` from the floorplan at 8 threads in a worktree of its own and was
stopped in its ECO stage; T37b's and T37c2's databases were kept aside. T37c3 and T37c4 ran like
T37c2 from ``3a40d53`` and ``fcf0795`` at 14 threads, T37c4 again at 8. T37c is drawn in
``pictures/top_routed_t37c.png``, T37c2 and T37c3 (not used) in ``pictures/top_routed_t37c2.png``
and ``top_routed_t37c3.png``, and T38's placement and six-pass detailed route (112 violations left)
in ``pictures/top_place_t38.png`` and ``top_route_t38.png`` (``make picture WIDTH=320``). T37c4 has
no database to draw.

T39 ran the chain of ``e4923e1`` from the floorplan at 8 threads in a worktree with a build folder of
its own, and its whole sign-off run (stopped in its deck check) from the main checkout at
``e4923e1``. T39b ran its ECO stage and finishing from a worktree of ``a761979`` at 7 threads on a
copy of T39's build folder, and its whole sign-off run (``-j 10 --record``), its own scripts and
``make handoff`` from that worktree; T40 ran the chain of ``a761979`` from the floorplan at 7
threads in a worktree of its own. T39 and T39b are drawn in ``pictures/top_routed_t39.png`` and
``top_routed_t39b.png`` (``make picture WIDTH=320``); T40's six-pass detailed route, before its unfinished ECO stage, is in
``pictures/top_route_t40.png``.
