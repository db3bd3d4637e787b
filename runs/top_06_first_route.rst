Engine top: first global route without overflow, detailed route and GDS
=======================================================================

Run 7 placed the engine again from the run-6 floorplan (same netlist, same outline) with a new stream port placement, built the clock tree with the unchanged stage, and took it through global routing, detailed routing, extraction and GDS, at 8 threads (12 for detailed routing).

Why global routing overflowed in run 6
--------------------------------------

The router's resource table in run 6 gave M7 5,310,989 resources, about the spine's share of the die, although M7 is free over the tiles (the tile's abstract obstructs M1 to M6 only). The router gives the last layer of its range the obstructions of the layer below it, so that a lone layer between a macro and the end of the stack is not used. With ``-signal M2-M7`` it took the M6 obstruction of the tiles onto M7. Every wire from a north or south edge pin therefore crossed 98 um of gcells without capacity, and the congestion report of run 6 lists 19,303 such gcells, 16,957 of them on ``scan_in`` and ``scan_out`` nets.

A probe on the run-6 clock tree database with M8 in the range and an adjustment of 1.0 on it (no M8 capacity) gave M7 7,533,129 resources and ended ten iterations, allowed to finish with congestion, at 4,334 overflow, all of it in the stream port region at the west end (x 0 to 40 um, y 80 to 140 um), where the output FIFO's 2,328 flops were packed at full density into 85 rows (23 um) and their read multiplexers and the wires to pins as far as 90 um above them had no room. A second probe with 30 iterations ended at 9,595 (M6 7,093), which is no better. On its global routes, clock arrivals spread from 422 to 1,205 ps and the paths within the FIFO failed by up to 1,353 ps.

Fixes
-----

* flow/top/global_route.tcl puts M8 in the router's range with an adjustment of 1.0, so that M7 is no longer the end layer, and flow/top/route.tcl holds the detailed router to M2 to M7. No signal is routed on M8 or M9.
* flow/top/place_global.tcl places the stream port flops one data bit a row. The seven FIFO entries, the next word and the output register of one bit share the row of their pin, spread evenly over the 38 um of the port region, with the output register nearest the pin. This gives 2,328 flops in 257 groups over rows 0 to 334, and the 289 flops of the input side go in 257 groups over rows 335 to 669. The flop density of the region falls from 100% in 85 rows to about 25% over the spine's height.

Placement and clock tree
------------------------

.. list-table:: Run 7 against run 6, SS, placement estimates
   :header-rows: 1

   * - stage
     - run 6
     - run 7
   * - placement, ideal clocks
     - -24.1 ps (TNS -131.8)
     - -0.8 ps (TNS -1.8)
   * - after the tree, before repair
     - -612.2 ps, hold -137.5 ps
     - -717.9 ps, hold -171.0 ps
   * - after the tree's repair
     - -190.4 ps (TNS -34,171), hold -90.0 ps SS / -87.2 ps FF
     - -240.6 ps (TNS -24,456), hold -115.2 ps SS / -105.2 ps FF
   * - hold buffers
     - 9,842
     - 11,212
   * - cells, Vt mix
     - 104,332, RVT 92.5%
     - 104,705, RVT 91.8%, LVT 8.2%

The clock tree stage made 125 gate copies (133 in run 6, because the FIFO gates are now fixed with their flops and not copied). The worst setup paths after the tree are still the clock gate enables. They run from ``u_reset.pipeline[3]`` through the shared OR of each gate enable to gate copies across the spine, where the gate clock arrives 450 ps ahead of that of the launching register.

Global route
------------

With both fixes the router ended without overflow after its overflow iterations (10 min 26 s of routing):

.. code-block:: text

   M2   5716677  1306614  22.86%  0 / 0 / 0
   M3   6763749  1292276  19.11%  0 / 0 / 0
   M4   5329786  1292093  24.24%  0 / 0 / 0
   M5   5429736   711508  13.10%  0 / 0 / 0
   M6   4151684  1035397  24.94%  0 / 0 / 0
   M7   7533129   290874   3.86%  0 / 0 / 0
   Total                  16.98%  0 / 0 / 0

On the parasitics of the global routes, before any repair, setup was -490.9 ps at SS (TNS -654,363) and -105.5 ps at FF, and hold was -144.8 ps at SS and -141.9 ps at FF. ``clk`` arrives at 411 ps (tile 0's pin) to 1,256 ps (``u_results.group_winner[12]``), against 800 to 1,016 ps for the registers on placement estimates. The worst paths are the same gate enables, now 854 ps of data path (BUFx24 wire buffers of 150 ps each) against 514 ps on placement estimates, with the launching register at 1,149 ps and the gate copy's clock at 734 ps.

Repair at global route
----------------------

The stage first ran ``repair_design`` and ``repair_timing`` on the global routes' parasitics. With those, the resizer routes the grid again for each buffer that it adds (``FastRouteCore::run`` under ``EstimateParasitics::ensureWireParasitic`` in a stack sample), and after 55 minutes ``repair_design`` had not finished its first pass over 109,046 nets. The run was stopped. A second attempt on placement estimates inside one incremental routing session added 14 buffers for 16 slew violations, then stopped in ``repair_timing`` with ``GRT-0013`` (``Net net80592 is not present in FastRouteCore structures when trying to merge with net net67967``). The stage now runs only ``repair_design`` on placement estimates in an incremental session. Setup and hold are not repaired after the clock tree stage, because the flow has no timing repair on extracted parasitics yet.

The stage as committed then ran through. It added 14 buffers and routed the changed nets again without overflow. On the global routes setup was -452.1 ps at SS (TNS -513,049) and -43.3 ps at FF, and hold was -102.3 ps at SS and -105.2 ps at FF.

Detailed route
--------------

The first detailed route stopped at once with ``DRT-0509``, because the router takes its layer range from ``set_routing_layers`` and no longer from options. With that fixed, it stopped after seven minutes with ``DRT-0255`` (``Maze Route cannot find path of net scan_in[321]``). The ports of the chain had been drawn to the first M7 track at the west edge of the die, above the first flops of the port region. The global route stage now keeps M7 edge pins 1 um from the west and east edges of the die (92 of 846 pins moved), and the global route was run again, once more without overflow.

The third detailed route, at 12 threads, ran its 64 iterations in 2 h 7 min (iteration 0 alone 38 min, 25 GB, peak 29 GB):

.. list-table:: Router violations by iteration
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 39,864
   * - 1
     - 6,780
   * - 25
     - 135
   * - 64
     - 225

From the 25th iteration on, all violations lie within 20 um of the north edge (y 360 to 380.7 um), on the nets of scan ports. They are M6 spacing, end-of-line and keep-out, V6 cut spacing and a few M5 shorts against the obstruction of the north tiles. Those ports stood on neighbouring M7 tracks, 64 nm apart, where the chains' ends lie close together, and the router reached them through V6 vias and M6 jogs side by side in the 0.27 um between the tiles' north edge and the die's. The global route stage now keeps neighbouring edge pins three tracks apart (130 of 846 pins moved on this run's clock-tree database, least spacing 192 nm). That fix needs the global route and the detailed route again, which were not run.

To take the run through to a layout, the router's database with its 225 violations was filled and written as the routed database by the rest of flow/top/route.tcl (a continuation outside make, since the committed global route stage has changed since), then extracted and written out by flow/top/finish.tcl, and streamed to GDS with the tile's layout by the commands of the ``top-gds`` target. The layout therefore carries the 225 router violations, and it is not what ``make`` now builds.

Extracted timing
----------------

.. list-table:: Run 7, extracted parasitics (flow/top/finish.tcl)
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - -452.8 ps (TNS -566,450)
     - -145.1 ps (TNS -15,442)
   * - FF
     - -34.0 ps (TNS -161)
     - -88.9 ps (TNS -53,836)

The extracted figures agree with those of the global routes (-452.1 ps) and not with placement estimates (-240.6 ps after the tree's repair). The clock tree and the repair after it were therefore judged on estimates that were 210 ps optimistic on this engine. 104,719 cells, RVT 91.8% and LVT 8.2%, 61% of the spine's rows.

What the timing needs, in the order of its size:

* Clock gate enables. Every gate's enable is ORed with the synchronised reset from one register (``u_reset.pipeline[3]``), and the flow copies each gate next to its registers. One enable net therefore reaches gate copies across the spine through BUFx24 wire buffers, while the clock of the copy arrives about 450 ps before that of its registers. An enable register beside each copy, loaded a cycle ahead, would make these paths local. That is an RTL change under the freeze rule, with this record as its reason.
* Clock latency. ``clk`` registers arrive as late as 1,256 ps on the global routes, against at most 1,016 ps on placement estimates in run 6. The tree was built and balanced on a clock wire estimate that the routes do not bear out. The next tree should be judged on global routes before repair.
* Hold misses at both corners after 11,212 hold buffers in the tree stage. The flow has no hold repair on extracted parasitics yet.

The layout picture runs/attnbwd_route.png is drawn by scripts/layout_image.py from this run's final DEF (filled rows hide the cells of the spine, and the M7 wires to the north and south edge pins cross the tiles).

Sign-off run
------------

``signoff run signoff/attnbwd.toml -j 8 -D tile_views=build/tile/views`` was run on the run-7 layout, as the first full run of the top. The table gives the results as the checks ended, with the figures that the run reported.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, equiv, gatesim, rtl, placement, parasitics, corners, power, grid, exceptions, constrained, sdc, macros
     - pass
   * - size
     - open: 66,106 cells against 48,000 (listed)
   * - mutants
     - open: 25 of 30 (listed)
   * - structure
     - fail: ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are constant, because the port answers OKAY or SLVERR only. They are now under ``[[allow]]``, and the check passes in a run of that check alone.
   * - crossings
     - fail: the shift-mode reset entry matched nothing, since shift mode is not searched. The entry was removed, and the check passes in a run of its own.
   * - slack
     - fail. Setup is -452.8 ps at SS (4,513 of 47,570 endpoints), -185.7 ps at TT and -34.2 ps at FF. Hold is -148.8 ps at SS, -108.6 ps at TT and -88.7 ps at FF. Output hold of ``stream_out_data`` is -3.0 to -31.1 ps.
   * - electrical
     - fail: slew over the limit on 3,494 pins at SS (worst 2.05 ns at the buffers that one tie cell drives for the two constant response bits), capacitance on 4 pins
   * - clocks
     - fail: port registers up to 148.6 ps from their mean at SS (limit 47.2 ps, 307 of 620 over), clock pin slew up to 400.6 ps at TT (limit 60 ps, 533 pins)

The run did not end. After 35 minutes, while routing, DRC, LVS and IR were still running, the out-of-memory killer of the kernel ended its Python process (30.6 GB resident), with the project's flat timing run (17 GB) beside it. Those four checks were run again alone with ``--only routing,drc,lvs,ir`` (below). The flat timing of the top (``make flat-timing``) was stopped to leave them the memory and has not been run on this layout.

The project's clock tree check on the same layout (``make check-clock-tree``) shows the same picture. At SS, ``clk`` registers arrive from 635.8 to 1,178.5 ps (skew 542.7 ps), and 403 clock pins are over the SDC's 100 ps slew (worst 405.1 ps at ``u_broadcast.g_lane[15].byte_value[6]``). At FF, 359 pins are over. The Vt mix check passes (RVT 91.8%, no SLVT). Scan shift simulation on the run-7 netlist passes through all 370 chains.

Layout checks alone
-------------------

``signoff run signoff/attnbwd.toml -j 8 -D tile_views=build/tile/views --only routing,drc,lvs,ir --out build/signoff/attnbwd_layout`` on the same layout, started alone:

* lvs: fail, 5 shorts, every one between scan port nets, or scan port nets and a supply, at the north edge where the detailed route left its violations (listed in signoff/pending).
* routing, drc and ir had not reported when this record was written, 33 minutes into the run. Their results are not recorded.
