Lane tile: routed views against the tile's own timing
=====================================================

The top times each tile from its Liberty views, which ``flow/tile/views_routed.tcl`` writes from the routed tile of run tile-7, one session a corner, with ``write_timing_model`` under the flow's constraints. We compared those views with the same quantities timed on the tile's own netlist and extracted SPEF under its func constraints, at SS and at FF. ``make tile-liberty-check`` runs the comparison (``scripts/compare_tile_liberty.tcl``) and writes ``build/checks/liberty_tile_ss.rpt`` and ``liberty_tile_ff.rpt``. It was run at 3 threads and took under a minute a corner.

Method
------

* From the view we take the larger of the rise and fall figures of each sampled input's ``setup_rising`` and ``hold_rising`` arcs, and the larger of ``cell_rise`` and ``cell_fall`` of each sampled output's ``rising_edge`` arc, read at the 4 fF load of the constraints, linear between the table's points.
* From the netlist we time ``build/tile/6_final.v`` with ``6_final.spef``, the PDK libraries of one corner (``flow/common/liberty.tcl`` with ``FLOW_CORNERS=ss`` or ``ff``) and ``constraints/attnbwd_tile_func.sdc``, with clocks propagated. Each sampled input gets an input delay of 0 against ``clk`` and the clock uncertainty is set to 0, so that the setup figure is the period less the worst setup slack from the pin and the hold figure is the worst hold slack from the pin with its sign turned. The clock-to-output figure is the latest arrival at the output port.

Both figures count from the edge at the tile's ``clk`` pin and therefore include the tile's clock insertion. We sampled 13 of the 341 inputs with check arcs and 6 of the 52 outputs.

Results
-------

.. list-table:: View against netlist, func constraints (difference = view - netlist)
   :header-rows: 1

   * - pin
     - figure
     - SS view (ps)
     - SS netlist (ps)
     - SS difference
     - FF view (ps)
     - FF netlist (ps)
     - FF difference
   * - ``bcast_data[0]``
     - setup
     - -63.6
     - -72.8
     - 9.2
     - -56.1
     - -56.7
     - 0.6
   * - ``bcast_data[0]``
     - hold
     - 111.4
     - 160.1
     - -48.7
     - 84.1
     - 105.8
     - -21.7
   * - ``bcast_data[255]``
     - setup
     - -93.9
     - -104.7
     - 10.8
     - -68.9
     - -70.5
     - 1.6
   * - ``bcast_data[255]``
     - hold
     - 142.9
     - 189.8
     - -47.0
     - 97.0
     - 117.8
     - -20.7
   * - ``bcast_ctrl[0]``
     - setup
     - -72.0
     - -78.6
     - 6.6
     - -63.2
     - -62.7
     - -0.5
   * - ``bcast_ctrl[0]``
     - hold
     - 117.9
     - 168.6
     - -50.6
     - 91.2
     - 114.0
     - -22.8
   * - ``partial_in[31]``
     - setup
     - -79.8
     - -89.0
     - 9.2
     - -63.2
     - -64.2
     - 1.0
   * - ``partial_in[31]``
     - hold
     - 125.7
     - 173.9
     - -48.1
     - 90.9
     - 112.3
     - -21.4
   * - ``byte_in[7]``
     - setup
     - -88.9
     - -99.2
     - 10.3
     - -68.3
     - -69.5
     - 1.2
   * - ``byte_in[7]``
     - hold
     - 139.0
     - 186.5
     - -47.4
     - 97.2
     - 118.3
     - -21.1
   * - ``advance``
     - setup
     - 312.4
     - 306.0
     - 6.4
     - 151.6
     - 152.6
     - -1.1
   * - ``advance``
     - hold
     - 125.2
     - 177.4
     - -52.2
     - 95.7
     - 119.6
     - -23.8
   * - ``rst_n``
     - setup
     - 302.2
     - 295.8
     - 6.4
     - 125.3
     - 125.3
     - 0.0
   * - ``rst_n``
     - hold
     - 134.7
     - 186.4
     - -51.7
     - 93.8
     - 117.7
     - -23.9
   * - ``result_out[0]``
     - clock to output
     - 424.9
     - 480.5
     - -55.6
     - 232.7
     - 258.1
     - -25.4
   * - ``result_out[31]``
     - clock to output
     - 407.7
     - 461.7
     - -54.0
     - 225.4
     - 250.1
     - -24.6
   * - ``scan_out[4]``
     - clock to output
     - 542.1
     - 600.7
     - -58.7
     - 274.7
     - 300.7
     - -26.0
   * - ``scan_out[19]``
     - clock to output
     - 433.6
     - 486.5
     - -52.9
     - 232.4
     - 256.1
     - -23.7

