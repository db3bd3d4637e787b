Engine top: run 13 routed and signed off, misses classed for the next run
=========================================================================

Run 13 (runs/top_11_setup_on_global_routes.rst) is routed in detail from its global route stage's database with the flow of commit e6dc19c, taken through the ECO, fill, extraction and GDS by ``make top-gds``, and run through the sign-off command and the project's own checks. Its failing endpoints, classed by the register groups at their ends, give the reasons for RTL and flow changes, which run 14 takes (section "Run 14").

Detailed route and extraction
-----------------------------

The detailed router took 1 h 27 min at 12 threads, peak 30.4 GB, with violations at 38,659, 5,678, 3,418, 144, 16, 2, 2 and 0; ``make check-route`` passes. On the extracted wires:

.. code-block:: text

   Slack routed, before the ECO ss: setup -250.7 ps (TNS -67300.2), hold -73.1 ps (TNS -3562.5)
   Slack routed, before the ECO ff: setup -11.7 ps (TNS -11.7), hold -97.1 ps (TNS -17283.1)
   Slack ECO round 8, 5415 cells swapped ss: setup -250.3 ps (TNS -18606.5), hold -73.1 ps (TNS -4316.6)
   Slack ECO round 8, 5415 cells swapped ff: setup -11.6 ps (TNS -11.6), hold -97.1 ps (TNS -19310.5)
   Slack final ss: setup -220.9 ps (TNS -18245.7), hold -73.1 ps (TNS -8433.9)
   Slack final ff: setup -1.4 ps (TNS -1.4), hold -97.1 ps (TNS -21281.6)
   Vt mix of 113145 cells: RVT 95730 (84.6%), LVT 17415 (15.4%), SLVT 0 (0.0%)

The last lines come from the final database after fill, extracted again. The ECO's swaps to LVT cut setup TNS at SS from -67.3 to -18.6 ns but left the worst path, which runs from ``stream_out_ready`` into a clock gate's enable, and they took hold TNS at FF from -17.3 to -19.3 ns, since a faster cell also shortens the hold paths through it. Against run 10's layout on its extracted wires (-341.9 ps setup at SS, -116.7 ps hold at FF), setup at SS is 121.0 ps better and hold at FF 19.6 ps better.

.. image:: attnbwd_route.png
   :alt: Engine top of run 13 after detailed routing and fill, with its sixteen tiles and twelve SRAMs

Sign-off and own checks
-----------------------

``make signoff-top`` on run 13 (8 threads, 1 h 40 min, recorded in runs/signoff.csv) ends SIGNOFF FAIL. It passes lock, size, structure, bench, design, equiv, placement, coverage, gatesim, power, crossings, parasitics, corners, exceptions, constrained, sdc, macros and drc. The register comparison (rtl) now passes on the routed netlist (38 of 68,339 compare points rest on 20,000 random cycles), so its pending row is dropped. Open or failed:

.. list-table:: Sign-off of run 13 against run 10
   :header-rows: 1

   * - check
     - run 10
     - run 13
   * - setup at SS / TT / FF
     - -340.9 / -160.6 / -57.0 ps
     - -223.0 / -81.5 / -2.6 ps (315 endpoints at SS, 18.27 ns in all)
   * - hold at SS / TT / FF
     - -149.6 / -124.7 / -116.7 ps
     - -73.1 / -92.6 / -97.1 ps (1,401 endpoints at FF, 21.66 ns in all)
   * - port registers from their mean at SS (47.2 ps)
     - 87.0 ps, 492 of 620 over
     - 64.2 ps, 8 of 620 over
   * - clock pin slew at TT (60 ps)
     - 215.8 ps, 473 pins over
     - 361.4 ps, 557 pins over
   * - slew over the Liberty limit at SS
     - 1,982 pins
     - 3,450 pins (worst 0.702 ns)
   * - grid, routing, lvs, ir
     - pass (IR 1.425%)
     - fail: four cells off the rails, IR not run

The worst setup path is still ``stream_out_ready`` into the output FIFO's next-word gate. The worst hold paths at FF run from an SRAM's read register into the broadcast's west partials by their scan inputs, after the second balance. Slew misses grew; slew and capacitance are repaired on placement estimates only, and the repair on the global routes' parasitics is for setup.

Grid, LVS and routing fail, and IR could not run, at four delay buffers that the clock balance had added: each stands upright (R0) in a flipped row, so its supply pins lie on the opposite rails (two VDD to VSS shorts in LVS and one in the routing check, eight pins and shapes cut off from each supply in the grid check). The balance placed each buffer at its driver's location with the default orientation, and the legaliser did not turn these four to their rows. Run 10 passed the same checks. The flow now turns every cell to its row's orientation after each legalisation and checks it at the end of each global route stage; the check finds these four on run 13's global route database and passes on run 10's final one. Run 13's layout keeps them: turning them now would move their signal pins under routed wires.

