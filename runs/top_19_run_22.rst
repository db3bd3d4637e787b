Engine top: runs 22 and 23, lower layers held back in the global route
========================================================================

Every detailed route since run top-17 converged more slowly than run 17's, and each kept most of its violations in the same band: the few microns directly below the K macro, and below P0 (runs top-18 to top-20b). Run 22 finds the cause in the global routes and tests a fix on run top-20b's cells. Run 23 takes the fix through the flow.

Cause
-----

We counted the horizontal wire segments that cross the line x = 439 um, through K, on run top-17's routed layout (its DEF, in 4 um bands of the spine's height). In all 2,848 wires cross there (M2 775, M4 764, M6 1,309), fewer than the 3,160 that the floorplan notes count from the RTL. Averaged over the free height above and below K, M2 holds 29% and M4 38% of its tracks, and M6 over K holds 70%. The wires do not spread over that height, though.

.. list-table:: Wires across x = 439 um in run top-17's routed layout, share of the band's tracks
   :header-rows: 1

   * - band (um)
     - M2
     - M4
     - M6
   * - 108 to 140 (nearer the south tiles)
     - 22 to 44%
     - 30 to 48%
     - 16 to 58%
   * - 140 to 144
     - 41%
     - 47%
     - 42%
   * - 144 to 148 (directly below K, whose edge is at 149.0)
     - 70%
     - 90%
     - 93%
   * - 148 to 232 (over K)
     - blocked
     - blocked
     - 19 to 90%
   * - 252 to 268 (nearer the north tiles)
     - 10% or less
     - 10% or less
     - 0%

Nearly all cells stand in the macros' band (149 to 233 um). Between 420 and 460 um the bands beside the tile rows hold about 1% cell area. On run top-20b's cells 2,284 nets have pins on both sides of K within its height, 2,002 of them shorter than 80 um (2,045 at V, about 1,000 at each P macro). Most are stages of the spine's east-west buses (the dO words to the D unit, the broadcast, the results and the write bus). K blocks M2 to M4, so each of them either takes M6 over K or turns round K's lower corner. The global router fills each gcell up to the share that the layer adjustment leaves, 85% on M2 to M6 in the top, and the shortest detour hugs the corner, so the band below K reached that share. The detailed router's markers after its fifth iteration sat in that band: 341 of 768 in run top-17 and 1,467 of 3,089 in run top-19, nearly all at 144 to 149 um across K's whole width.

Fix
---

The global route holds M2 to half its tracks, M3 to 70% and M4 to 75%, and leaves M5 and M6 at 85% (flow/top/grt_layers.tcl). M2 and M3 also carry every cell's pin access, which the router's gcell count does not see. The platform's own setting for ASAP7 is 75% on every layer.

Run 22: global route trial on run top-20b's cells
--------------------------------------------------

Run 22 reads run top-20b's final database (after the last hold repair), routes the whole design globally again with the new adjustments (3 threads) and routes it in detail with the main line's route stage (12 threads, last iteration 20, a marker report after every iteration). It is a routing trial only: the new global routes move the clock nets away from the routes that the balance was made on (as in runs top-11 and top-12), so its timing is not a candidate for sign-off.

.. list-table:: Run top-20b's cells, routed globally with 85% and with the new shares
   :header-rows: 1

   * - figure
     - run 20b
     - run 22
   * - overflow
     - 0
     - 0
   * - wire length
     - 3,720,185 um
     - 3,934,108 um
   * - demand on M2, M3, M4 (tracks)
     - 1,358,157, 1,356,921, 1,287,847
     - 1,050,355, 1,332,429, 1,431,295
   * - guides across x = 439 um, band 144 to 148 um (M2, M4, M6)
     - 135, 97, 64
     - 52, 54, 39
   * - detailed route violations after iterations 0 and 1
     - 71,759 and 21,975 (stopped)
     - 32,443 and 3,901
   * - detailed route, end
     - stopped after iteration 1
     - no violation after iteration 6, in 1 h 13 min

The band below K now carries no more guides than the bands below it. The detailed router left 32,443, 3,901, 2,367, 62, 8, 8 and 0 violations after iterations 0 to 6 and stopped there, after 1 h 13 min at 12 threads (peak 30.3 GB). Runs top-17 and top-19 had 60,166 and 65,431 violations after iteration 0 and 11,970 and 15,709 after iteration 1; run 17 ended its twentieth iteration with 53 after 3 h 47 min. After iteration 1 of run 22 no 25 x 10 um window held more than 120 markers, 1,767 of them on M2 and 1,104 on M3.

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3676954 um.
   Total number of vias = 1356646.
   [INFO DRT-0267] cpu time = 12:50:07, elapsed time = 01:12:55, memory = 23751.24 (MB), peak = 30260.46 (MB)

On run 22's global routes the registers of ``clk`` arrive from 830.7 to 996.4 ps (1% to 99%) against 798.7 to 870.9 ps in run top-20b, and setup is -342.9 ps at SS with hold -244.3 ps at SS and -213.0 ps at FF.

Run 23: the flow with the new shares
------------------------------------

Run 23 takes run top-20's synthesis, placement and clock tree (the main line's RTL and flow up to the tree are unchanged since) and runs the global route stages of the main line with the new shares (3 threads), then the detailed route (12 threads, last iteration 20).

