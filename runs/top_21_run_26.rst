Engine top: runs 26 to 28, job control's kept records and hold repair on the extracted wires
============================================================================================

Run 26 lays out the engine top again from synthesis, because the RTL of job control changed after run top-25b. It also takes three additions to the trunk balance stage, which run top-25b had shown were needed.

The RTL change
--------------

The AXI side copies ``BLOCKS_DONE``, ``BLOCK_DS_AMAX`` and ``JOB_DS_AMAX`` at the block-done and job-done events, and job control holds each event for two ``clk`` cycles so that exactly one ``axi_clk`` edge takes it. Job control cleared its block count and job maximum when it accepted the next job. With ``start`` held across a job's end, or one start pulse sampled at the edge at which ``done`` rises, that accept comes one edge after ``done`` (D+1), while the job-done event is still held. When the first ``axi_clk`` edge after ``done`` was D+2, the copies took the cleared values, and the software read a block count and job maximum of 0 after the interrupt until the next job's first block-done event. About half of all jobs started back to back lost them, by the phase of ``axi_clk`` against ``done``.

Job control now leaves both records alone at accept and sets a flag, and the new job's first block-done event loads them afresh (commit 7b5d9d4). These three records are the only ``clk`` values that the AXI side samples with a held event. The new bench part ``back_to_back_records`` (commit 5d78f32) runs five one-block jobs back to back, two with ``start`` held and two with a pulse at ``done``'s edge, each way once in either phase of ``axi_clk``, and reads the three registers after every job-done interrupt:

.. list-table::
   :header-rows: 1

   * - job control
     - ``back_to_back_records +seed=24``
   * - commit c48538d (cleared at accept)
     - ``job 0 (start held, axi_clk rising at D+2) done: BLOCKS_DONE = 0, BLOCK_DS_AMAX = 3b87c577, JOB_DS_AMAX = 00000000, the model's 1, 3b87c577, 3b87c577``, the same for job 2 (start pulse at D, D+2), 4 errors, ``BENCH FAIL``
   * - commit 7b5d9d4
     - all five jobs read the model's figures, ``BENCH PASS``

The jobs that ended with ``axi_clk`` rising at D+1 read the right figures before the change too. The part runs at the end of the combined port run, since sign-off allows the engine testbench twelve runs. Every bench run passes on the new RTL (2,141 block cycles), and the mutant draw in CI on commit 981cb6b is 25 of 30 with the same five survivors.

Changes to the trunk balance stage
----------------------------------

Run top-25b's ECO could only swap threshold voltages, and it ended with hold at -69.1 ps at SS and -64.4 ps at FF (15.2 ns TNS). Its sign-off also failed on 20 clock pins over the cells' slew limit, all on one leaf of the broadcast's west partial registers. The trunk balance stage already pays for an incremental detailed route, so it now does three more things ahead of that route:

- Clock leaves whose registers and driver span more than 120 um, or whose driver stands more than 20 um from the centre of its registers, are split into groups of registers at most 40 um apart along the spine, each group behind a BUFx8 at its centre. On run top-25b's final database at TT, the 386 register clock pins over sign-off's 60 ps sat on such leaves, for example u_v's output registers at 251 ps behind a BUFx24 30 um away.
- The skew is trimmed by threshold-voltage swaps, as in the ECO.
- Hold is repaired with buffers (``repair_timing -hold``, margin 5 ps, setup margin 0), and every net of a cell that the stage added is routed again.

The first trial showed that the tap rounds left the whole design on placement estimates: the trim read a register spread of 425 ps, and the resizer stopped with ``[ERROR EST-0104] inconsistent parasitics state``. The stage now reads the extracted figures again before the trim and before the repair. A tap is also left alone within half a buffer's delay of the target, and the rounds start from run top-25b's 34 ps a buffer, so that the counts no longer flip between rounds.

Trial on run top-25's routed database, up to the detailed route (4 threads):

.. list-table::
   :header-rows: 1

   * - step
     - hold SS
     - hold FF
     - setup SS
   * - routed, before the stage
     - -94.2 ps (6.5 ns)
     - -82.0 ps (28.7 ns)
     - -180.8 ps
   * - after 18 trunk buffers and 100 leaf buffers (84 leaves)
     - -108.4 ps (11.0 ns)
     - -97.8 ps (26.0 ns)
     - -155.7 ps
   * - after the trim (575 clock cells swapped)
     - -69.6 ps (8.2 ns)
     - -76.9 ps (23.2 ns)
     - -143.2 ps
   * - after 582 hold insertions
     - -63.9 ps (2.6 ns)
     - -29.8 ps (1.1 ns)
     - -143.2 ps (TNS 25.2 ns)

