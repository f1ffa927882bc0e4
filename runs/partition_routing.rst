Partitions from placement to GDS: first full pass
=================================================

Both partitions were taken by ``make layout-slice`` and ``make layout-rerank`` from global
placement through the clock tree, scan stitching, timing repair, global and detailed routing,
fill, the final database, the GDS and the timing views for the top, and then through a whole
``signoff run``. Both runs end ``SIGNOFF FAIL`` with 21 checks passed; every miss is in
``signoff/pending``. Figures that rest on the SRAMs' typical-only views are estimates.

Scan and clock tree
-------------------

The first slice run stitched the chains by location before the tree and needed 2,843 hold
buffers, most of them on scan links between distant leaves. Building the tree first and stitching
by clock leaf, with each SRAM on a leaf buffer of its own, cut that to 789. The chains are 2,285 and
2,289 flops in the slice and 1,543 and 1,545 in the re-rank.

Layout faults found and fixed
-----------------------------

* Four of the slice's east-edge M6 ports lay on or beside an M6 strap::

    shorts: VDD to fill_data[74] on M6 at 168.464 141.703 um
    rule/M6.S.1 4 of 'Min. vertical spacing between M6 : 32nm'

  The global-route stage now steps such ports along the edge by whole M6 tracks.
* The scan enable was repaired against the global-route estimate with no margin
  (``433 pins over; worst ... /SE 0.4164 ns``). A 25% slew margin brought it to 20 to 61 pins up to
  0.408 ns, still over the 0.32 ns limit.
* The re-rank's global route overflowed (238) between the list SRAM and its north ports; with no
  layer derate and the congestion left to the detailed router it routed with 0 violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice (174.96 x 149.85)
     - re-rank (99.792 x 174.15)
   * - setup slack, SS / hold slack, FF
     - +8.3 / +11.1 ps
     - +57.0 / +0.5 ps
   * - mean clock latency, slow
     - 254 ps
     - 204 ps
   * - clock skew / port-register skew
     - 62 / 21 ps
     - 41 / 28 ps
   * - detailed-route violations, first pass to end
     - 8,058 to 0
     - 5,587 to 0
   * - DRC, LVS, routing
     - pass
     - pass
   * - utilization, signal wire
     - 52.7%, 262 mm
     - 53.8%, 163 mm
   * - static IR drop, VDD (limit 0.6%)
     - 2.46%
     - 1.39%
   * - power on the workload
     - 59.8 mW
     - 40.7 mW

Open after this pass: the scan enable's slew, the IR drop (the grid reaches the SRAMs' M4 supply
pins only through thin M5 straps, and the re-rank's M6 straps stop short of its north edge), one
slice clock pin at 67 ps against 60 ps at the typical corner, the re-rank's gate simulation (an
assertion of the slice's candidate FIFO fires when the re-rank runs as its netlist, while the RTL
passes), allow entries for three ports that the interface fixes or leaves unread, coverage (the
coverage build of the bench stops in the C++ assembler) and the mutant scores.

Partitions on the third outlines
--------------------------------

Both partitions were placed again on the outlines of the third floorplan derivation, with a denser
grid (M5 straps every 2.7 um and M6 every 5.4 um, the M6 set centred on the core, M5 straps every
1.08 um over each SRAM), a scan enable tree built by location (at most 24 sinks a leaf buffer), a
clock slew cap of 60 ps and, in the re-rank, a hold margin of 25 ps and the list SRAM 8.64 um below
the north core edge. Timing is from the flow's own reports at the slow corner.

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - re-rank
   * - placement
     - 51.6%, WNS +134.7 ps (ideal clocks)
     - 50.6%, WNS +102.9 ps
   * - clock tree, scan stitching, repair
     - WNS +7.0 ps, hold +15.0 ps, chains 2,291 and 2,283
     - WNS +59.5 ps, hold +25.0 ps, chains 1,546 and 1,542
   * - global route
     - WNS -6.0 ps
     - WNS +0.4 ps, hold +22.3 ps
   * - final, flow extraction
     - WNS +0.5 ps, hold -6.7 ps, 53%
     - not reached (detailed route stopped by its 70 minute time limit)

The slice's sign-off run on this layout failed (setup -9.2 ps, hold +0.9 ps, 14 checks passed); its
failure lines, among them ir and electrical, have not been read, so it is not yet known whether the
new grid and the scan enable tree removed the IR drop and slew misses. Its slack is worse than on
the previous outline (+13.3 / +11.1 ps), and the cause has not been found. The re-rank has no
routed database on the new outline. The figures of the previous outline stay in the tables above
until both partitions are routed again.
