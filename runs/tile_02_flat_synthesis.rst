Flat synthesis of the lane tile
===============================

Run 4 placed a tile whose dS stage had been repipelined, and came within 13 ps of the -47 ps goal. The cell count was still far above the first estimate, and we compared the synthesis settings on one copy of the RTL before run 5.

Run 4
-----

With two repair passes nearly all failing paths were in one stage, the operand selection into the products of the group sum::

    worst slack max -60.1
    tns max -2652.3

.. list-table::
   :header-rows: 1

   * - worst (ps)
     - endpoints
     - launch -> capture
   * - -60.1
     - 129
     - ``ctrl_q[*]`` -> ``u_group/product_a[*]``
   * - -4.8
     - 4
     - ``u_group/shift_a[*]`` -> ``u_group/rows_c[*]``

The second pass took the failing endpoints' total from -4,255 ps to -2,328 ps before legalisation. The tile had 79,977 cells, just over 1.5 times the 52,000 of its limits once buffers are counted, and a 17,179 um² core.

Synthesis settings
------------------

Each variant below synthesized the same copy of the RTL, and its netlist was timed at the slow corner with the flow's constraints and no wires. Area is that of the cells' LEF outlines.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area (um²)
     - worst slack (ps)
     - total negative slack (ps)
   * - every module kept, ABC area script, no adder map (runs 1 to 4)
     - 67,989
     - 8,432
     - +37.0
     - 0
   * - flat, ABC area script, no adder map
     - 50,123
     - 6,539
     - +122.2
     - 0
   * - flat, ABC speed script, no adder map
     - 47,441
     - 6,568
     - -65.4
     - -2,291
   * - flat, ABC area script, the PDK's adder map
     - 52,138
     - 6,503
     - -229.8
     - -55,171

Keeping every module stops constants and shared terms at the module boundaries, and the kept version was both the largest and slower. The flow now synthesizes flat with the area script and no adder map. Cells per module are still counted, by ``make tile-cells``, in a separate synthesis that keeps the modules.

Run 5
-----

On the next RTL the flat tile met timing at placement without any repair::

    Synthesized area 6535.8 um2, scan growth 679.6 um2, core 12025.8 um2 at 60%
    Core 126.144 x 95.580 um, die 128.304 x 97.740 um
    Scan flops: 9323 replaced
    Design area 7363 um^2 61% utilization.
    worst slack max 7.7
    tns max 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - cells after synthesis
     - 79,977
     - 50,109
   * - core (um²)
     - 17,179
     - 12,057
   * - placed utilisation
     - 63%
     - 61%
   * - worst setup slack at SS (ps)
     - -60.1
     - +7.7
   * - total negative slack (ps)
     - -2,652
     - 0

Run 6, on the following RTL, placed at +4.0 ps with no failing endpoint, in a die of 128.7 x 97.7 um. Its database gave the first abstract and timing views of the tile for the top.

The 9,323 scan flops make chains of 467, which is 33 flops a chain below the limit of 500. The core is still 59% larger than the 7,600 um² of the engine's floorplan, which has to be redrawn for a tile of about 128.7 x 97.7 um or the RTL made smaller.

What was not checked
--------------------

Hold and clock skew wait for the clock tree. The slack figures rest on placement estimates of the wires.