The project's own checks on run 13: ``make check-route`` passes (no router violation left), ``make check-vt-mix`` passes (RVT 84.6%, LVT 15.4%), ``make top-scan-shift`` passes through all 370 chains, and ``make check-clock-tree`` fails at the top: registers of both levels 903.7 to 1,066.3 ps at SS in func (skew 162.6 ps against 100, 115.9 ps from 1% to 99% against 60; run 10: 320.6 and 209.9 ps), 442 clock pins over 100 ps of slew (worst 365.6 ps at ``u_broadcast.west_partial[74]``), port registers up to 82.2 ps from their mean. The balance had the registers at 939.7 to 1,063.3 ps on the final global routes, so detailed routing moved the earliest by about 36 ps. ``make flat-timing`` on both netlists with their extracted parasitics fails: func setup -237.6 ps at SS, 14.6 ps worse than sign-off with the tile's views (same path), and -8.9 ps at FF; func hold -73.1 ps at SS and -97.1 ps at FF; shift hold -44.8 ps at SS and -39.5 ps at FF. Into the tiles, func setup misses by 147.7 ps at SS (broadcast quarter 3 to tile 11), and hold by 5.1 ps at FF from a ``scan_in`` port to a tile's first scan flop (+9.0 ps in shift).

Failing endpoints by class
--------------------------

Each failing endpoint's worst path was classed by the register groups at its two ends, on run 13's final global routes (the procedure now in flow/top/path_classes.tcl, run by hand on the stage's database). The largest classes by total slack:

.. code-block:: text

   Failing endpoints by class, max at ss (run 13, final global routes)
   endpoints     worst       total  class
       253     -57.1     -7321.4  u_write_bus.west_p -> u_memories.u_p0.u_macro/wd_in[]
       234     -56.4     -7256.0  u_write_bus.east_valid -> u_memories.u_do1.u_macro/wd_in[]
       113    -190.9     -5559.4  u_scheduler.d_select -> u_broadcast.g_lane[].side_partial[]
       211    -105.4     -5554.9  u_broadcast.g_quarter[].data[] -> g_tile[].u_tile/bcast_data[]
        77    -140.9     -4164.2  u_broadcast.east_partial[] -> u_results.readout_data[]
       168     -32.6     -2368.3  u_write_bus.east_valid -> u_memories.u_q1.u_macro/wd_in[]
        16    -133.1     -1906.5  u_scheduler.step[] -> u_scheduler.blocks_left[]
        41    -114.9     -1837.5  u_results.g_group[].lane_value[] -> u_results.out_root_data[]
        33    -144.0     -1700.8  u_results.g_lane[].value[] -> u_results.g_group[].lane_value[]
         4    -187.7      -710.2  stream_out_ready -> u_out_fifo.count[]
         3    -168.9      -455.9  stream_out_ready -> u_out_fifo.read_pointer[]
         1    -229.6      -229.6  stream_out_ready -> u_out_fifo.u_next_gate.u_icg/ENA
         1    -209.2      -209.2  stream_out_ready -> u_out_fifo.u_out_gate.u_icg/ENA
         1    -193.2      -193.2  u_results.out_root_valid -> u_results.u_out_west_gate.u_icg/ENA

At FF, 256 of the 274 hold misses left after the trial of the last hold repair below are the stream input's data registers (worst -54.7 ps, TNS -12.0 ns). Their window is narrow from both sides: the port's input delay leaves 330 ps for setup, and hold has no delay from the port. The port's reference clock is the registers' mean arrival, and a port register's clock has no path in common with it, so the whole on-chip-variation derate of a clock path near 1 ns falls on it: ``stream_in_data[119]``'s register sees its clock at 840.3 ps at SS for setup against the reference's 977.2 ps (setup +14.6 ps), and ``stream_in_data[71]``'s at 619.5 ps at FF for hold against 529.6 ps. Hold buffers on these inputs would take the setup side below zero, and the repair left them (RSZ-0064).

Classes of setup misses and what follows from each:

- ``stream_out_ready`` into the output FIFO: the port's input delay leaves 330 ps, and the ready went through the FIFO's load decisions into two clock gates' enables, which see the clock at the root of their subtrees, and into the count's adder. Tried (commit 974db86) and taken back (commit 250077a): the ready only selected between two values formed from registered state for every register that it steers, and reached no gate; formal/out_fifo_ready_select.sby proved every register and output equal to the FIFO before it. In run 14 (below) the miss moved to all 256 next-word and 256 pin data registers, which stand in the rows of their stream pins along the west edge, so that the select spread over the edge. Open; a next design would show the port one of two registered words through a multiplexer whose select is one register that the ready toggles, so that no data register waits for the ready.
- The D select (``u_scheduler.d_select``) into all sixteen lanes' partial registers: one register in the middle of the spine drove both ends through 14 buffers (950 ps). RTL change (commit 771e0f1): each spine quarter keeps its own copy of the select's last stage on its own advance and reset leaves, which switch in the same cycles as the scheduler's; a bench assertion compares each copy with the scheduler's select in every cycle after reset.
- The results root's valid into the west output stage's gate enable (-193.2 ps): RTL change (commit aeae8f6), a copy of the valid beside the gate, loaded on the centre leaves like the root's own and built as a kit flop so that synthesis does not merge it with the root's register; a bench assertion compares the two.
- The write bus into the SRAMs' write data (655 endpoints, -57 ps): not changed. The SRAMs have only a typical view, which the constraints derate by 10% at every corner; the worst path (``west_p`` into P0) passes five buffers and a fanout of 56 before the macro's pin. Not analysed further.
- The broadcast quarters into the tiles' data pins (211 endpoints, -105.4 ps): the tile's clock pin sees the clock the tile's insertion delay earlier (637.9 ps at SS against the quarter register's 977.7 ps), the tile's view asks 73.5 ps of setup at the pin, and the worst path spends 389 ps in one BUFx5 on its last wire; not changed.
- The broadcast's partials into the results' readout register (77 endpoints, -140.9 ps): the worst path passes five BUFx3 repeaters with 87 to 232 ps slew, which the setup repair on the global routes did not make larger; not changed.

