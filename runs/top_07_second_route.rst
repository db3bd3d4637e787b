Engine top: second detailed route, six violations left
======================================================

Run 8 took the run-7 clock tree database (same netlist, placement and tree) through the global route stage again, now with the edge pins kept three tracks apart, then detailed routing, fill, extraction and GDS, all from make. Global routing ran at 8 threads and detailed routing at 12.

Global route
------------

The stage moved 130 of 846 edge pins and routed without overflow, as in run 7. Timing on the global routes after the stage's electrical repair:

.. code-block:: text

   Slack after global route repair ss: setup -449.5 ps (TNS -446773.9), hold -103.2 ps (TNS -17517.4)
   Slack after global route repair ff: setup -74.7 ps (TNS -211.4), hold -104.3 ps (TNS -35961.6)

Detailed route
--------------

The router ran its iterations in 1 h 34 min at 12 threads, with a peak of 40 GB (29 GB in run 7). Nothing else may therefore run beside it on this machine.

.. list-table:: Router violations by iteration, run 7 against run 8
   :header-rows: 1

   * - iteration
     - run 7
     - run 8
   * - 0
     - 39,864
     - 40,126
   * - 1
     - 6,780
     - 6,591
   * - 25
     - 135
     - 38
   * - last
     - 225
     - 6

The six that are left all lie where a scan port's wire leaves its M7 pin at the die's north edge, over the north tiles:

.. code-block:: text

   Short                  scan_in[38]    VSS     M6  (171.19, 379.90)
   Short                  scan_out[322]  VDD     M6  (7.91, 380.24)
   Short                  scan_in[208]   VSS     M6  (824.97, 379.97)
   Metal Spacing          scan_out[146]  VSS     M6  (457.97, 379.81)
   Metal Spacing          scan_in[321]   tile 0  M6  (1.07, 353.92)
   Lef58SpacingEndOfLine  scan_in[321]   tile 0  M6  (1.07, 353.92)

The pin spacing removed the crowding of run 7, but on these five nets the router still steps down from the M7 pin to M6 within 0.6 um of the die's edge, above the north tiles, and meets the supply there (which supply shapes they are, the tiles' or the top's, was not looked up). The M6 wires of these nets need an ECO (their wires destroyed and the pins kept off M6, for example by an M6 routing blockage along the north edge above the tiles) or a pin shape that the router can reach on M7 alone. Neither was run.

Stage change
------------

The route stage stopped with an error on any router violation and wrote its database only as a failure copy. It is now split in two stages. ``flow/top/route.tcl`` runs the detailed router and always writes ``5_2_route.odb`` with its violation report, and ``flow/top/route_fill.tcl`` fills and writes ``5_route.odb``. The new target ``make check-route`` fails while the report lists a violation, and ``make signoff`` runs it. The run-8 database of the detailed router was written by the stage before this split, whose router commands are the same. It was copied to ``5_2_route.odb`` and the input stamp of the stage was written, so that make took it from there through fill, extraction and GDS without routing again.

Extracted timing
----------------

.. list-table:: Extracted parasitics (``flow/top/finish.tcl``)
   :header-rows: 1

   * - corner
     - run 7
     - run 8
   * - SS setup
     - -452.8 ps (TNS -566,450)
     - -435.1 ps (TNS -471,474)
   * - SS hold
     - -145.1 ps
     - -118.9 ps
   * - FF setup
     - -34.0 ps
     - -46.3 ps
   * - FF hold
     - -88.9 ps
     - -86.8 ps

104,719 cells (RVT 91.8%, LVT 8.2%), 61% of the spine's rows. The worst path is again a clock gate enable:

.. code-block:: text

   u_reset.pipeline[3]$_DFF_P_/CLK                        1068.87
   ... 16 buffers and an OR2 along the spine ...
   u_results.g_quarter[3].u_quarter_gate.u_icg_copy1/ENA  1952.53
   clock at the gate copy                                  671.98
   slack                                                  -435.1

