Engine top: setup repaired on the global routes
===============================================

Run 12 repeats run 11 from the same placement and tree (run record *Engine top: trunk as designed, hold repaired on the global routes*), with setup repaired on the parasitics of the global routes instead of placement estimates. The repair runs once after the balance in the first session and once after the second balance in the last. Each changed net is routed again within the same incremental session, so that the repair reads what the routes give.

First session
-------------

Up to the balance run 12 repeats run 11 exactly (same figures at 8 threads). The setup repair then took 22.5 minutes with eight passes over all 3,976 failing endpoints:

.. list-table:: After the balance and setup repair, first session, SS unless stated
   :header-rows: 1

   * - run
     - repair on
     - setup (TNS)
     - hold SS / FF
     - registers 1% to 99%
   * - 11
     - placement estimates
     - -371.5 ps (-275,131 ps)
     - -152.3 / -135.6 ps
     - 952.0 to 1,017.8 ps
   * - 12
     - global routes
     - -247.4 ps (-59,251 ps)
     - -127.2 / -124.2 ps
     - 951.5 to 1,017.3 ps

Hold repair on the global routes' parasitics, in a separate session as in run 11, added 16,248 buffers and left -69.3 ps at SS and -63.0 ps at FF (new nets without wire).

Last session
------------

The full global route after the hold buffers moved the clock further than in run 11, and the second balance could lift the early groups but not the late tail:

.. code-block:: text

   Slack after global route repair ss: setup -415.0 ps (TNS -477903.8), hold -263.1 ps (TNS -76578.7)
   Clock arrivals after repair: 19735 sinks, 900.6 to 1322.1 ps, 1% at 942.5, 50% at 1064.5, 99% at 1200.6 ps
   Clock arrivals after round 3: 19735 sinks, 1042.9 to 1294.7 ps, 1% at 1102.9, 50% at 1123.3, 99% at 1194.2 ps
   Slack after the final balance ss: setup -289.3 ps (TNS -210817.8), hold -131.4 ps (TNS -25969.0)
   Slack after the final balance ff: setup 2.3 ps (TNS 0.0), hold -98.0 ps (TNS -53871.9)

The setup repair that should have followed stopped at once with EST-0104 (inconsistent parasitics state). The script made its estimate on the routes inside the incremental session, after the estimate of the balance. In the first session the estimate before it had been on placement, and the trial on run 11 made it before the session. The estimate now comes first. Run 12 wrote no final database.

What it showed
--------------

Setup repair on the global routes works and holds. It leaves -247.4 ps at SS, against -371.5 ps from the repair on estimates, and the clock does not move. What remains open is the clock after hold repair. Each full route of the whole design with 16,000 more buffers moved the clock nets (to 215 ps from 1% to 99% in run 11 and 258 ps in run 12), and the balance cannot pull a late group back. Run 13 keeps the clock nets on M5 to M7, which the signal routes leave mostly free, so that the routes around the hold buffers leave them alone.

Not run on run 12: detailed routing and everything after it.

Run 13: clock nets on M5 to M7
------------------------------

Run 13 repeats run 12 from the same tree with the clock nets routed on M5 to M7 and the estimate made before the incremental session. On the first routes the clock came out 24 ps earlier at the median, and the balance and the setup repair (27 minutes) gave:

.. list-table:: First session and hold repair, SS unless stated
   :header-rows: 1

   * - run
     - setup after the first session (TNS)
     - hold SS / FF before hold repair
     - registers 1% to 99%, earliest to latest
     - hold buffers, hold SS / FF after
   * - 12
     - -247.4 ps (-59,251 ps)
     - -121.0 / -124.5 ps
     - 951.5 to 1,017.3 ps, 923.6 to 1,041.4 ps
     - 16,248, -69.3 / -63.0 ps
   * - 13
     - -225.7 ps (-26,701 ps)
     - -99.4 / -104.6 ps
     - 928.9 to 991.6 ps, 900.0 to 1,011.1 ps
     - 15,561, -34.8 / -31.3 ps

The full route after the hold buffers kept the clock far better with the clock nets on M5 to M7: the registers spread from 63 to 119 ps (1% to 99%), against 66 to 258 ps in run 12, and the second balance brought them to 64 ps (949.4 to 1,013.7 ps) and 129 ps earliest to latest (934.1 to 1,063.3 ps). Setup was -309.3 ps at SS after the balance, and hold -81.2 ps at SS and -109.0 ps at FF.

.. code-block:: text

   Clock arrivals after repair: 19735 sinks, 857.6 to 1063.3 ps, 1% at 888.9, 50% at 951.7, 99% at 1007.6 ps
   Clock arrivals after round 3: 19735 sinks, 934.1 to 1063.3 ps, 1% at 949.4, 50% at 972.1, 99% at 1013.7 ps
   Slack after the final balance ss: setup -309.3 ps (TNS -171475.7), hold -81.2 ps (TNS -8362.6)
   Slack after the final balance ff: setup -6.5 ps (TNS -6.5), hold -109.0 ps (TNS -18102.8)

The setup repair after the balance stopped with EST-0104 again, although the estimate now came before the incremental session. In the OpenROAD source, the guard in the resizer raises this error while nets edited outside it still wait for new parasitics. We take the buffers and swaps of the balance to leave such nets, which the placement estimate of the first session would have cleared before its repair. This was not traced further. The last session now repairs setup on the fresh routes first and balances after it.

With the setup repair moved ahead of the balance, the last session of run 13 ran through (18 minutes for the repair) and wrote the stage's database:

.. code-block:: text

   Slack after the final setup repair ss: setup -206.4 ps (TNS -72510.2), hold -81.2 ps (TNS -11704.1)
   Clock arrivals after round 3: 19735 sinks, 939.7 to 1063.3 ps, 1% at 949.4, 50% at 972.2, 99% at 1013.7 ps
   Slack after the final balance ss: setup -225.4 ps (TNS -48990.1), hold -81.2 ps (TNS -8337.0)
   Slack after the final balance ff: setup -6.1 ps (TNS -6.1), hold -109.0 ps (TNS -18229.7)

.. list-table:: End of the global route stage, SS unless stated
   :header-rows: 1

   * - run
     - setup (TNS)
     - hold SS / FF
     - registers 1% to 99%
     - earliest to latest
   * - 10
     - -366.8 ps (-277,824 ps)
     - -124.7 / -98.4 ps
     - 997.8 to 1,134.9 ps
     - 967.3 to 1,205.3 ps
   * - 13
     - -225.4 ps (-48,990 ps)
     - -81.2 / -109.0 ps
     - 949.4 to 1,013.7 ps
     - 939.7 to 1,063.3 ps

The worst setup paths are now in the stream port. They run from ``stream_out_ready`` into the output FIFO's next-word and output gates (-225.4 and -205.0 ps) and into its count (-183.5 ps). Next come a results valid into a gate enable (-193.2 ps) and the scheduler's select into the broadcast (-190.9 ps). A gate is placed at the root of its subtree and sees the clock earlier than the port registers by the delay of that subtree. An enable taken straight from an input port therefore keeps the 302 ps of the input budget less the subtree. The worst hold at FF is an SRAM's read data into the broadcast's west partials (-109.0 ps), which the balance after the hold repair moved. 113,145 cells, RVT 89.4% and LVT 10.6%, 61% utilisation.

Not run on run 13: detailed routing, extraction, sign-off and the project's checks on a routed layout. Its database (5_1_grt.odb) is the start of the next detailed route.
