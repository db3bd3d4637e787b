Engine top: run 17, leaf nets of their own under the clock tree
================================================================

Run 17 takes run 16's synthesis, placement and clock tree (the main line's RTL with all five changes after run 13) and builds the global route stages again with three flow changes: the registers of mixed clock nets move to leaf buffers of their own before the first global route, a balance round that widens the spread is taken back, and the final global route leaves room below the two short P macros. Its build folder is /var/cache/attnbwd-build/top17, made from run 16's databases up to 4_cts.odb, at 8 threads.

Why the clock moved when the design was routed again
----------------------------------------------------

In run 16 the first global route session balanced the registers to 127 ps (1% to 99%), and the third session, which routes the whole design again after hold repair, measured 217 ps before its own balance (874.2 to 1,091.2 ps at SS, latest register 1,215.3 ps). We loaded run 16's hold repair database in a session of its own, measured it with the first session's SPEF (873.9 to 999.6 ps, so the hold repair had left the clock as it was), routed it again in full and compared each sink group's mean arrival before and after. The groups that moved most were::

   clknet_leaf_26_clock_trunk_tap4_clk_regs       957.1 -> 1215.3 ps  (2 sinks)
   clknet_1_0_0_clock_trunk_tap4_clk_regs         904.2 -> 1143.3 ps  (1 sink)
   clknet_2_2__leaf_u_results.root_clk_copy8      930.9 -> 1140.1 ps  (8 sinks)
   clknet_4_8__leaf_u_broadcast.u_west_gate...    894.1 -> 1067.1 ps  (12 sinks)

The net ``clknet_1_0_0_clock_trunk_tap4_clk_regs`` is a branch of a tap's tree: a BUFx24 drives 16 buffers of the level below and one register. Its global route guides held 91 um on M6 and 80 um on M7 before, and 159 um on M3, 101 um on M4 and 32 um on M5 after, and the leaf buffer below it went from 882.5 to 1,214.6 ps. The global router keeps a clock net within the clock layers (M5 to M7 here) only while no register clock pin hangs on it (``clockHasLeafITerm`` in its source); a clock net with a register on it is routed as a signal from M2 upwards, and its route follows the congestion of the moment. In run 16's tree 190 nets drove buffers and registers together, and 15 more drove buffers and gates. Counted over all clock nets, nets of buffers alone had about 4 um of guides on M2 to M4 each (the pin stubs), and the mixed nets 38 um each.

The fix splits each mixed net before the first global route: its registers and load cells move to a new buffer at their centre (BUFx4 up to 6 sinks, BUFx6f up to 12, BUFx12f up to 24, BUFx16f above), legalised before routing. On run 16's tree this made 237 leaf buffers for 1,712 sinks, and no mixed net was left.

Run 16's balance also spread the registers again after its first round (84 ps after round 1, 90, 112 and 127 ps after rounds 2 to 4). A round after the first that widens the spread by more than 2 ps is now taken back, and the balance stops.

First global route session
--------------------------

.. list-table:: First global route session at SS, runs 16 and 17
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - registers on the first global routes, 1% to 99%
     - 715.8 to 945.3 ps
     - 719.3 to 984.4 ps
   * - after round 1 of the balance
     - 842.8 to 926.5 ps (84 ps)
     - 889.0 to 987.7 ps (99 ps)
   * - after the last round
     - 877.4 to 1,004.0 ps (127 ps)
     - 940.8 to 975.3 ps (34.5 ps)
   * - all registers after the balance
     - 871.7 to 1,019.4 ps
     - 926.1 to 1,012.2 ps
   * - setup before repair
     - -394.9 ps
     - -460.3 ps
   * - setup after repair (TNS)
     - -167.4 ps (-31.4 ns)
     - -160.2 ps (-30.1 ns)
   * - hold at SS and FF after the session
     - -178.2 and -145.8 ps
     - -123.6 and -99.0 ps

No round of run 17's balance was taken back: rounds 2 to 4 gave 36.6, 34.8 and 34.5 ps. Setup before repair is worse because the registers now arrive 85 ps later on the median (959.2 against 896.9 ps) and the results path's launch registers lost the late clock that helped them.

Hold repair
-----------

