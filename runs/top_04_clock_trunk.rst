Engine top clock tree on a balanced trunk
=========================================

Run 6 placed the engine again on the 2.8:1 outline (685 spine rows) and took it through the clock tree stage, flow/top/cts.tcl, with the routed tile's views and the SS and FF corners loaded. Placement ended at -24.1 ps with ideal clocks (scheduler ``d_stage`` to the broadcast side band of lane 5, five buffers of wire), within the -47 ps target.

First attempts
--------------

The first version of the stage copied each clock gate per 80 um group of its registers and then let the tree builder make one tree for the whole engine. On placement estimates the registers' arrivals spread from 790 to 1,160 ps, column by column (means of 822 to 939 ps in 66 um bins), and the builder's long-wire repair had added 90 to 160 ps on single branches. Before repair the worst setup slack was -2,040 ps, from one AO21x1 that drove the enables of nine gate copies spread over the spine (150 fF, 2.4 ns slew). The run was stopped.

Stage as run
------------

* The clock gates are copied per 80 um group of their registers (133 copies of 63 gates), and ``repair_design`` then buffers the shared enables.
* The script builds a trunk of BUFx24 stages. Its root is in the first row of the spine above the clock pin, and equal binary branches run to the middle of each half, each quarter and each of the eight tile columns, along a row 8 um south of the SRAMs. Each ``clk`` sink moves to the tap of its column, and the builder makes one tree under each tap, with the tiles' insertion delay counted.
* Each SRAM clock pin hangs on the clock input of the nearest copy of the gate of its output register. Each tile clock pin gets a BUFx12f in front of it, and ``axi_clk`` gets 29 BUFx4 in series at its root. Clock drivers are upsized in six rounds until no sink is over 85 ps (16 nets stayed over with the largest buffer).

.. list-table:: Arrivals at SS on placement estimates
   :header-rows: 1

   * - sinks
     - whole-engine tree
     - trunk and column trees
   * - ``clk`` registers
     - 790 to 1,160 ps
     - 800 to 1,016 ps (mean 941)
   * - tile clock pins
     - 533 to 639 ps
     - 681 to 714 ps
   * - SRAM clock pins
     -
     - 840 to 980 ps
   * - ``axi_clk`` registers
     - 193 to 206 ps
     - 944 to 959 ps

The layout picture runs/attnbwd_place.png is drawn by scripts/layout_image.py from a DEF of this run's clock-tree database.

Timing after the tree and after repair:

.. list-table::
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - after the tree
     - -612.2 ps (TNS -181,612)
     - -137.5 ps
     - +17.7 ps
     - -117.7 ps
   * - after repair
     - -190.4 ps (TNS -34,171)
     - -90.0 ps
     - +52.1 ps
     - -87.2 ps

Repair resized 1,609 cells, added 174 setup and 9,842 hold buffers and stopped at its buffer limit for hold (RSZ-0064). The database holds 104,332 cells, RVT 92.5% and LVT 7.5%, at 61% of the spine's rows.

Diagnosis
---------

After repair 1,507 endpoints still miss setup. Grouped by path (slack under -20 ps), most are the broadcast east select to the east partial registers (104), the write bus to the dO0 and Q1 SRAM write data (180), the scheduler to the lanes' side band (45), the broadcast control to the tiles (37), and the reset pipeline and advance leaves to clock-gate enables (about 40). A copied gate is clocked 150 to 250 ps ahead of its registers, the depth of its subtree, and its enable now crosses the spine. Those enables therefore lose twice. The SRAMs, hung on their gates' clock inputs, are clocked early as well, which costs their write data setup.

A second variant with 40 um gate groups and the SRAMs on the register tree's leaves was run to the tree on the same placement. Setup was no better (-603.9 ps) and hold at FF was much worse (-417 ps), and the variant was dropped.

Next
----

* Keep a gate at its enable where the enable comes from the centre, or give such a gate's copies a pipelined enable in the RTL.
* Repair on global routes, with the hold margin and buffer limit set for the SRAM inputs.
