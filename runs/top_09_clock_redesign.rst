Engine top: clock balanced on its global routes, reworked grid, post-route ECO
==============================================================================

Run 10 is the first full build of the RTL with a leaf for each spine region (run record *Engine top: an advance and reset register for each region of the spine*). It brings the redesigned clock distribution of the floorplan document (Clocks), the M7 grid over the tiles' pin middles (floorplan document, Drop below M9), a tie cell beside each constant load, the die at its frozen height and a post-route ECO stage. Everything ran from make at 8 threads, and detailed routing at 12.

Floorplan and placement
-----------------------

The die came out at 1,065.20 x 380.70 um in runs 7 and 8, one row over the frozen outline, because the sum of the spine's and the tiles' heights was rounded up by a floating-point error. The floorplan now rounds with a tolerance and the die is 1,065.20 x 380.43 um (405,235 um², the outline goal). Placement ends at -12.8 ps (TNS -26.9 ps) at SS with ideal clocks (run 9: -96.5 ps). ``repair_tie_fanout`` gave each constant load a separate tie cell, 34 low and 32 high.

Clock tree
----------

The ``axi_clk`` branch of five BUFx24 stages with the trunk's stage lengths gives 315 ps on placement estimates, and 17 BUFx4 make up the rest to ``clk``'s mean (29 before). The tree stage now repairs setup only:

.. code-block:: text

   Slack after the tree ss: setup -336.6 ps (TNS -108377.9), hold -145.6 ps (TNS -57566.0)
   Slack after repair ss: setup -236.6 ps (TNS -1037.1), hold -138.9 ps (TNS -55236.2)

Balance on the global routes
----------------------------

Global routing ended without overflow (11 min). On the routes the sinks of both clocks, tiles at their pin plus 230 ps, spread as below, and four rounds of the balance took the 1st to 99th percentile from 197 to 60 ps:

.. code-block:: text

   Clock arrivals on global routes: 19741 sinks, 848.5 to 1143.8 ps, 1% at 866.6, 50% at 969.0, 99% at 1063.6 ps
   Clock balance target: 1026.6 ps at SS
   Clock balance round 1: 4057 buffers added, 0 taken out, 84 late drivers made larger, 25.0 ps a buffer
   Clock balance round 2: 116 buffers added, 327 taken out, 88 late drivers made larger, 26.1 ps a buffer
   Clock balance round 3: 167 buffers added, 57 taken out, 26 late drivers made larger, 26.3 ps a buffer
   Clock balance round 4: 58 buffers added, 164 taken out, 19 late drivers made larger, 27.7 ps a buffer
   Clock arrivals after round 4: 19741 sinks, 983.9 to 1080.6 ps, 1% at 1008.3, 50% at 1024.8, 99% at 1068.6 ps

.. list-table:: Clock arrivals at SS on the global routes, all sinks of both clocks
   :header-rows: 1

   * - stage
     - earliest to latest
     - 1st to 99th percentile
   * - run 8, routed layout (before)
     - 629.7 to 1,119.8 ps (tile pins at the pin)
     - 824.4 to 1,065.9 ps
   * - run 10, global routes, before the balance
     - 848.5 to 1,143.8 ps
     - 866.6 to 1,063.6 ps
   * - run 10, after the balance
     - 983.9 to 1,080.6 ps
     - 1,008.3 to 1,068.6 ps
   * - run 10, after hold repair and rerouting
     - 967.3 to 1,205.3 ps
     - 997.8 to 1,134.9 ps

The balance met the floorplan's budget (60 ps from 1% to 99%, 100 ps earliest to latest) on the global routes, and the repair that followed undid part of it. The repair legalised all cells and the router routed again every net that moved, clock nets among them, and the late tail came back. The next run balances once more after the repair.

It took three tries to get there. The first development run skipped 539 of the 1,765 clock nets, whose bracketed names OpenSTA gives without the database's escapes, and the groups are now keyed by the database's names. On placement estimates the fixed balance took the 1st to 99th percentile from 139 to 57 ps. A variant that moved each late group's driver one level up the tree made the spread worse (99th percentile from 1,124 to 1,452 ps in four rounds), because the grandparent's added load slowed every sibling group, and it was not kept.

