First routed lane tile
======================

Run 7 took the placed tile of run 6 (943 ps, +4 ps of setup slack at SS with ideal clocks, RVT and LVT, 20 scan chains) through the clock tree, routing, fill, GDS and the routed views, and then through a full sign-off run. Every physical and timing check passed. The run was made with 8 threads, each stage in a separate OpenROAD session with the SS and FF corners loaded.

Clock tree
----------

The tile's 39 clock gates all sit on ``clk``, which also reaches 233 flops directly. The tree builder puts the gates on a tree of their own, like macros, and builds one tree below each of the 39 gated clocks (8 to 1,024 sinks each). The tree was built from LVT buffers (BUFx12f at the root, BUFx8 and BUFx12f below), with clusters of up to 20 sinks within 40 um, and with clock wires estimated on M5. It has 663 buffers and 9,362 sinks.

The constraints were then read again with the tree in place, so that every port delay counts from a register at the mean clock arrival. Setup and hold were repaired with both corners loaded, with a margin of 5 ps for setup and 10 ps for hold.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - setup TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - hold TNS FF (ps)
   * - tree built
     - -134.2
     - -2,700
     - -34.6
     - -29.7
     - -8,064
   * - repaired
     - 6.1
     - 0
     - 16.1
     - -9.9
     - -27

The setup misses were the enables of the clock gates, which are clocked about 180 ps before the flops they feed. Hold repair added 3,101 buffers (3% of the area). They form 2,388 chains, of which 1,705 end at a scan input, 317 at a data input and 364 at a logic gate. Most of the scan paths join flops of different gated clocks. The stage took under two minutes.

Routing
-------

Global routing on M2 to M6, with clock nets kept to M4 and above, had no overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 46.1%
   * - M3
     - 38.3%
   * - M4
     - 22.3%
   * - M5
     - 5.3%
   * - M6
     - 3.2%

On global-route parasitics setup at SS fell to -34.3 ps (TNS -3,578 ps) and hold at FF to -13.3 ps. Repair on the global routes (107 buffers, 140 cells resized, 132 hold buffers) brought SS setup to +2.4 ps and FF hold to +9.5 ps.

The technology LEF of the PDK has no antenna rules. check_antennas therefore found nothing, and no diode was needed. Detailed routing started with 14,831 violations after its first pass and 1,856 after the second, and ended clean. It took 32 minutes with 8 threads and 17.6 GB of memory, most of it in the first pass. Every row was then filled with decap and filler cells (50,171 cells).

Final tile
----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, extracted
     - +5.4 ps (sign-off +4.5 ps)
   * - hold slack at FF, extracted
     - +1.6 ps (sign-off +1.6 ps)
   * - setup slack at FF
     - +180 ps
   * - hold slack at SS
     - +22.5 ps
   * - mean clock arrival at SS, TT and FF
     - 258, 188 and 149 ps
   * - register skew (sign-off)
     - 37.8 ps
   * - port register skew (sign-off)
     - 20.7 ps
   * - worst clock pin slew at SS, TT and FF
     - 56.7, 45.7 and 40.6 ps
   * - cells without taps and fill
     - 54,854 (RVT 82.7%, LVT 17.3%, no SLVT)
   * - cell area
     - 7,765 um² (65% of the 12,098 um² core with taps)
   * - wire length
     - 234,424 um
   * - router violations
     - 0
   * - IR drop
     - 0.434% (limit 0.5%)
   * - power at the testbench workload
     - 21.1 mW

The worst setup path at SS runs from a flop to ``scan_out[4]``, and the worst hold path at FF is a scan path between two store flops of different gated clocks. The slack after extraction came within 3 ps of that on global routes.

The routed views for the top are in build/tile/views: the abstract (``attnbwd_tile.lef``) and one Liberty file for each of SS, TT and FF, each written in a session with only that corner loaded. The placement-time views in build/tile are left as they were.

Sign-off
--------

The first full sign-off run failed on ``record`` alone, since runs/signoff.csv had no row for the tile. A second run wrote that row (``--record``) and ended open, with ``mutants`` as the only miss (25 of 30 caught, 26 needed), which is on the pending list. Every layout, deck and timing check passed in both runs. The DRC deck ran on 36 of the die's 130 windows and found 14,892 markers in rules that stock blocks also break, which it does not judge.

The same layout was signed off again after the tile testbench gained its ninth run (case tile_short_rows, which catches mutant 21). ``make signoff-tile`` (3 jobs, about 18 minutes, ``--record``) ended with SIGNOFF PASS. Of its checks, 27 passed, among them bench (12 of 12 items), gatesim (18 of 18, the new run included), coverage and mutants (26 of 30, 18 of 20 in control logic). The recorded figures did not change, and runs/signoff.csv stayed as it was::

   SIGNOFF PASS attnbwd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

What was not checked
--------------------

The tree's skew was not tuned. The gated trees' arrivals at SS spread from 237 to 279 ps, and a tighter tree would need fewer hold buffers. Only 36 of the 130 DRC windows were checked.
