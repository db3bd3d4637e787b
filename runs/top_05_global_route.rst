Engine top global route
=======================

Run 6 continued from its clock-tree database (run record *Engine top clock tree on a balanced trunk*) into global routing, flow/top/global_route.tcl, with signals on M2 to M7 and clock nets on M4 to M7.

First attempts
--------------

The first global route at the stock adjustment of 0.25 ran its 30 overflow iterations and then began them again, twice, without ending. A probe at an adjustment of 0.10 and three iterations, allowed to finish with congestion, gave the picture:

.. list-table:: Probe congestion report (adjustment 0.10)
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - M2
     - 22.6%
     - 5,505
   * - M3
     - 18.7%
     - 26,696
   * - M4
     - 24.0%
     - 4,246
   * - M5
     - 11.0%
     - 49,255
   * - M6
     - 24.5%
     - 4,492
   * - M7
     - 1.7%
     - 7,655
   * - total
     - 17.4%
     - 97,849

Three causes were found in the report and the log:

* Over the tile rows only M7 is open, and every gcell crossed by an M7 supply strap has no M7 capacity left. 91 of the 846 pins on the north and south edges (scan ports, ``start``, ``done``, the AXI channels and the clocks) stood on the tracks of those straps, so their wires could step neither sideways nor to another layer. About 9,200 of the reported overflow entries over the tiles belong to ``scan_in`` and ``scan_out`` nets alone.
* The tree builder gives clock nets a non-default rule. When the router drops one of them to relieve congestion (GRT-0273, 24 times in the probe), it starts its overflow iterations again from the first, which explains the restarts.
* The remaining overflow is horizontal, in two bands beside K and V (x 420 to 460 um and 600 to 640 um, y 135 to 145 um and 220 to 230 um), where the spine's east-west buses meet the two macros of the worst cut. Over the macros only M6 crosses.

Fixes
-----

* The global route stage moves every M7 edge pin that lies on a strap's track to the nearest free track before pin access. The floorplan's pin placement should keep clear of the straps in the first place. That needs a new floorplan and was left for the next top rebuild.
* The stage takes the non-default rules off the 618 clock nets that carry one before routing.

Second attempt
--------------

With both fixes, a run at an adjustment of 0.15 and ten iterations, allowed to end with congestion, left 32,831 overflow (M2 13,792, M3 6,078, M4 5,990, M5 4,776, M6 543, M7 1,652). Of the 19,132 congested gcells that its report lists, the overflow of those with no capacity at all makes up 19,016 of 24,035. They lie in the band along the north edge over the north tiles and at the west end of the spine. Over a tile only M7 is open, and the router held back part of it by the adjustment (0.15 in this run). Where the scan ports are on neighbouring tracks, a gcell holds more pins than its reduced capacity, although each wire has a separate track. The router then tries sideways steps where there is no horizontal layer. On the global routes setup was -567.8 ps at SS (TNS -565,813) and hold -188.4 ps, against -190.4 ps and -90.0 ps on placement estimates after the tree.

The stage now keeps M7's whole capacity and uses 0.15 on M2 to M6.

Third attempt
-------------

With M7 at its whole capacity and 0.15 on M2 to M6, the stage ran its 30 iterations and stopped with GRT-0116, writing 5_1_grt_failed.odb:

.. code-block:: text

   M2   5717439  1365627  23.89%  5 / 0 / 20334
   M3   6763749  1513594  22.38%  1 / 6 / 11166
   M4   5329786  1338281  25.11%  5 / 0 /  3704
   M5   5429736   758108  13.96%  1 / 5 /  4762
   M6   4151684  1153304  27.78%  5 / 0 /   923
   M7   5310989   128617   2.42%  1 / 5 /  1323
   Total                  19.13% 18 / 16 / 42212

The overflow of gcells without capacity is still 20,060 of the 22,194 that the report lists. Most of it is now at the west end, over the west half of tile 0 and beside the stream port's fixed flops (x 0 to 80 um, y 40 to 160 um), and along the north edge. The router leaves the crowded stream port region, where the port and FIFO flops fill the rows to the west pins, through gcells over the tile, where no layer below M7 is open.

Next
----

* Place the north and south edge pins in the floorplan at least two M7 tracks apart and clear of the straps, so that the global route stage needs no pin moves.
* Give the stream port region room: fewer rows filled by the fixed flops, or a wider port region, with the west pins spread over the whole spine height.
* Then route again and read the timing on the global routes. The second attempt showed -567.8 ps at SS there, which needs a diagnosis of its own.
* Detailed route, GDS, the top's sign-off run, flat timing and the top's hand-off views follow. None of them has been run.