Timing repair on the global routes
----------------------------------

The stage wrote the global routes' parasitics to SPEF and read them back over placement estimates, so that the resizer would estimate only the nets it changed. It did not work as intended. The resizer estimated all nets again on its first call and therefore repaired against placement estimates. The figures on the global routes after the repair are those of before it.

.. code-block:: text

   Slack on global routes, before repair ss: setup -391.3 ps (TNS -276439.6), hold -143.2 ps (TNS -53986.8)
   Slack after repair, estimated ss: setup -288.8 ps (TNS -1277.7), hold -143.2 ps (TNS -34022.9)
   Slack after global route repair ss: setup -366.8 ps (TNS -277824.1), hold -124.7 ps (TNS -45329.8)
   Slack after global route repair ff: setup -41.6 ps (TNS -77.6), hold -98.4 ps (TNS -52896.5)

Repair added 1,089 slew buffers, 170 setup buffers, 2,000 resized cells and 12,574 hold buffers. The worst path on the global routes is a broadcast select flop driving the west half's partial sums through six buffers on long wires, stages of 100 to 190 ps each at slews under 70 ps. The placement estimate's wire resistance (32 ohm a micron) is well under that of the M2 and M3 that the router gives such nets. The next run routes with ``-resistance_aware`` and repairs on the global routes' own parasitics.

Post-route ECO, trial on the tile
---------------------------------

