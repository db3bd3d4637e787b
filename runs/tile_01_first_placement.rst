First placement of the lane tile
================================

These runs took the first complete tile RTL through synthesis, floorplan, scan insertion and placement at 943 ps, with the flow's constraints at the slow corner. The RTL changed between runs, and each row of the run table belongs to a different netlist. Hold figures are with ideal clocks and mean little before the clock tree.

Size
----

The first synthesis (hierarchical, RVT and LVT, ABC area script, no adder map) gave 76,838 cells and 9,349 um² of cells, against the 26,000 cells and about 4,500 um² first estimated for the tile. Most of it is in the arithmetic:

.. list-table::
   :header-rows: 1

   * - module
     - copies
     - cells
     - flops
   * - ``attnbwd_compressor_tree``
     - 6
     - 29,168
     - 0
   * - ``attnbwd_tile_stores``
     - 1
     - 18,816
     - 6,144
   * - ``attnbwd_group_sum`` (without its trees)
     - 1
     - 11,581
     - 666
   * - ``attnbwd_fp32_mul`` (without its trees)
     - 4
     - 7,444
     - 748
   * - ``attnbwd_fp32_add``
     - 2
     - 6,288
     - 250
   * - the rest (tile top, rounding, dS control, E4M3 conversion, clock gates)
     - 
     - 3,541
     - 776

Four of the six compressor trees reduce the mantissa partial products of the FP32 multipliers, at about 4,700 cells each. With 8,584 flops the tile is also well above the 8,000 scan flops first estimated.

The floorplan sizes the core from the synthesized area with each flop counted as a scan flop, at 60% utilisation and a width of 1.32 times the height::

    Synthesized area 9349.0 um2, scan growth 625.8 um2, core 16624.7 um2 at 60%
    Core 148.176 x 112.320 um, die 150.336 x 114.480 um

That tile is twice the 7,600 um² that the engine's floorplan was drawn for.

Timing
------

Run 1 placed the tile with ``repair_design`` alone and missed by 590 ps::

    worst slack max -589.7
    tns max -89875.2

The failing paths, grouped by launching and capturing register, showed three kinds of fault:

.. list-table::
   :header-rows: 1

   * - worst (ps)
     - endpoints
     - launch -> capture
   * - -589.7
     - 26
     - ``tag[*]`` -> ``u_ds/u_scale_p/carry_row_1[*]``
   * - -164.8
     - 44
     - ``tag[*]`` -> ``u_scale/carry_row_1[*]``
   * - -154.8
     - 240
     - ``ctrl_q[*]`` -> ``u_group/product_a[*]``
   * - -154.0
     - 31
     - ``advance`` -> ``u_ds/max_value[*]``
   * - -69.1
     - 1
     - ``rst_n`` -> ``u_stores/u_gate_next/u_icg``

The first is an RTL stage. In the worst path the op's tag is decoded (155 ps), the P/dS store selects its head byte (175 ps), the dS unit selects the P operand (153 ps), and only then does the multiplier form its partial products and compress them (565 ps), all in one cycle. The P operand must be registered before the multiplier, or the selection moved a cycle earlier. This was passed to the RTL, and run 4 no longer shows it.

The last two come from the port budgets. ``advance`` and ``rst_n`` are not registered at the tile's edge, as every other input is, but drive every clock-gate enable and stage hold in the same cycle. With 590 ps given to the outside, 325 ps remained for a fanout across a 150 um tile. The constraints now give these two ports 300 ps outside, on the understanding that the top drives each tile from the last register of its advance and reset trees placed at the tile's pins. The sign-off configuration carries the same budget.

Repair
------

Run 2 added ``repair_timing`` after ``repair_design``, on newer RTL and with the new budgets. Everything but the dS stage came within 22 ps::

    [INFO RSZ-0051] Resized 2813 instances: 481 up, 0 up match, 0 down, 2332 VT
    worst slack max -265.2
    tns max -13017.5

Run 3, on the next RTL, ended at -51,127 ps of TNS with the same worst path. Its single repair pass stopped after the first round over the 594 failing endpoints, once the worst path no longer improved. On that database we tried further passes:

.. list-table::
   :header-rows: 1

   * - repair
     - WNS (ps)
     - TNS (ps)
   * - one pass
     - -268.8
     - -50,141
   * - a second pass
     - -258.3
     - -33,196
   * - a third, with sizing, buffering and Vt swaps only
     - -258.4
     - -18,882

The three passes took 9 minutes on 8 threads. The placement stage now runs a default pass and then the restricted one.

What was not checked
--------------------

No clock tree was built. Neither hold nor the effect of the clocks on the port budgets was therefore judged. The early sign-off checks (constraints, exceptions, taps) passed on the globally placed database of run 3, and the floorplan check passed on runs 3 and 4.