Without the leaf rules the same trial ended at the same worst figures with setup TNS 32.0 ns. After the trim the registers spread 96.6 ps from 1% to 99% (95.1 ps without the leaf rules), and the port registers stood at most 48.9 ps from their mean. The remaining worst hold endpoint at SS is an output FIFO select register, whose setup is negative as well. The legaliser moved new cells up to 70 um, and 6,205 nets are routed again. The broadcast's west partial registers left the flow's slew report. The trial did not run the detailed route, so these figures rest on placement estimates for the new nets.

The run
-------

``make top-gds`` on commit 7b5d9d4, with the default thread counts (4 for synthesis and placement, 8 after it, 12 for the detailed route), started at 22:35. The trunk balance changes were committed before make reached that stage. Yosys counted 77,304 cells in the synthesised netlist, and the global route stages followed run top-25's course:

.. list-table::
   :header-rows: 1

   * - point
     - run 25
     - run 26
   * - after the setup repair on global routes, SS
     - -263.4 ps
     - -211.6 ps
   * - after the first hold repair, SS setup / hold
     - -254.5 / -18.8 ps
     - -194.2 / +1.6 ps
   * - after the first hold repair, FF hold
     - -15.7 ps
     - -6.0 ps
   * - final global routes, before the last hold repair, SS setup / FF hold
     - -204.9 / -79.8 ps
     - -183.2 / -129.7 ps
   * - for the detailed route, SS setup / SS hold / FF hold
     - -206.1 / -81.9 / -77.5 ps
     - -189.8 / -33.8 / -35.3 ps
   * - global route overflow
     - 0
     - 0

The detailed route started at 00:50, 2 h 14 min after synthesis ended (run 25: 2 h 46 min).

A trial of the stage's incremental detailed route on the trial database above ran at 10 threads while run 26 was in its global route stages: pin access raised no DRT-1231, and the first iteration had 4,725 violations at 60% after 22 minutes (28.9 GB), against run top-25b's 50 after its whole first iteration with 4 nets routed again. That trial was made before the rule for far leaf drivers, with 5,479 nets to route. It was stopped when run 26's detailed route began, since both would not fit in memory.

Port registers after the ECO
----------------------------

Run top-25b's sign-off put ``u_results.g_lane[11].value[21]`` (a scan chain's end, so a port register) 77.1 ps before the mean of the ``clk`` registers at SS, where the ECO's trim had reported every port register within 44.4 ps. The record of run 25 blamed the trim's list of port registers, which was wrong: the list holds that register. A session with only the slow corner on run top-25b's final database read every ``clk`` register's arrival as sign-off does (the mean of early and late, 20,803 registers, every difference under 0.1 ps), so the extraction was not the cause either. The ECO run again on run top-25b's trunk database, with each swap that drives a clock net printed, showed the setup rounds after the trim taking 151 clock cells to LVT, most of them the balance's delay cells, among them the ten in front of copy 3 of the results' quarter 3 gate that clocks lane 11's result registers::

    CLOCKSWAP round 1 clock_balance_u_results_g_quarter__3___u_quarter_gate_u_icg_copy3_gate0 slack -9.944601

Cells that drive a clock net now stay out of the ECO's setup swaps (commit 98f9cd9). Run 26's ECO runs with that change.

Detailed route
--------------

The detailed route (12 threads, last iteration 20) took 2 h 27 min with a peak of 34.3 GB and ended with 5 violations, where run 25's ended with none after iteration 16. The violations after each iteration were 35,047, 4,679, 2,762, 431, 180, 113, 101, 101, 87, 85, 71, 60, 60, 20, 20, 20, 7, 6, 6, 5 and 5. Four are shorts on M6 between 430 and 434 um by 186 and 194 um, and one is an M2 spacing at (447.6, 153.9) um::

    violation type: Short
    	bbox = (431.7490, 188.9920) - (432.7550, 189.0240) on Layer M6

The trunk balance stage's incremental route works on this database, and its own report is the one that check-route and the fill stage read.

Trunk balance stage
-------------------

The stage read the detailed route's extraction with setup at -248.7 ps at SS and hold at -41.7 ps at SS and -42.6 ps at FF. The taps' register means lay from 802.5 to 911.4 ps, and one round put 13 BUFx4 in front of seven taps (34.7 ps a buffer on estimates). 101 clock leaves were split with 115 buffers. The figures before its incremental route, with the new nets on placement estimates:

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold SS
     - hold FF
   * - routed, before the stage
     - -248.7 ps
     - -41.7 ps
     - -42.6 ps (5.8 ns)
   * - after the trunk and leaf buffers
     - -171.9 ps
     - -74.5 ps
     - -105.9 ps (17.8 ns)
   * - after the trim (810 clock cells swapped)
     - -159.1 ps
     - -59.2 ps
     - -98.9 ps (15.4 ns)
   * - after 343 hold insertions
     - -159.1 ps (TNS 24.0 ns)
     - -25.5 ps
     - -13.0 ps (0.6 ns)