The enable leaves one reset register at the centre and crosses half the spine to the gate copy of quarter 3, whose clock arrives 397 ps before the register's. The RTL change that gives each region of the spine a separate advance and reset register (run record *Engine top: an advance and reset register for each region of the spine*) addresses this path. The layout picture ``runs/attnbwd_route.png`` is drawn from this run's final DEF.

Sign-off run
------------

``make signoff-top`` on the run-8 layout, at 8 threads with nothing else large beside it, ran for 2 h and ended ``SIGNOFF FAIL``. Its figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, structure, crossings, equiv, gatesim, rtl, placement, parasitics, corners, power, grid, macros, exceptions, constrained, sdc, goals
     - pass
   * - drc
     - pass on the 835 windows that it draws of 4,173
   * - size, mutants
     - open, as before (listed)
   * - slack
     - Setup is -435.1 ps at SS (4,731 of 47,570 endpoints), -195.0 ps at TT and -46.3 ps at FF. Hold is -118.9 ps at SS, -87.4 ps at TT and -86.8 ps at FF. Output hold of ``stream_out_data`` is -7.5 ps at TT and -18.0 ps at FF.
   * - electrical
     - slew over the limit on 3,415 pins at SS (worst 1.41 ns, the buffers behind the tie cell of the AXI responses' constant bit 0), capacitance over on 3 pins
   * - clocks
     - port registers up to 132.0 ps from their mean at SS against 47.2 ps, and clock pin slew up to 383.6 ps at TT against 60 ps
   * - routing
     - fail: the router's six violations
   * - lvs
     - 2 shorts, VDD to ``scan_out[322]`` and VSS to ``scan_in[208]`` and ``scan_in[38]``
   * - ir
     - fail: 1.997% on VDD and 2.014% on VSS against 1.5%, worst at the tiles of columns 2 and 5
   * - record
     - fail, because the run was made without ``--record``. ``make signoff-top`` now passes it.
   * - levels
     - open: the tile's own sign-off is open (mutants)

The IR drop was the first measurement at the top. The floorplan's derivation had put the bumps at a 40 um pitch on a sheet model of the M7 to M9 mesh, and planned a 30 um pitch if the run missed. The IR check alone (``--only ir``) on the same layout with the bumps written at 30 um gave 1.955% on VDD and 1.941% on VSS, nearly the same. The drop is therefore not in the spreading from the bumps on M9 but below it, in the M7 and M8 straps and the vias to the M6 pins of the tiles, which the model left out. The 40 um feed points were kept. The tiles appear as one current point each in the report of the check, 14.0 to 7.8 mV below the supply, and the worst cells of the spine are at 1.4%.

The project's checks on the same layout gave these results:

* ``make check-route`` fails (6 violations).
* ``make check-clock-tree`` fails at the top (registers at 629.7 to 1,119.8 ps at SS, skew 490.0 ps, 415 clock pins over 100 ps, worst 388.1 ps) and passes at the tile.
* ``make check-vt-mix`` passes (RVT 91.8%).
* ``make top-scan-shift`` passes through all 370 chains of the final netlist.
* ``make top-handoff`` writes the engine's GDS, abstract, netlist, SPEF, SDCs and Vt mix.

Flat timing (``make flat-timing``, the top's and the tile's final netlists and SPEFs, every tile instance) ran alone after the sign-off run, since at 16 GB it was killed by the out-of-memory killer when first started beside it:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - -435.1 ps
     - -153.2 ps
   * - func, FF
     - -46.3 ps
     - -101.6 ps
   * - shift, SS
     - +828.7 ps
     - -78.9 ps
   * - shift, FF
     - +886.6 ps
     - -74.8 ps

In func mode hold is 34 ps (SS) and 15 ps (FF) worse flat than in sign-off's run with the tiles' views, at scan inputs and the stream port's input registers. Setup into the tiles misses by 428.7 ps at SS, from ``u_broadcast.g_quarter[3].data`` to tile 11's input registers, and hold into the tiles holds +0.9 ps at FF.