Over the whole sample the view's setup figures lie 6.4 to 10.8 ps above the netlist's at SS and within 1.6 ps of them at FF. Its hold figures lie 47.0 to 52.2 ps below at SS and 20.7 to 23.9 ps below at FF, and its clock-to-output figures 52.9 to 58.7 ps below at SS and 23.7 to 26.0 ps below at FF. The clock insertion shows the same gap:

.. code-block:: text

   Clock insertion ss: view 203.7 to 257.0 ps, netlist registers 262.1 to 300.6 ps, clk pin slew 53.4 ps
   Clock insertion ff: view 122.5 to 160.4 ps, netlist registers 147.7 to 180.2 ps, clk pin slew 25.6 ps

Cause
-----

Two things separate the views from the func timing, and neither is an error of the model itself. We ran the same script twice more by hand, with ``LIBERTY_SDC`` naming other constraints:

* With ``constraints/attnbwd_tile_flow.sdc``, the constraints that the views were written with, every figure of the sample matched to 0.0 ps at both corners once its derates were removed (``unset_timing_derate`` after the file), and the clock-to-output figures within 1.6 ps, which is the reading of the load table. The views therefore hold nominal delays. ``write_timing_model`` does not carry the 5% derate of the constraints into the view. With the derates in place, the view lies 15.1 to 19.9 ps below the netlist on setup and hold at SS, 8.6 to 11.2 ps at FF, and 21.3 to 27.9 ps below on clock-to-output at SS (11.8 to 14.2 ps at FF). The view's 257.0 ps of latest insertion at SS is the derated 269.8 ps divided by 1.05.
* The func constraints put a BUFx4 in front of ``clk``, which the flow's constraints leave out on purpose so that the views do not count it. It adds 22 to 28 ps at the pin at SS and slows the pin's edge from 0 to 53.4 ps, and the tile's registers then see the clock about 31 ps later at SS. That moves hold and clock-to-output further from the view and moves setup the other way, since the later capture clock leaves the data more time.

At the top, the BUFx4 stands for the clock buffer that the top places in front of each tile pin, whose delay the timing of the top counts itself. The pin's edge is not counted, since the view's figures are single values for any slew at ``clk``.

We have not changed the views. Until they carry the derate, or the top adds it, timing of the top with the views is optimistic across the tile's boundary. At SS it is up to 20 ps optimistic on setup and hold into the tile, and its outputs leave up to 28 ps later than the view says, which is optimistic for setup at the top's registers and pessimistic for hold. At FF the figures are 11 and 14 ps. Flat timing (``make flat-timing``), which links the tile's own netlist, does not depend on the views.

What was not checked
--------------------

* Whether the top's own ``set_timing_derate`` scales the view's arcs when the top is timed.
* The scan inputs and ``scan_en``. The func constraints hold ``scan_en`` at 0, so ``scan_in`` reaches no check, and the shift constraints were not compared.
* The typical view, the output slew tables, the pins' capacitances and the earliest clock-to-output, which the view does not give apart.
* How the tile's figures move with the slew at ``clk`` other than at 0 ps and at the BUFx4's 53.4 ps (SS) and 25.6 ps (FF).
* The other 328 inputs and 46 outputs.