The second session found hold at -127.2 ps at SS and -96.6 ps at FF on the first session's routes and added 5,575 slew buffers and 12,666 hold buffers (run 16: 5,363 and 13,625). The failing endpoints by class on those routes at FF (3,517 endpoints in 688 classes) start with the stream input's data registers (256 endpoints, -88.1 ps; -127.2 ps at SS), the result write data into the dK and dV macros (about 270 endpoints, -24 to -42 ps), the AXI configuration copies into ``clk`` (four classes of 32, -68 to -74 ps) and the D file into the broadcast quarters (109, -49.1 ps). The number of hold buffers therefore follows the tree's insertion (about 960 ps at SS) and the derate on it more than the skew between registers.

Full route after hold repair
----------------------------

The third session routed the whole design again (M2 to M4 at half capacity below the two P macros, see below) and measured the registers at 900.0 to 1,015.1 ps from 1% to 99% (115 ps), against 217 ps in run 16 at the same point. A second full route of the same database in a session of our own, without the lower capacity below the P macros, gave 75 ps. The groups that still moved are leaf nets, which the router takes as signal nets: ``clknet_2_3__leaf_u_results.root_clk_copy1`` (a BUFx24 and ten registers within 42 x 39 um) had 18 um of M2, 48 um of M3 and 39 um of M6 before and 61 um of M2 and 106 um of M3 after, and arrived 69 ps later. The branch net above the split leaf of run 16's worst group now stays on M5 and M6, but its M5 length went from 173 to 345 um, and its subtree arrived 81 to 93 ps later. The leaves are therefore the next step: smaller sink clusters, so that less of each leaf's wire is on M2 and M3.

The second balance brought the registers to 37.7 ps. Its second round widened them to 43.6 ps and was taken back. Setup repair on these routes took 32 minutes at 8 threads and brought setup from -370.4 to -274.8 ps at SS. The fourth session added 1,962 slew buffers and 2,740 hold buffers.

.. list-table:: End of the global route stage at SS (FF for hold where marked), runs 15 and 17
   :header-rows: 1

   * - figure
     - run 15
     - run 17
   * - setup (TNS)
     - -270.9 ps (-90.2 ns)
     - -194.8 ps (-32.5 ns)
   * - hold at SS and FF
     - -31.1 and -50.9 ps
     - -54.8 and -59.7 ps
   * - registers, 1% to 99%
     - 977.5 to 1,081.3 ps (104 ps)
     - 978.3 to 1,015.7 ps (37.4 ps)
   * - all registers
     - up to 1,190.4 ps
     - 933.7 to 1,103.8 ps
   * - cells, RVT share
     - 126,766, 85.8%
     - 122,650, 84.4%
   * - global route overflow
     - 0
     - 0

Every failing hold endpoint at FF but 122 is a stream input data register (256 endpoints, -59.7 ps). In the report the input delay counts from the reference register's clock at 543.5 ps at FF, and the capturing register's clock arrives at 638.3 ps, 95 ps later. We have not yet traced why these two registers stand so far apart at FF. The worst setup classes are the east select flops into the east partials (212 endpoints, -194.8 ps), the broadcast quarters into the tiles' ``bcast_data`` (140, -92.5 ps), the output FIFO's select into ``stream_out_data`` (144, -34.3 ps), ``u_job_control.block_count`` into the stream input's look-ahead flags (15, -154.1 ps) and the results lane values (48, -102.2 ps).

Room below the short SRAMs
--------------------------

Run 15's detailed route stopped with 3,555 of its 4,554 violations below P0. Counting cells in that window (340 to 410 um, 140 to 180 um) on the global route databases, run 13, which routed clean, had 37 long-wire buffers and 513 hold buffers there, and run 15 had 572 and 893. The third session now gives M2 to M4 half their capacity in a box below each P macro that reaches 14 um past its pin edge and 10 um up its side (352.7 to 400.0 um by 149.0 to 176.3 um below P0, mirrored below P1). Whether that is enough is for the detailed route to show.

Smaller leaf clusters, a trial
------------------------------

To see whether smaller leaves hold the clock through a full reroute, we built the clock tree again from run 16's placement with sink clusters of 10 registers within 20 um (the flow uses 20 within 40 um) and ran the first global route session on it (build folder top18, branch not merged). The balance ended at 50.6 ps from 1% to 99% (913.6 to 964.2 ps, 27 ps less insertion than run 17), and setup after repair was -162.5 ps at SS (TNS -20.9 ns against run 17's -30.1 ns). In a session of our own we then routed that database again in full, as the third session does:

.. list-table:: Leaf cluster trial, first session's database routed again in full (SS)
   :header-rows: 1

   * - figure
     - on the first session's routes
     - after a full reroute
   * - registers, 1% to 99%
     - 910.2 to 961.0 ps (50.8 ps)
     - 853.4 to 961.6 ps (108.2 ps)
   * - register clock pins over 100 ps of slew
     - 150 (worst 327.0 ps)
     - 296 (worst 434.4 ps)