.. list-table:: Global route stages at SS, run top-20 (85% on M2 to M6) and run 23
   :header-rows: 1

   * - figure
     - run 20 / 20b
     - run 23
   * - registers on the first global routes, 1% and 99%
     - 546.7 and 857.7 ps
     - 594.0 and 942.1 ps
   * - first balance target
     - 783.8 ps
     - 863.8 ps
   * - trunk taps on the first session's routes
     - 382.7 to 438.0 ps
     - 388.1 to 503.0 ps
   * - hold buffers, first and last hold repair
     - 11,157 and 3,942
     - 14,764 and 5,481
   * - final global routes: registers 1%, 50% and 99%
     - 798.7, 819.3 and 870.9 ps (20b)
     - 919.8, 933.1 and 999.2 ps
   * - final global routes: setup at SS (TNS)
     - -180.4 ps (-13.4 ns) (20b)
     - -119.7 ps (-23.4 ns)
   * - final global routes: hold at SS and FF (TNS at FF)
     - -41.0 and -48.4 ps (-1.3 ns) (20b)
     - -25.2 and -55.3 ps (-4.3 ns)
   * - cells, RVT share
     - 125,410, 84.9% (20b)
     - 130,763, 85.0%
   * - overflow, wire length
     - 0, 3,720,185 um (20b)
     - 0, 3,910,716 um

The shares cost clock insertion. With more signal wire on M5 and M6, the trunk's nets took other layers and detours (the root's net 151 um on M4, the west half's second stage 104 um of M5 jogs), and the trunk's taps came out up to 65 ps later, most in the west half (tap 3 at 503.0 ps against 438.0). The balance pads every group to the 90th percentile, so the registers' median rose by 114 ps, hold repair took 5,146 more buffers, and the stream input's data registers miss hold at FF by 18.9 ps (240 endpoints). The trunk still routes as ordinary clock nets. Routing it first, as designed wires on the upper layers, would keep it off the signals' detours.

Run 23's detailed route fell faster than run top-17's at first, slowed, and fell again from iteration 10: 47,292, 10,861, 8,550, 2,499, 1,784, 1,447, 1,347 and 1,323 violations after iterations 0 to 7 (run 17: 60,166, 11,970, 8,587, 1,677, 937, 768, 694 and 674), then 1,292, 1,256, 876, 644, 466, 286, 163 and 61 after iterations 8 to 15, 2 h 40 min after its start at 12 threads. Run 17 had 184 left after iteration 11 and 53 after iteration 20. In iteration 16 the kernel's out-of-memory handler ended the router (30 GB resident), while a CI run and run 24's global route ran beside it on the 47 GB machine, so no routed database of run 23 was saved. After iteration 3, 2,036 of its 2,499 markers lay below P0 (350 to 400 um by 149 to 166 um), where the cells fill 58% of the band (3,711 cells, 18,367 pins in 850 um²) while the rows below it, from 100 to 149 um, hold 2 to 9%. Run 23 has 5,350 more cells than run top-20b, most of them hold buffers, and 267 more BUFx2 in that band.

Run 24: a lower placement density (trial)
-----------------------------------------

The global placement's target density of 0.50 bounds the clusters that form round the SRAM pins, in a spine whose rows are otherwise nearly empty (the top's cells take about a tenth of them). Run 24 (branch r24-density, not merged) places the cells of run top-20's synthesis at a target density of 0.30, with everything else as in run 23, so that the cluster below P0 spreads into the empty rows below it. It ran at 3 threads beside run 23's detailed route.

After global placement the band below P0 holds 26% cell area (run top-20: 42%) and the rows from 140 to 149 um below it 27% (5%). On its first global routes the balance target is 834.9 ps (run 23: 863.8 ps) and the registers stand at 816.7 to 896.5 ps from 1% to 99% after the balance, with setup at -187.9 ps at SS (TNS -21.5 ns) after the first setup repair. After the tree the worst setup path was a reset leaf into a copy of the results root's clock gate enable (-342.8 ps), against -167.0 ps in run top-20. On its final global routes setup is -163.9 ps at SS (TNS -14.8 ns) and hold -25.9 ps at SS and -37.3 ps at FF (TNS at FF -1.0 ns), with the registers at 868.7, 891.2 and 938.0 ps (1%, 50% and 99%; run 23: 919.8, 933.1 and 999.2 ps). Its detailed route (12 threads, last iteration 20) took 1 h 06 min and left one violation, an M2 spacing to the V macro's east edge near its top corner (634.26, 229.37 um), with 31,802, 3,567, 1,654, 29, 9, 7 and 7 after iterations 0 to 6 and 1 from iteration 7 to the end (peak 30.0 GB). Its cells route as readily as run 22's, with the clock balanced on the routes that the detailed router takes. Its ECO and finish stages were started after the route. The machine that held its build folder was then replaced, and runs 22 to 24 were lost before they ended.

::

   violation type: Metal Spacing
   	srcs: inst:u_memories.u_v.u_macro net:net20813
   	bbox = (634.2640, 229.3740) - (634.2790, 229.3920) on Layer M2
   [INFO DRT-0267] cpu time = 11:30:10, elapsed time = 01:05:51, memory = 24592.32 (MB), peak = 30013.89 (MB)

What was not checked
--------------------

Run 22's routed database was not extracted or timed, since its clock nets had moved off the balance. The band figures come from one line through K (x = 439 um) on run top-17's DEF and from the global route guides of runs 20b and 22; the lines through V and the P macros were not counted. Run 23's detailed route was lost in iteration 16, so no ECO, sign-off or own check was run on it. Run 24's routed database was lost with the machine before it was extracted, timed or signed off. Run top-25 (runs/top_20_run_25.rst) takes its placement density into the flow.
