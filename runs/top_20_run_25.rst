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