Smaller leaves did not hold the clock, and the groups that moved most now moved earlier, by up to 122 ps. Their cause is in the nets above the leaves, which keep to M5 and M6 in both routes: in the first session ``u_broadcast.east_clk_copy2`` (two pins 23 x 5 um apart) had 103 um of M5 and 39 um of M6, and ``delaynet_239_clk`` (117 x 19 um) 112 um of M5 and 140 um of M6. After the full reroute they had 18 and 25 um, and 29 and 120 um. These nets were routed again inside the balance's incremental sessions, and the incremental router took long detours on the clock layers, which the balance then measured and matched. A full route straightens them, and the groups below them arrive earlier. The balance therefore needs clock routes that the full route keeps, for example the clock nets routed once in full after the balance's last edit and measured again before hold repair.

Detailed route
--------------

``make top-gds`` started the detailed route from the final global route database at 12 threads (peak 31.3 GB). The violations after each iteration were 60,166, 11,970, 8,587, 1,677, 937, 768, 694, 674, 638, 537, 320, 233, 188, 184 and 169 (run 15: 73,882, 20,618, 16,679, 6,397, 5,088, 4,554 and 4,233 when it was stopped). The window below P0 that had stopped run 15 held 97 of the 768 violations after the fifth iteration. The rest gathered at the narrow 256x128 macros: 341 in the 25 um square below K's pin corner (425 to 450 um by 125 to 150 um) and 218 along V's pin edge (600 to 650 um by 150 to 200 um), mostly shorts and end-of-line keep-outs on M4 and M6.

The last iterations took about ten minutes each and gained less and less, and the first try was left running when the session ended, which stopped it. On the report after the eleventh iteration (320 violations), 140 sat on M6 over V between 170 and 180 um north, and 64 on M2 to M4 just below K's south-west corner (430 to 440 um by 140 to 150 um).

The second try ran the same stage again from build/top17/5_1_grt.odb at the start of the next session, with the flow of commit 36d4f84 (the last before c5bb129, so that the global route stages kept their stamps) and the last search-and-repair iteration set to 20 (``TOP_ROUTE_END_ITER=20``, commit aa95ee3). At 12 threads the router repeated the first try's counts exactly up to the fifteenth iteration and went on to 162, 160, 431, 64, 55 and 53 violations. It took 3 h 47 min, with a peak of 30.8 GB. Of the 53 left, 50 are on M4 to M6 over V and beside its west edge (600 to 650 um by 150 to 190 um, 22 shorts and 9 end-of-line keep-outs on M6, 5 cut spacings on V5), and one is at K's corner. The engine's M6 supply straps cross V at about 175 um, where the macro grid joins its M5 straps to them.

ECO and final database
----------------------

The ECO stage stopped twice with a segmentation fault in OpenSTA's path expansion (``sta::PathExpanded::expand``, from ``get_property`` on the points of the failing paths), before its first swap. It now picks the RVT cells whose outputs have negative setup slack at SS and at least 10 ps of hold slack at every corner, a round at a time (commit fae0fb1), and reads the SDC again after the extracted parasitics (commit e8dc5a2). Both changes were taken into this run.

