Engine top: run 25, the repaired port RTL through the whole flow
================================================================

Three faults of the engine's RTL were found by driving its ports, each with a bench run that fails on the RTL before the repair:

- The stream input formed ``stream_in_ready`` for a beat that might be taken at the coming edge. In the O section it therefore fell after every high cycle whether or not a beat moved, and a source that offered O beats only in the low cycles was never served (hang at O beat 0).
- The output FIFO's seven entries left three beats at the hold level, fewer than the port sends while a hold stalls the engine for the hold register and the advance tree and the next push climbs to the port. The port ran dry after each hold, and a refused beat cost about 1.6 cycles.
- The AXI side loaded its copies of ``BLOCK_DS_AMAX``, ``JOB_DS_AMAX`` and ``BLOCKS_DONE`` only at the block-done event, so an ``axi_rst_n`` after a job's last block-done event left them at 0.

Ready is now chosen by the pin's valid and ready between two outcomes formed from registered state, the FIFO holds eleven entries (``2 * HOLD_FREE + 3``), and the copies also load at the job-done event (commits 47ac16c and 9a761e4). The bench's combined port run (``+test=held_beats,source_alternate,refusal_cost,axi_reset_late``) fails on the RTL of commit a04514e and passes on the repaired RTL:

.. list-table::
   :header-rows: 1

   * - bench part
     - before the repair
     - after
   * - source offering every second edge, every fourth edge, alternate from block 1
     - hang at O beat 0 of block 0 (twice) and at O beat 1 of block 1
     - 9,692, 14,253 and 8,859 cycles, every offered beat outside the hold points taken within 2 cycles
   * - receiver refusing one edge in 13 from block 1's first dQ beat
     - block 1 2,286 cycles with 90 beats refused, limit 2,231
     - block 1 2,221 cycles with 85 refused, limit 2,226 (block 0 2,141)
   * - ``axi_rst_n`` for 8 ``axi_clk`` cycles in the dQ burst of a one-block job
     - ``BLOCKS_DONE``, ``BLOCK_DS_AMAX`` and ``JOB_DS_AMAX`` read 0 after ``done``
     - 1, 3b87c577 and 3b87c577, as the model

A trial of the FIFO depth in the bench, with the receiver refusing one cycle in 13, 5, 3 and 2 from block 1's first dQ beat, gave these block 1 times (2,141 cycles without refusals):

.. list-table::
   :header-rows: 1

   * - entries
     - 1 in 13
     - 1 in 5
     - 1 in 3
     - 1 in 2
   * - 7
     - 2,290
     - 2,461
     - 2,652
     - 3,157
   * - 9
     - 2,225
     - 2,393
     - 2,645
     - 3,157
   * - 11
     - 2,220
     - 2,393
     - 2,645
     - 3,149
   * - 13
     - 2,220
     - 2,387
     - 2,640
     - 3,148

Nine entries already stop the port running dry in these patterns, with nothing to spare at the hold level. Eleven cover the five-cycle stall and the two cycles a new push takes to reach the port, as the specification derives. The mutant draw on the repaired RTL and its bench still catches 25 of 30, with the same five survivors.

The flow
--------

The top is laid out again from synthesis, because the RTL changed and because the machine that held runs 22 to 24 was replaced. The lane tile was rebuilt first from the same commit, and every stage repeated run tile-7's figures (run tile-8 in runs/runs.csv). Run 25 is ``make top-gds`` on commit a2f0573 with the default thread counts (4 for synthesis and placement, 8 for the stages after it, 12 for the detailed route). It takes run top-24's placement density of 0.30 and the global route's track shares of run top-23 into the main line, and the detailed route stops after iteration 20 by default.