Flow changes
------------

- A fourth global route stage (flow/top/hold_final.tcl, commit bae0854) repairs hold after the second balance, on the final routes' SPEF, in a session of its own with the router's incremental session open around it, so that only the nets that the repair and the legalisation change are routed again. A stage of its own (flow/top/report_global_routes.tcl) then measures the stored routes, because the resizer's estimate inside the repair's session after the incremental route put the registers at 440 to 670 ps, where the same database loaded again gives 939.7 to 1,063.3 ps. Trial on run 13's final global route database (its SPEF written in a session of its own from the loaded routes): 2,718 buffers in 80 s, hold from -83.4 to -57.5 ps at SS and from -109.7 to -61.8 ps at FF (TNS -21.4 to -12.2 ns), setup -229.6 ps at SS as before, the clock unchanged. This trial was not routed in detail.
- The ECO leaves cells within 10 ps of a hold limit at any corner as they are (commit fafda0a). The pin lookup was tried on the tile's placed database; the stage has not run with it on the top.

Run 14
------

Run 14 starts from a new synthesis with the RTL and flow above (the output FIFO's change included), in a build folder of its own, and goes to the end of global routing.

Placement. A first synthesis, before the stream input change, placed at -212.4 ps at SS with ideal clocks, against run 13's -10.1 ps: ``stream_in_ready``'s path stood at -580 ps before the repair, with the block compare of the second position step behind the first step's adder. With the shared compare (commit e7c786a) placement ends at -48.4 ps, and its worst path is now the output FIFO's next-word data (``u_out_fifo.next_data[116]``, -48.6 ps).

Clock tree. After the tree's repair, setup is -216.3 ps at SS, but TNS is -199.9 ns (run 11: -1.0 ns). Classed on the tree's database with placement estimates, 108 ns of it lies in two classes, ``stream_out_ready`` into the 256 next-word registers (-234.1 ps) and into the 256 pin data registers (-226.1 ps): the output FIFO's change took the ready from two gate enables to 512 data registers spread along the west edge. That change is taken back on the main line (commit 250077a). The D select copies now miss by 35.2 ps into the lanes' partials (-190.9 ps before), and the west stage gate of the results no longer appears among the misses.

.. code-block:: text

   Failing endpoints by class, max at ss: 2031 endpoints in 101 classes (run 14, clock tree stage, placement estimates)
   endpoints     worst       total  class
       256    -234.1    -55908.0  stream_out_ready -> u_out_fifo.next_data[]
       256    -226.1    -52018.3  stream_out_ready -> u_out_fifo.stream_out_data[]
       256    -169.0    -36845.8  u_write_bus.west_p -> u_memories.u_p0.u_macro/wd_in[]
       256    -119.9    -23085.9  u_write_bus.west_valid -> u_memories.u_q0.u_macro/wd_in[]
       251     -96.0    -19302.3  u_write_bus.west_valid -> u_memories.u_do0.u_macro/wd_in[]
       129    -114.9     -6207.6  u_broadcast.u_east_select.g_bit[].u_flop/QN -> u_broadcast.east_partial[]
        30     -35.2      -448.2  u_broadcast.quarter_d_select[] -> u_broadcast.g_lane[].side_partial[]

First global route session. The first attempt stopped at the new row check: 100 balance buffers, given their drivers' orientation, stood flipped in upright rows after the legaliser had moved them. With every legalisation now turning cells to their rows (commit 28ae35b), the session ran through, and the balance brought the registers within both of the floorplan's budgets on the global routes for the first time:

.. code-block:: text

   Clock arrivals on global routes: 19739 sinks, 693.3 to 1079.0 ps, 1% at 837.4, 50% at 952.9, 99% at 1047.6 ps
   Clock arrivals after round 4: 19739 sinks, 991.4 to 1089.1 ps, 1% at 1012.9, 50% at 1028.8, 99% at 1062.0 ps
   Setup repair on the global routes: 867 s
   Slack after setup repair ss: setup -176.7 ps (TNS -190707.2), hold -126.8 ps (TNS -58983.5)
   Clock arrivals after setup repair: 19739 sinks, 982.9 to 1085.4 ps, 1% at 1011.8, 50% at 1028.9, 99% at 1063.9 ps
   Every placed cell faces as its row

The hold repair on these routes added 11,940 buffers (run 13: 15,561) and left the worst hold where it was (-141.4 ps at SS, -106.6 ps at FF), with TNS from -64.8 to -32.9 ns at SS and from -89.1 to -25.1 ns at FF.

The full global route of the third session moved the clock again (998.5 to 1,217.3 ps, 146 ps from 1% to 99%, against 119 ps in run 13), with setup at -349.3 ps at SS. The setup repair on those routes (25 min) and the second balance, in which the legalisation turned 9 buffers to their rows, left the registers within 60 ps from 1% to 99% but 150 ps earliest to latest, because the latest group, which the balance cannot pull back, stayed at 1,217.2 ps. The last hold repair added 3,241 buffers in 45 s and stopped with RSZ-0064; the database measured again in a session of its own gives:

.. code-block:: text

   Slack after the final balance ss: setup -182.2 ps (TNS -171080.9), hold -155.8 ps (TNS -38894.9)
   Slack after the final balance ff: setup -7.7 ps (TNS -123.3), hold -106.1 ps (TNS -40281.2)
   Slack on the global routes for detailed routing ss: setup -179.7 ps (TNS -169673.3), hold -150.7 ps (TNS -35598.0)
   Slack on the global routes for detailed routing ff: setup -4.6 ps (TNS -43.8), hold -104.6 ps (TNS -24203.0)
   Clock arrivals on the global routes for detailed routing: 19739 sinks, 1066.8 to 1217.2 ps, 1% at 1102.5, 50% at 1116.4, 99% at 1162.2 ps
   Vt mix of 114388 cells: RVT 104835 (91.6%), LVT 9553 (8.4%), SLVT 0 (0.0%)

   Failing endpoints by class, max at ss: 2544 endpoints in 136 classes
   endpoints     worst       total  class
       256    -176.4    -41213.0  stream_out_ready -> u_out_fifo.next_data[]
       256    -179.7    -39515.5  stream_out_ready -> u_out_fifo.stream_out_data[]
       196     -79.5    -12367.9  u_write_bus.east_valid -> u_memories.u_do1.u_macro/wd_in[]
       336    -130.8    -11856.0  u_broadcast.g_quarter[].data[] -> g_tile[].u_tile/bcast_data[]
       234     -50.0     -7615.1  u_write_bus.west_valid -> u_memories.u_q0.u_macro/wd_in[]
       114    -172.7     -7151.1  u_broadcast.east_partial[] -> u_results.readout_data[]
        76    -117.1     -5903.3  u_d_unit.u_group_sum.shift_a[] -> u_d_unit.u_group_sum.rows_c[]
        66    -176.1     -4757.0  u_results.g_lane[].value[] -> u_results.g_group[].lane_value[]
        57    -108.3     -2691.9  u_d_unit.d_value[] -> u_broadcast.g_lane[].side_partial[]
   Failing endpoints by class, min at ff: 292 endpoints in 21 classes
       256    -104.6    -23722.6  stream_in_data[] -> u_stream_in.beat_data[]

Against run 13 at the same point (-225.4 ps, TNS -49.0 ns; hold -81.2 ps at SS and -109.0 ps at FF), the worst setup is 45.7 ps better, but 80.7 ns of TNS sits in the output FIFO's data registers, whose change is taken back, and the rest (-89.0 ns) is still worse than run 13's whole TNS. The D select, the results' west gate and ``stream_in_ready`` are gone from the worst classes; the write bus into the SRAMs, the broadcast quarters into the tiles, the east partials into the readout and the results' lane values remain, each near -175 ps at worst. At FF, hold now misses almost only at the stream input's data registers (-104.6 ps), whose window the port budgets close from both sides (section above), and the hold repair cannot add delay there without breaking setup. Run 14 was not routed in detail: its output FIFO is the change taken back, so its layout would not match the RTL.