.. list-table:: Extracted routes at SS and FF, run 17 (flow's own view)
   :header-rows: 1

   * - figure
     - routed, before the ECO
     - after the ECO
     - final database
   * - setup at SS (TNS)
     - -204.5 ps (-82.3 ns)
     - -183.5 ps (-25.5 ns)
     - -183.5 ps (-25.1 ns)
   * - hold at SS (TNS)
     - -52.7 ps (-0.55 ns)
     - -52.7 ps (-0.98 ns)
     - -52.7 ps (-1.02 ns)
   * - hold at FF (TNS)
     - -50.6 ps (-2.87 ns)
     - -50.4 ps (-5.27 ns)
     - -50.4 ps (-5.33 ns)
   * - cells swapped to LVT
     -
     - 5,867 in two rounds
     -
   * - Vt mix
     - RVT 84.4%
     - RVT 79.6%, LVT 20.4%
     - RVT 79.6%, LVT 20.4%

Setup on the extracted routes before the ECO (-204.5 ps) is close to the global routes' -194.8 ps.

Clock on the routed layout
--------------------------

``make check-clock-tree`` on the final database puts the registers of both levels at 911.7 to 1,120.4 ps at SS in func (208.7 ps against the budget's 100 ps, 129.2 ps from 1% to 99% against 60 ps), with 271 clock pins over the 100 ps slew limit (worst 409.0 ps at the input of a balance buffer in front of the leaf buffer ``clock_leaf_clknet_1_0_0_clock_trunk_tap4_clk_regs``) and port registers up to 76.3 ps from their mean (limit 47.2 ps). Run 13 had 162.6 ps, 115.9 ps from 1% to 99%, 442 pins over and 82.2 ps. The global routes had the registers at 37.4 ps from 1% to 99%, so the detailed route moved the clock by about 90 ps.

We measured each sink group's mean arrival at SS in two sessions of our own, on the global routes' estimate and on the final SPEF. The median group moved by -11 ps, but whole gated subtrees moved together: all the leaves under ``u_out_fifo.g_word[2].u_word_gate`` by -70 to -72 ps, and those under a copy of the do1 output gate, a copy of quarter 3's gate and ``u_broadcast.east_clk_copy2`` by +38 to +45 ps. A shift shared by every leaf of a gate comes from the nets above the leaves, which is where the balance's incremental routes took the detours that a full route straightens (see the leaf cluster trial above).

The room boxes gave the router more capacity, not less
-------------------------------------------------------

The third session's resource table showed M2 to M4 with more capacity than the layers have: 14.45 million tracks on M2 after derating against 6.87 million before it, where runs 15 and 16, without the boxes, had 5.70 million. Its log holds 269 warnings ``GRT-0113 Underflow in reduce: cap, reducedCap: 0, 65532``. The router takes the box's share of tracks off each edge on the box's rim, and where the box reached into a P macro (the lower 10 um of each) the edge had no tracks left to take, so the count went negative and was stored as 65,532. Those edges lie inside the macros, where no wire can go. Run 18's first try of the same stage, with boxes over the lower 36 um of K and V as well, showed 18.2 million on M2 and 385 such warnings, and was stopped. Boxes that only touched the macros still left 364 such edges (run 18's second try). The boxes on M2 to M4 now stay 2 um clear of every macro and tile, only M6 has a box over K and V, the script stops on a box that comes closer, and the stage fails on any GRT-0113 in its log (commits 19af1dd and 80dfe37). With them, a trial of the stage on run 18's hold repair database read M2 at 5.64 million tracks and gave no GRT-0113. Run 17's global routes, and both its detailed routes, were made with the faulty boxes.

Sign-off and own checks
-----------------------

``signoff run signoff/attnbwd.toml -j 8 --record`` on the final database, from branch r17-route (commit 75c8abf), took 2 h 32 min and ends SIGNOFF FAIL (runs/signoff.csv):

.. list-table:: Sign-off of run 17 against run 13
   :header-rows: 1

   * - check
     - run 13
     - run 17
   * - slack
     - setup -223.0 ps at SS, -81.5 ps at TT; hold -97.1 ps at FF
     - setup -183.5 ps at SS (589 endpoints, 25.3 ns), met at TT and FF; hold -52.7 ps at SS, -50.4 ps at FF (583 endpoints, 5.3 ns)
   * - electrical
     - 3,450 slew pins at SS
     - 122 slew pins at SS, 60 at FF
   * - clocks
     - port registers 64.2 ps from their mean, 8 of 620 over
     - 67.9 ps, 451 of 1,152 over (the output FIFO's word 2 subtree, 70 ps early)
   * - lvs
     - 2 supply shorts, 2 opens
     - 18 signal shorts over V, no supply short or open
   * - grid and ir
     - grid fails, ir not run
     - grid passes (the stale pending row on the branch made it FAIL); VSS 1.677% beside K, VDD passes
   * - drc and routing
     - drc passes, 1 supply short
     - drc fails on 2 V5 spacings over V; routing 54 markers and 22 signal shorts over V

Our own checks: check-vt-mix passes (RVT 79.6%), top-scan-shift shifts all 370 chains, check-route fails on the router's 53 violations, check-clock-tree fails (above), and flat timing fails (func setup -183.5 ps at SS and hold -50.4 ps at FF, shift hold -22.0 ps at FF, into the tiles setup -130.9 ps at SS and hold -4.2 ps at FF from a ``scan_in`` port).

What was not checked
--------------------

The ECO repairs setup by Vt swaps only. Hold, slew and the router's leftovers were not repaired after routing, and no incremental detailed route ran. The integration notes still give runs 10 and 13.
