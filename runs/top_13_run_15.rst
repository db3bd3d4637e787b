Engine top: run 15, slew repair on the routes and cells facing their rows
=========================================================================

Run 15 builds the main line's RTL (run 14's changes without the output FIFO's) from a new synthesis with ``make top-gds``, with the tile's routed views of run tile-3. Against run 14 the flow has one change: slew and capacitance are repaired again before each hold repair on the routes' parasitics (commit ecdddf6). It is the first routed run with the row orientation turn and check, which run 13 lacked.

Slew repair on the routes
-------------------------

Sign-off of run 13 counted 3,450 pins over the Liberty slew limit at SS, more than run 10. Slew and capacitance were repaired only on placement estimates, before the global routes existed. We tried the resizer's repair on run 14's final global routes, with their parasitics read from SPEF in a session of its own and the changed nets routed again incrementally, and measured each result in a new session on the stored routes:

.. list-table:: Slew repair trials on run 14's final global routes, measured at SS
   :header-rows: 1

   * - trial
     - buffers
     - pins over the slew limit
     - setup at SS (TNS)
     - hold TNS at FF
   * - none (run 14)
     - 0
     - 3,614 (6 over capacitance)
     - -179.7 ps (-169.7 ns)
     - -24.2 ns
   * - margins 10% slew, 5% capacitance
     - 1,746
     - 946
     - -179.7 ps (-133.9 ns)
     - -26.0 ns
   * - margins 30% and 10%
     - 4,727
     - 499
     - -183.8 ps (-127.5 ns)
     - -27.0 ns
   * - the same with a 60 um wire length limit
     - 29,283
     - 416
     - -491.9 ps (-624.9 ns)
     - -27.1 ns
   * - margins 30% and 10%, M2's RC for the resizer's estimate
     - 5,454
     - 316
     - -180.4 ps (-126.7 ns)
     - -27.1 ns

Each repair took about 20 s, and the clock was left as it was. The resizer finds violations on the SPEF, but buffers each net on its own estimate. Most of the pins that stayed over were scan enable pins behind a BUFx16f whose net runs about 80 um over M2 and M3, where the kit's mean signal RC put the slew within the limit. With M2's RC the estimate covers those nets. The wire length limit buffered 19,059 nets and broke setup, so it was dropped. The flow repairs slew this way before the hold repair of the second session and before the last hold repair (flow/top/repair.tcl, ``repair_slew_on_routes``).

Placement, clock tree and global routes
---------------------------------------

Placement ended at -84.6 ps at SS with ideal clocks (run 14: -48.4 ps, run 13: -10.1 ps), at ``u_stream_in.stream_in_ready`` behind 16 cells from ``u_job_control.block_count``. After the tree's repair setup was -215.5 ps at SS with TNS -1.4 ns (run 14: -216.3 ps, -199.9 ns).

.. code-block:: text

   Clock arrivals on global routes: 19739 sinks, 754.3 to 1068.5 ps, 1% at 760.7, 50% at 891.7, 99% at 1017.2 ps
   Clock arrivals after round 4: 19739 sinks, 947.5 to 1094.3 ps, 1% at 966.2, 50% at 992.4, 99% at 1036.5 ps
   Slack after setup repair ss: setup -241.1 ps (TNS -101232.8), hold -133.5 ps (TNS -67530.7)
   [INFO RSZ-0034] Found 5407 slew violations.
   [INFO RSZ-0038] Inserted 5309 buffers in 4804 nets.
   [INFO RSZ-0032] Inserted 16095 hold buffers.
   Clock arrivals after repair: 19739 sinks, 915.6 to 1190.4 ps, 1% at 940.2, 50% at 973.1, 99% at 1087.1 ps
   Clock arrivals after round 3: 19739 sinks, 941.9 to 1190.4 ps, 1% at 977.5, 50% at 997.3, 99% at 1087.5 ps
   [INFO RSZ-0034] Found 2747 slew violations.
   [INFO RSZ-0038] Inserted 2009 buffers in 2698 nets.
   [INFO RSZ-0032] Inserted 6021 hold buffers.
   Slack on the global routes for detailed routing ss: setup -270.9 ps (TNS -90155.4), hold -31.1 ps (TNS -3685.2)
   Slack on the global routes for detailed routing ff: setup 9.3 ps (TNS 0.0), hold -50.9 ps (TNS -9832.7)
   Clock arrivals on the global routes for detailed routing: 19739 sinks, 941.9 to 1190.4 ps, 1% at 977.5, 50% at 997.3, 99% at 1081.3 ps
   Vt mix of 126766 cells: RVT 108764 (85.8%), LVT 18002 (14.2%), SLVT 0 (0.0%)

The first balance brought the registers within 70 ps from 1% to 99%. The full route of the third session spread them to 147 ps, and the second balance to 104 ps, over the 60 ps budget; the latest group, at 1,190.4 ps, is one that the balance cannot pull back. The global routes have no overflow.

Against run 14 at the same point, hold at FF improved from -104.6 to -50.9 ps (TNS -24.2 to -9.8 ns), and the stream input's data registers now miss by 42.8 ps instead of 104.6 ps. Setup is worse at -270.9 ps, TNS -90.2 ns (run 14: -179.7 ps, -169.7 ns). The two worst paths are the ones that the RTL on the main line has not yet changed: ``u_job_control.block_count`` through the position steps into ``stream_in_ready`` (-270.9 ps, where the launching register's clock pin also sees 237 ps of slew) and ``stream_out_ready`` into the output FIFO's next-word gate (-247.5 ps). The largest classes by total slack:

.. code-block:: text

   Failing endpoints by class, max at ss: 2119 endpoints in 138 classes
   endpoints     worst       total  class
       256    -106.8    -18091.5  u_write_bus.west_q -> u_memories.u_q0.u_macro/wd_in[]
       372    -125.1    -11408.5  u_broadcast.g_quarter[].data[] -> g_tile[].u_tile/bcast_data[]
       167    -168.7    -10597.6  u_broadcast.u_east_select.g_bit[].u_flop/QN -> u_broadcast.east_partial[]
       180    -123.6    -10573.2  u_broadcast.u_west_select.g_bit[].u_flop/QN -> u_broadcast.west_partial[]
       244     -49.8     -5334.4  u_write_bus.west_p -> u_memories.u_p0.u_macro/wd_in[]
        78    -134.6     -3534.9  u_broadcast.east_partial[] -> u_results.readout_data[]
   Failing endpoints by class, min at ff: 354 endpoints in 39 classes
       256     -42.8     -8681.2  stream_in_data[] -> u_stream_in.beat_data[]

Clock slew. Run 13's sign-off found clock pins up to 361.4 ps of slew at TT (557 pins over sign-off's 60 ps), and its routed tree 442 pins over the SDC's 100 ps at SS. On run 15's final global routes 75 clock nets reach more than 100 ps at a sink. Every one is driven by a BUFx12f to BUFx24, whose output shows about 16 ps, and the slew builds on the leaf wire: ``clknet_2_1__leaf_clock_trunk_tap1_clk_regs`` (9 sinks, 28 fF of wire) reaches 237 ps at ``u_job_control.block_count``, 60 to 90 um from its driver, and the worst, a leaf of the broadcast root's gated clock, 320 ps over 54 um. The builder clusters leaves within 40 um, and the sinks, the balance buffers and the legaliser spread them further. Larger drivers cannot help, so the next tree needs smaller leaf clusters or repeaters on the leaf wires, measured on the global routes.

Detailed route, stopped
-----------------------

The detailed router (12 threads, peak 31.9 GB) did not converge. After seven iterations 4,233 violations were left, falling by only 7% to 11% an iteration, where run 13 had none after eight:

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - iteration
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - run 13
     - 38,659
     - 5,678
     - 3,418
     - 144
     - 16
     - 2
     - 2
   * - run 15
     - 73,882
     - 20,618
     - 16,679
     - 6,397
     - 5,088
     - 4,554
     - 4,233

We stopped it after 2 h 25 min, since the ECO, extraction and a sign-off run could not have followed within the session. Of the 4,554 violations after the sixth iteration, 3,555 (shorts and end-of-line spacing on M2 to M4) lie in one window from 350 to 400 um east and 150 to 175 um north, below the P0 macro. P0 is the shorter macro (47 um high against 84 um), so the spine's buses pass beside it through a channel that its neighbours do not leave. That window holds 3,294 cells at 35% of its area, lower than the 60% of the spine beside it, so the cause is wiring rather than cell density. Among the cells are 351 long-wire buffers and 16 load buffers of the slew repairs and 347 hold buffers, each with its own pins to reach inside the channel. Run 13, without the repair on the routes, routed the same floorplan clean. We have not yet found which nets crowd the channel.

Run 15 therefore leaves no layout. The grid, LVS and routing checks of a layout with every cell facing its row, and the slew figures of the repair on the routes after extraction, are still to come. The router's congestion must be judged before detailed routing on the global routes in that window, and the slew repair may need to keep its buffers out of the channel below P0.

Run 16
------

Run 16 takes the RTL with all five changes (the stream input's look-ahead ready and the output FIFO's output words added to run 15's), the flow constraints that see the ``clk`` chains' ``scan_in`` pins 15 ps early for hold, and the placement of the FIFO's output words at the pins. It was built from a new synthesis in a build folder of its own with 3 threads, beside run 15's detailed route, and goes to the end of global routing.

.. list-table:: Runs 15 and 16 at SS, stage by stage
   :header-rows: 1

   * - stage
     - run 15
     - run 16
   * - placement, ideal clocks
     - -84.6 ps (TNS -0.2 ns)
     - -9.3 ps (TNS -0.03 ns)
   * - clock tree, after its repair
     - -215.5 ps (TNS -1.4 ns)
     - -54.0 ps (TNS -12.3 ns)
   * - first global route session, after setup repair
     - -241.1 ps (TNS -101.2 ns)
     - -167.4 ps (TNS -31.4 ns)
   * - hold repair on the routes (new nets without wire)
     - -154.9 ps, 16,095 hold buffers
     - -118.1 ps, 13,625 hold buffers

The two worst paths of run 15 are gone: at the tree stage run 16's worst paths are AXI register transfers (``u_job_control.job_event`` into ``u_axil.irq_status``). Its first balance brought the registers within 84 ps from 1% to 99% after one round (842.8 to 926.5 ps), but the next three rounds spread them to 127 ps (877.4 to 1,004.0 ps), so the balance overshot there; run 15's first balance ended at 70 ps. The third session's full route had setup at -528.6 ps before its repair (worst ``u_results.group_winner``), and the run was stopped in that repair at -394.6 ps (TNS -124.8 ns), with its second session's database kept for the next run.