The ECO stage was first written as a repair on extracted parasitics followed by incremental detailed routing. On the routed tile the detailed router, given the database read back from disk, routed every net again from track assignment on, at 16 GB (the tile's normal route needs 3 GB). The stage would therefore double the top's routing time and memory. The resizer's own threshold-voltage sequence (``repair_timing -sequence vt_swap``) stopped with a segmentation fault. The stage now swaps the RVT cells of failing setup paths at SS to LVT on the extracted wires, round by round. This keeps each route, because the swapped cells have the same outline and pins. On the tile with a 25 ps margin it swapped one cell and took the setup slack from -3.6 to +20.5 ps on the flow's constraints. Hold, slew and capacitance buffers need routing and are left to the global route stage.

North edge
----------

Two top-level M6 obstructions over the tiles' edges were tried in development runs, against the six router violations of run 8 at the north edge. Covering each tile up to the die's edge closed the tiles' side margins too and left 4 gcells of overflow on scan port nets. Strips of 1.2 um along the die's edges alone left 16 gcells of overflow on M6 in the side margins, where the scan port jogs moved. Neither was kept, and run 10 routes the north edge as run 8 did.

Detailed route, ECO and finish
------------------------------

Detailed routing took 1 h 55 min at 12 threads and ended with no violation (41,365 after the first iteration, 6,399 after the second, 166 after the fourth). The north edge's scan port wires routed cleanly this time, with no obstruction, on the new M7 grid and pin positions. On the extracted wires the ECO swapped 7,269 cells to LVT in seven rounds:

.. code-block:: text

   Slack routed, before the ECO ss: setup -406.5 ps (TNS -345508.4), hold -149.6 ps (TNS -64797.0)
   Slack after the ECO ss: setup -293.6 ps (TNS -137622.8), hold -149.6 ps (TNS -65529.2)
   Slack final ss: setup -341.9 ps (TNS -138338.4), hold -149.6 ps (TNS -50668.5)
   Slack final ff: setup -58.0 ps (TNS -111.7), hold -116.7 ps (TNS -65735.9)

The final figures are after fill and with the constraints read again on the extracted wires. The Vt mix is RVT 84.5% and LVT 15.5% of 111,381 cells.

.. list-table:: Routed layout, run 8 (before) and run 10 (after)
   :header-rows: 1

   * - figure
     - run 8
     - run 10
   * - setup at SS, extracted
     - -435.1 ps (TNS -471,474)
     - -341.9 ps (TNS -138,338)
   * - hold at SS and FF
     - -118.9 and -86.8 ps
     - -149.6 and -116.7 ps
   * - router violations
     - 6
     - 0
   * - register skew at SS (clock tree check, tiles at pin plus insertion)
     - 490.0 ps, tile pins at the pin
     - 320.6 ps, 1% to 99% 209.9 ps
   * - clock pins over 100 ps at SS
     - 415
     - 354

Hold is worse because it was repaired on placement estimates. The clock tree check (``make check-clock-tree``) fails at the top in every corner. The worst slew is 245.0 ps at the second stage of the ``axi_clk`` branch, a BUFx24 driving 134 um of default-width wire, and the registers spread over 320.6 ps at SS. The tile passes. ``make check-route`` and ``make check-vt-mix`` pass.

Next
----

- Balance the tree again after the hold repair, with the repair's cells legalised without moving clock cells, and route the clock nets before the signal nets.
- Repair timing on the global routes' own parasitics, with ``-resistance_aware`` routing to put the long nets on M5 to M7.
- Split the trunk's and the ``axi_clk`` branch's 134 um stages with a repeater each, for the clock slew limit.
- Bring in the centred M7 pair and M8 at 5 um (floorplan document, Drop below M9).

Sign-off
--------

``make signoff-top`` on run 10 took 1 h 52 min at 8 threads and ended SIGNOFF FAIL, with its figures recorded in runs/signoff.csv. Routing, LVS, DRC (835 of 4,173 windows), IR drop and size now pass, against run 8:

.. list-table:: Sign-off of the routed top, run 8 (before) and run 10 (after)
   :header-rows: 1

   * - check
     - run 8
     - run 10
   * - setup at SS, TT, FF
     - -435.1, -195.0, -46.3 ps
     - -340.9, -160.6, -57.0 ps
   * - hold at SS, TT, FF
     - -118.9, -87.4, -86.8 ps
     - -149.6, -124.7, -116.7 ps
   * - port register skew at SS
     - 132.0 ps
     - 87.0 ps
   * - clock pin slew at TT
     - 383.6 ps
     - 215.8 ps
   * - slew pins over at SS
     - 3,415
     - 1,982
   * - static IR drop
     - 1.997% VDD, 2.014% VSS
     - 1.425%
   * - routing and LVS
     - 6 violations, 2 shorts
     - clean

The register comparison (rtl) fails on 2,784 registers of the D unit's group sum, where 245 registers of the RTL and 224 of the netlist have no partner. The equiv and gatesim checks pass on the same netlist. The cause, found afterwards, is Yosys packing inferred memories two words to a row, so that the netlist's register names named other registers of the RTL (run record *Engine top: trunk as designed, hold repaired on the global routes*). The outline goal fails by 0.56 um², since the frozen outline is 405,235.56 um² and the locked goal 405,235.

Flat timing (``make flat-timing``) was run on run 10's netlists afterwards and fails:

.. code-block:: text

   Flat setup func ss: worst slack -359.8 ps, u_broadcast.g_quarter[3].data[162]$_DFF_P_/QN to g_tile[11].u_tile/data_q[162]$_DFF_P_/D
   Flat hold func ss: worst slack -149.6 ps, u_broadcast.root_data[62]$_DFF_P_/QN to u_broadcast.g_quarter[3].data[62]$_DFF_P_/D
   Flat hold func ff: worst slack -116.7 ps, u_broadcast.root_data[166]$_DFF_P_/QN to u_broadcast.g_quarter[3].data[166]$_DFF_P_/D
   Flat hold shift ff: worst slack -76.0 ps, u_job_control.job_amax[4]$_SDFFE_PP0P_/QN to u_axil.job_amax_copy[4]$_SDFFE_PN0P_/D
   Boundary hold into the tiles: worst slack -3.9 ps, scan_in[179] to g_tile[8].u_tile/result_out[27]$_SDFFE_PN0P_/SI

Into the tiles, setup is 18.9 ps worse than sign-off reads with the tile's views.