.. list-table::
   :header-rows: 1

   * - stage
     - run 25
     - run top-24
   * - synthesis
     - 76,540 cells
     -
   * - placement
     - setup -6.9 ps, hold +20.1 ps on ideal clocks, 91,343 cells, 60%
     -
   * - clock tree
     - register mean 749.4 ps; setup -437.8 ps at SS, the compute reset's centre leaf into a copy of the results root's clock gate enable; hold -113.2 ps at FF
     - setup -342.8 ps, the same path
   * - first global routes
     - 21 min 35 s, no overflow, wire length 3,709,666 um; balance target 841.6 ps
     - balance target 834.9 ps
   * - first session on global routes
     - registers 790.1 to 883.8 ps from 1% to 99% after the balance; setup -263.4 ps at SS (TNS -25.5 ns) after its setup repair
     - -187.9 ps (TNS -21.5 ns)
   * - hold repair on global routes
     - 13,148 hold buffers; hold -18.8 ps at SS and -15.7 ps at FF, setup -254.5 ps, before the new nets are routed
     -
   * - final global routes, before the balance
     - setup -397.2 ps at SS after routing again, registers 832.0 to 979.9 ps from 1% to 99%
     -
   * - final balance (target 950.0 ps, the 90th percentile)
     - registers 936.4, 954.4 and 983.4 ps (1%, 50%, 99%)
     - 868.7, 891.2 and 938.0 ps
   * - routes handed to the detailed router
     - setup -206.1 ps at SS (TNS -35.3 ns); hold -81.9 ps at SS and -77.5 ps at FF (TNS -0.9 and -1.0 ns); 5,555 hold buffers in the last repair; 132,352 cells, RVT 85.0%; no overflow, wire length 3,805,060 um
     - setup -163.9 ps (TNS -14.8 ns), hold at FF -37.3 ps (TNS -1.0 ns)

The routes reach the detailed router 47 ps later at the registers' median than run top-24's did, and the final balance pads every group to 950 ps, so setup at SS is 42 ps worse. The repaired RTL adds four FIFO entries (1,024 flops at the west edge) and no other logic, and the worst setup classes on these routes are the ones of the runs before it:

::

   Failing endpoints by class, max at ss: 1154 endpoints in 83 classes
   endpoints     worst       total  class
       201     -68.9    -10022.5  u_write_bus.west_q -> u_memories.u_q0.u_macro/wd_in[]
        72    -108.9     -5011.1  u_d_unit.u_group_sum.shift_a[] -> u_d_unit.u_group_sum.rows_c[]
       183     -34.5     -3875.7  stream_in_data[] -> u_stream_in.beat_data[]
       239     -28.7     -3282.2  u_out_fifo.g_group[].u_select.g_bit[].u_flop/QN -> stream_out_data[]
         6    -206.1      -585.5  u_results.g_group[].lane_value[] -> u_results.group_winner[]
   Failing endpoints by class, min at ff: 96 endpoints in 25 classes
        41      -7.9      -243.5  stream_in_data[] -> u_stream_in.beat_data[]
         3     -77.5      -217.1  u_broadcast.g_lane[].byte_value[] -> u_broadcast.root_bytes[]

No path from ``stream_in_valid`` into the ready flops fails at either corner. The pin's valid misses hold at FF by 8.3 ps into the valid flag of the pin register (``beat_valid``), as the pin's data does into its register (41 endpoints, worst -7.9 ps).

Detailed route, ECO and finish
------------------------------

The detailed route (12 threads, last iteration 20) took 2 h 04 min with a peak of 30.5 GB and ended with no violation:

::

   [INFO DRT-0199]   Number of violations = 33431.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 4234.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 2218.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 151.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 16)

On the extracted wires the timing was far from what the final global routes had shown, and the ECO's threshold-voltage trim and swaps recovered little of it:

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold at SS
     - hold at FF
     - registers, 1% to 99%
   * - final global routes
     - -206.1 ps (TNS -35.3 ns)
     - -81.9 ps (TNS -0.9 ns)
     - -77.5 ps (TNS -1.0 ns)
     - 936.4 to 983.4 ps
   * - routed, before the ECO
     - -180.8 ps (TNS -52.8 ns)
     - -94.2 ps (TNS -6.5 ns)
     - -82.0 ps (TNS -28.7 ns)
     - 863.3 to 1,039.6 ps
   * - after the clock trim (8 rounds)
     - -180.9 ps (TNS -44.7 ns)
     - -91.3 ps (TNS -2.9 ns)
     - -78.4 ps (TNS -23.0 ns)
     - 873.6 to 1,031.0 ps
   * - after the setup swaps (7,205 cells to LVT), final
     - -159.4 ps (TNS -5.7 ns)
     - -91.5 ps (TNS -3.2 ns)
     - -78.4 ps (TNS -23.1 ns)
     -