After the trim the registers spread 121.0 ps from 1% to 99%, and the port registers of ``clk`` stood up to 101.3 ps from their mean. The furthest is the single port register behind the leaf buffer ``clock_leaf_split_88``, 101.3 ps late, and tiles 6 and 4 follow at 73.4 and 53.3 ps. The split leaf's parent net still carries its extracted wire, whose pins have changed, so this figure may not hold on the routed wires; the ECO's trim reads them after the route. The legaliser moved new cells up to 51 um, and 5,878 nets are routed again.

The stage's incremental detailed route was still running when the machine that held the run was replaced, and the build folder went with it. Run 26 ends there, without its ECO, fill, finish, GDS or sign-off.

Run 27: run 26 made again
-------------------------

Run 27 makes run 26 again from a clean checkout on the new machine, in a new build folder. The tile came first, with ``make tile-views-routed tile-gds`` on commit 124de17 (57 min). It repeats run tile-8 at every stage, with the same detailed route (14,831, 1,856, 1,281, 38, 4 and 0 violations) and final slack (setup 5.4 ps at SS, hold 1.6 ps at FF).

``make top-gds`` on the same commit then repeated run 26 up to the detailed route. Synthesis counted 77,304 cells, and each stage reported run 26's figures::

    Slack after setup repair ss: setup -211.6 ps (TNS -24236.8), hold -141.2 ps (TNS -38833.8)
    Slack after hold repair, new nets without wire ss: setup -194.2 ps (TNS -10829.4), hold 1.6 ps (TNS 0.0)
    Slack after the last hold repair, new nets without wire ff: setup 48.1 ps (TNS 0.0), hold -7.6 ps (TNS -23.7)

The stages from synthesis to the end of the global route took 2 h 29 min (15:33 to 18:02), where run 26's took 2 h 14 min. The detailed route was then started again at 14 threads instead of 12 (commit 135b0c6), so that it ends sooner with nothing beside it. It ended after iteration 20 with run 26's counts at every iteration and run 26's five violations at the same places (four M6 shorts between 430 and 434 um by 186 and 194 um, one M2 spacing at (447.6, 153.9) um). It took 2 h 33 min with a peak of 33.1 GB, against run 26's 2 h 27 min at 12 threads, so the two extra threads gained nothing. The trunk balance stage started at 20:39 and was the last stage running when this record was written. The ECO, fill, finish, GDS and sign-off of run 27 have not been made.

Run 28: run 26 made a third time, on a slower machine
-----------------------------------------------------

The build folder was lost again with its machine, and run 27's routed databases with it, so run 28 makes run 26 once more from a clean checkout of commit 92491cf, whose flow is that of run 27. This machine is slower. The tile (``make tile-views-routed tile-gds``) took 1 h 43 min against run tile-9's 57 min, with the same stages and thread counts, and repeats run tile-9 exactly as run tile-10: detailed route 14,831, 1,856, 1,281, 38, 4 and 0 violations, final setup 5.4 ps at SS and hold 1.6 ps at FF, 54,854 cells, RVT 82.7%. Its detailed route alone took 62 min (iterations 0 to 3: 18, 21, 15 and 7 min at 8 threads).

``make top-gds`` started at 02:03 and again repeats run 26 stage by stage: 77,304 cells synthesised, and the same slack after each repair::

    Slack after setup repair ss: setup -211.6 ps (TNS -24236.8), hold -141.2 ps (TNS -38833.8)
    Slack after hold repair, new nets without wire ss: setup -194.2 ps (TNS -10829.4), hold 1.6 ps (TNS 0.0)

.. list-table::
   :header-rows: 1

   * - stage
     - run 28 ends
     - time
   * - synthesis
     - 02:06
     - 3 min
   * - floorplan, placement, clock tree
     - 02:43
     - 37 min
   * - global route and setup repair
     - 04:01
     - 1 h 18 min
   * - first hold repair
     - 04:09
     - 8 min
   * - final global route, balance and setup repair
     - 05:21
     - 1 h 12 min
   * - last hold repair and report
     - 05:32
     - 11 min

Synthesis to the start of the detailed route took 3 h 31 min, against run 27's 2 h 29 min. The final global routes are run 26's, with no overflow and 135,806 cells (RVT 85.9%)::

    Slack on the global routes for detailed routing ss: setup -189.8 ps (TNS -30874.3), hold -33.8 ps (TNS -158.7)
    Slack on the global routes for detailed routing ff: setup 47.6 ps (TNS 0.0), hold -35.3 ps (TNS -631.3)

The detailed route started at 05:34 at 14 threads. Its iteration 0 took 1 h 06 min (peak 30.4 GB) and ended with run 26's 35,047 violations. Scaled by the tile's 1.8 and this stage's 1.4, the remaining stages take about 13 hours of run time on this machine: detailed route about 4.5 h, trunk balance about 3 h, ECO to GDS about 1 h and sign-off about 4.5 h. The detailed route was still running when this record was written, so run 28 has no saved database after its global routes (``5_1_grt.odb``), and ``make top-gds`` takes it on from there in a build folder that is kept.