The worst setup path is still the compute reset's centre leaf into a copy of the results root gate's enable (launch clock 1,010.8 ps, the gate's clock 627.4 ps). The worst hold path at FF is the broadcast's east half into the root word (``u_broadcast.east_half[194]`` to ``root_data[194]``), where the capture clock arrives 171.6 ps after the launch clock. 338 clock pins were over the 100 ps clock slew limit at SS (check-clock-tree), the worst a broadcast register at 404.5 ps behind a BUFx24 that stands 160 um from its ten registers. The final design has 132,352 cells, RVT 79.0% and LVT 21.0%. Its sign-off run (``signoff run --record``, 8 jobs) was ended by the out-of-memory handler after 21 minutes, while two analyses and the project's flat timing check ran beside it, and it was not run again, since run top-25b below replaced the layout.

Where the balance went
~~~~~~~~~~~~~~~~~~~~~~

``make top-clock-compare`` (added after this run) reads every clock pin's arrival at SS on the final global routes, as the balance saw them, and on the extracted detailed routes, and splits each register's change along its clock path:

::

   Register clock pins in both views: 21115
   ps at SS                                            1%       50%       99%    spread
   arrival on the global routes                     936.2     954.4     983.4      47.2
   arrival on the detailed routes                   863.3     926.1    1039.6     176.3
   change                                           -78.3     -29.7      83.4     161.7
     of it on the trunk's wires                     -23.5       6.6      72.8      96.3
     on other clock wires                            -6.2      -1.3      11.3      17.5
     in clock cells                                 -42.7     -14.0      22.6      65.2
   detailed routes less the trunk wires' change     886.6     927.2     983.0      96.5

      global  detailed   change  net -> sink
        49.9      75.4     25.5  clock_trunk_h0_clk -> clock_trunk_h0_q1/A
        79.7      56.2    -23.5  clock_trunk_root_clk -> clock_trunk_h1_repeater/A

The trunk's 17 nets moved every register below them together. Grouped by trunk tap, the registers' means on the global routes lay within 944.6 to 959.2 ps; on the detailed routes they lay from 866.7 ps (tap 7) to 1,005.8 ps (tap 3), each tap's own spread from 1% to 99% staying at 34 to 79 ps. The trunk's wires keep the same layers in both views (M5 and M6 over most of their length, the root's net 293 of 357 um on M2 to M4), and half of their extracted capacitance is coupling to their neighbours (``clock_trunk_h0_q1_clk`` 32.1 of 46.9 fF), which the global routes' estimate does not see. Cell delays follow the wires' slews. The clock trim cannot move a tap: it swaps threshold voltage, a few ps a cell, only where every group below a cell wants the same direction.

Trunk balance on the routed wires (run top-25b)
-----------------------------------------------

A new stage between the detailed route and the ECO (``flow/top/trunk_balance.tcl``, commit 1f75137) measures each tap's register mean on the extracted wires and puts BUFx4 delay buffers in front of every tap that is early against the latest. The buffers' delay comes from placement estimates, in up to four rounds. Every other cell is held through the legalisation, the four quarter nets that fed the taps are routed again with the new nets, and the detailed router works on the routed database. Run top-25b is run top-25's detailed route taken through this stage and then ``make top-gds`` (ECO, fill, finish, GDS) on commit 1f75137. The stage itself was run by hand on a copy of the routed database with the committed script, reading run top-25's own extraction of that database, and its outputs and stamp were put into the build folder before make took over from the ECO.

::

   Tap clock_trunk_tap7 on the extracted wires: mean 866.7 ps, 139.1 ps short of the latest
   Tap clock_trunk_tap3 on the extracted wires: mean 1005.8 ps, 0.0 ps short of the latest
   Trunk balance round 1: 31 buffers added or taken out, 31 in front of 7 taps, 33.8 ps a buffer
   Trunk balance round 4: 4 buffers added or taken out, 18 in front of 6 taps, 34.1 ps a buffer
   Tap clock_trunk_tap7: 4 buffers, 135.6 ps added on estimates, expected mean 1002.3 ps
   Router violations after the trunk balance: 0

The buffers' delay varies from tap to tap (2 buffers gave 69.2 ps at tap 1 and 3 gave 102.7 ps at tap 0), and with a tolerance of 6 ps against some 34 ps a buffer the counts at two taps flipped between rounds 3 and 4. The detailed router took 1 h 22 min at 12 threads, with a peak of 36.3 GB: its first two iterations pass over the whole design (43 and 39 minutes, 50 and 2 violations) and the next two over the markers only.

.. list-table::
   :header-rows: 1

   * - point
     - run top-25
     - run top-25b
   * - routed, before the ECO, setup at SS
     - -180.8 ps (TNS -52.8 ns)
     - -153.9 ps (TNS -39.3 ns)
   * - routed, before the ECO, hold at SS
     - -94.2 ps (TNS -6.5 ns)
     - -90.6 ps (TNS -12.4 ns)
   * - routed, before the ECO, hold at FF
     - -82.0 ps (TNS -28.7 ns)
     - -73.9 ps (TNS -16.5 ns)
   * - registers from 1% to 99% after the clock trim
     - 873.6 to 1,031.0 ps (157.4 ps)
     - 939.8 to 1,036.1 ps (96.3 ps)
   * - port registers of ``clk``, furthest from their mean, after the trim
     - 101.1 ps
     - 44.4 ps
   * - final setup at SS
     - -159.4 ps (TNS -5.7 ns)
     - -129.2 ps (TNS -4.0 ns)
   * - final hold at SS
     - -91.5 ps (TNS -3.2 ns)
     - -69.1 ps (TNS -10.3 ns)
   * - final hold at FF
     - -78.4 ps (TNS -23.1 ns)
     - -64.4 ps (TNS -15.3 ns)
   * - cells, Vt mix
     - 132,352, RVT 79.0%
     - 132,370, RVT 81.4% (4,592 cells swapped to LVT by the ECO, against 7,205)

The taps now stand together, and every worst figure is better. Hold TNS at SS rose from 3.2 to 10.3 ns: the registers' median moved from 926 to 1,000 ps while the clock gates' own subtrees did not all follow. The worst setup path is now the stream output's ready into the output FIFO's select registers, whose gated subtree arrives at 827.3 ps against a port reference of 1,000.5 ps; the worst hold path at FF is a broadcast lane's byte register into the root bytes' scan input (launch 526.3 ps, capture 661.2 ps). The slow clock pins stay as they were (404.5 ps at the same broadcast register), since the stage touches only the trunk.

Sign-off of run top-25b
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/attnbwd.toml -j 8 -D tile_views=build/tile/views --record`` on the checkout of commit 1f75137 took 2 h 33 min, with nothing else of size beside it:

::

   OPEN  electrical   7 of 13 items passed, 2482 s
           fail slew/func/SS: 20 pins over; worst u_broadcast.west_byte_half[15]$_SDFF_PN0_/CLK 0.4045 ns (at most 0.32)
   OPEN  slack        28 of 36 items passed, 2484 s
           fail setup/func/SS: -0.12882 ns (at least 0), stream_out_ready to u_out_fifo.g_group[6].u_select.g_bit[2].u_flop/D; 109 of 50754 endpoints miss, by 4.007 ns in all
           fail hold/func/SS: -0.069054 ns (at least 0), u_axil.ds_scale[28]$_SDFFE_PN1P_/QN to u_job_control.job_ds_scale[28]$_SDFFE_PN0P_/D; 430 of 50752 endpoints miss, by 9.188 ns in all
           fail hold/func/FF: -0.064422 ns (at least 0), u_broadcast.g_lane[11].byte_value[6]$_DFF_P_/QN to u_broadcast.root_bytes[86]$_DFF_P_/SI; 991 of 50752 endpoints miss, by 15.48 ns in all
   OPEN  clocks       11 of 16 items passed, 5180 s
           fail port_skew/func/SS/clk: 0.077137 ns (at most 0.04715), u_results.g_lane[11].value[21]$_DFF_P_/CLK at 0.8609, mean 0.9381; 23 of 1153 port registers over
   SIGNOFF FAIL attnbwd (not signed off): 20 passed; failed: routing, ir, drc, lvs, goals; open: mutants, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing, lvs, drc, ir (VDD 1.26%, VSS 1.01% against 1.5%) and goals failed only on their pending rows, which held run top-17's misses; nothing failed under them, and the rows are dropped. This is the first sign-off of the engine with no router violation, short or drc marker on the 835 windows that the deck ran on. The hold misses at SS are new: the trunk balance moved the clk registers' median from 926 to 1,000 ps and left the axi_clk tree at about 939 ps, so the AXI block's registers now launch into job control 60 ps early. The next trunk balance takes the axi_clk tree's root along with the taps. The ECO's trim read its port registers within 44.4 ps of their mean, where sign-off finds 77.1 ps: the trim's list has 1,169 port registers, sign-off's 1,153, and the lane result registers that sign-off finds earliest are not in the trim's. (This was wrong: the registers are in the trim's list, and the ECO's setup swaps after the trim moved them, as the record of run top-26 shows.)

The project's own checks on run top-25b: check-vt-mix passes (RVT 81.4%), make top-scan-shift shifts all 370 chains through the routed netlist (3,000 cycles), make top-handoff writes the seven views, check-clock-tree fails (registers 100.9 ps from 1% to 99% at SS, 337 clock pins over 100 ps, port registers 77.0 ps from their mean), and make flat-timing fails (func setup -159.2 ps at SS, hold -64.4 ps at FF, -10.0 ps into the tiles at FF; its setup reads 30 ps worse than sign-off's with the tile's views).
