Engine top floorplan
====================

The engine top is a long rectangle with a row of eight lane tiles along its north edge, a spine across its full width, and a row of eight tiles along its south edge. Every tile faces the spine with its pin edge. The spine holds the twelve SRAMs, the stream port at its west end, the scheduler, the broadcast root, the D unit and the AXI4-Lite block at its centre, and the pipeline registers of every bus between them. The top routes on M1 to M7 and carries its supply on M8 and M9. The tiles own M1 to M6 over their whole outline, so no east-west wire of the top crosses a tile row, and M7 above the tiles carries only the north-south wires to the die's north and south edges. The global router gives the end layer of its range the obstructions of the layer below, which would close M7 over the tiles, so it is given M8 as well, with no capacity; the detailed router keeps to M2 to M7. No M7 edge pin stands on a supply strap's track or within 1 um of the die's west and east edges.

The floorplan script finds every object by query: the tiles by their master, the lane of each tile by the ties on its ``lane_id`` pins, and the SRAMs by master and by the name of their wrapper. All sizes below follow from the tile's abstract, which the tile flow writes, and are recomputed whenever it changes.

Outline
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - at the current 128.74 x 97.74 um tile
   * - tile pitch
     - tile width and a 5 um channel, rounded up to 0.144 um, the common pitch of M3 and M5
     - 133.78 um
   * - die width
     - seven tile pitches and one tile, rounded up to a site (0.054 um)
     - 1,065.20 um
   * - south row
     - y from 0 to the tile height
     - 0 to 97.74 um
   * - spine
     - from the first row above the south tiles, a whole number of rows (0.27 um), the larger of the wire count below and the 2.8:1 outline
     - 685 rows, 184.95 um
   * - north row
     - flush with the north edge, mirrored (MX)
     - 282.69 to 380.43 um
   * - die height
     - spine top and tile height, rounded up to a row
     - 380.43 um (2.80:1)

Rows exist only in the spine. The channels between tiles carry wires and no cells, so they need neither taps nor rails. The tile pitch keeps the tiles' M3 and M5 pins on the top's tracks.

Tiles
-----

Lanes 0 to 7 stand in the west four columns and lanes 8 to 15 in the east four, so that each half of the engine matches its dK and dV SRAMs. North tiles are mirrored about the x axis (MX) and south tiles stand upright (R0), so that both rows present their pins to the spine.

.. list-table::
   :header-rows: 1

   * - column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - north lane
     - 0
     - 1
     - 2
     - 3
     - 8
     - 9
     - 10
     - 11
   * - south lane
     - 4
     - 5
     - 6
     - 7
     - 12
     - 13
     - 14
     - 15
   * - broadcast quarter
     - 0
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3

The quarter is the one whose broadcast register feeds the column's two tiles, as the RTL assigns it.

Spine
-----

From west to east the spine holds the stream port and output FIFO, dV0, dK0, dO0, Q0, P0 and K, then the centre with the scheduler, the broadcast root, the D unit and the AXI4-Lite block, then V, P1, Q1, dO1, dK1 and dV1. The stream port region is 40 um wide and the centre 80 um. The flops of the stream input and of the output FIFO are fixed in that region before global placement, the input side in the upper half of the spine and the FIFO in its lower half, because global placement otherwise draws them 300 to 450 um towards their fanin at the centre. The flops of one data bit share the row of that bit's pin, spread evenly over the region's 38 um with the register that drives the pin nearest to it. For the FIFO these are its eleven entries and its three output words, and each copy of its word select stands in the row of the middle bit of its 32-bit group. Packed into whole rows at full density, the FIFO's flops crowded the spine, and global routing overflowed around them (runs/top_06_first_route.rst). The SRAMs stand upright, because their pins lie on one side edge on M4 and a turned macro would put M4 off its direction. The west half is mirrored (MY) and the east half upright (R0), so that every pin edge faces the centre and each read register stands on the side towards the broadcast root.

Each SRAM is followed, on its pin side, by a channel of its own, and the channels of one half are equal. At the current tile they are 44.94 um wide. A channel holds the macro's read register, its input hold buffers (about five per input, 50 ps at every corner) and the first stage of whatever leaves it. A halo of 2 um around every SRAM keeps cells off its pin access. Each macro is centred in the spine's height on a multiple of 2.16 um, the common pitch of the rows and of the M4 tracks on which the SRAM pins lie, and on a whole site in x.

Spine height
------------

East-west wires cannot cross the tile rows, so every bus along the engine stays inside the spine, on M2, M4 and M6. The SRAMs block M1 to M4, so at a cut through an SRAM only M6 runs the whole height. The worst cut is beside K and V, where every bus between one half and the centre passes. We counted it from the RTL at the cut between K and the centre.

.. list-table:: Wires at the cut beside K
   :header-rows: 1

   * - bus
     - direction
     - wires
   * - write bus, west stage to centre stage (data and control)
     - east
     - 273
   * - west half of the broadcast
     - east
     - 256
   * - west half of the dO byte path
     - east
     - 128
   * - stored partials of lanes 0 to 7 (dK0 or dV0)
     - east
     - 256
   * - dO0 read word to the D unit
     - east
     - 256
   * - results of lanes 0 to 7, quarter to root
     - east
     - 256
   * - broadcast data and control, root to quarters 0 and 1
     - west
     - 548
   * - partial and byte registers of lanes 0 to 7
     - west
     - 320
   * - dK0 and dV0 write-back with address
     - west
     - 266
   * - P write (dS rows) with address
     - west
     - 263
   * - output FIFO push
     - west
     - 257
   * - SRAM controls from the scheduler
     - west
     - 60
   * - advance, resets and clock-gate enables
     - both
     - 20
   * - total
     -
     - 3,160

Usable tracks are counted per micron of spine height. M6 runs the whole height at a pitch of 0.064 um and loses 7.1% to its power straps (two straps of 0.288 um every 10.8 um), which leaves 14.5 tracks per micron. M4 and M2 run only above and below K and its halos (88 um), M4 at 0.048 um with a fifth of its tracks lost to the via stacks between the rails and the M5 straps (16.7 per micron), and M2 on the six tracks of each row between the rails (22.2 per micron). With at most 70% of the usable tracks taken, the spine height ``H`` follows from

.. math::

   0.7 \left( 14.5\,H + 38.9\,(H - 88) \right) \ge 3160

which gives 148.6 um, or 551 rows (148.77 um). The cap leaves room for the local wiring of the cells, which uses M2 heavily, and for the detours around the SRAMs' pin channels. In the first global placement of the top, 2,896 signal nets had pins on both sides of K's east edge, 92% of the count.

The count follows the RTL's arrangement, in which the write-back, dS and FIFO words leave from the root at the centre and the D unit reads dO0 directly. Those paths account for about 780 of the wires, and sourcing them in the west half would take about 20 um off the spine.

The count holds on the layout, but the wires do not spread over the height as the formula assumes. On run top-17's routed layout 2,848 horizontal wires cross the line x = 439 um through K (M2 775, M4 764, M6 1,309). Over the free height above and below K, M2 holds 29% of its tracks and M4 38%, and M6 over K holds 70%. Nearly all cells stand beside the macros, though, and the wires that meet K within its height turn round its lower corner: the 4 um directly below K carry M2 at 70%, M4 at 90% and M6 at 93% of their tracks, while the bands nearer the south tiles stay between 20 and 50%. That band held the largest share of every detailed route's leftover violations (after the fifth iteration 341 of 768 in run top-17 and 1,467 of 3,089 in run top-19). The global router fills a gcell up to the share that its layer adjustment leaves, so the top's global route holds M2 to half its tracks, M3 to 70% and M4 to 75%, and M5 and M6 to 85%. On run top-20b's cells the band below K then takes 52 M2 and 54 M4 guides instead of 135 and 97, and the detailed router ends its first two iterations with 32,443 and 3,901 violations instead of 71,759 and 21,975 (run top-22, runs/top_19_run_22.rst).

Outline
-------

The engine is to be about 2.8 times as wide as it is high. Its width is eight tiles and seven channels, and its height two tiles and the spine. With the hardened tile at 128.74 x 97.74 um (ratio 1.32) and the 551-row spine that the wire count needs, the engine would be 1,065.20 x 344.25 um (3.1:1). We keep the tile as it is and make the spine taller instead: the floorplan takes the larger of the wire count's rows and the rows that give a 2.8:1 outline, here 685 rows (184.95 um), for an engine of 1,065.20 x 380.43 um. The worst cut then uses 49% of the usable tracks instead of 70%, and the spine's extra rows hold the clock tree's and the SRAM inputs' hold buffers.

A squarer tile (ratio 1.16 at the synthesized area) would give 2.8:1 with the 551-row spine and a smaller engine (about 1,000 x 357 um), but it needs the tile to be hardened again. That is left for a later tile rebuild.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - place
   * - ``stream_in_*``
     - west
     - M4 and M6 in turn
     - upper half of the spine band
   * - ``stream_out_*``
     - west
     - M4 and M6 in turn
     - lower half of the spine band
   * - ``clk``, ``axi_clk``, ``rst_n``
     - south
     - M7
     - die centre, 1 to 2 um from it
   * - ``start``, ``done``, ``irq``, ``axi_rst_n``
     - south
     - M7
     - 2 to 8 um west of the centre
   * - AXI4-Lite read channels
     - south
     - M7
     - 10 to 50 um west of the centre
   * - AXI4-Lite write channels
     - south
     - M7
     - 4 to 50 um east of the centre
   * - chains of the north lane of a column
     - north
     - M7
     - first third of the column
   * - chains of the south lane of a column
     - north
     - M7
     - second third of the column
   * - the top's chains on ``clk``, an equal share a column from the west
     - north
     - M7
     - last third of the column, then above the chain's ends
   * - the top's chains on ``axi_clk``
     - north
     - M7
     - with the top's chains of columns 3 and 4, then above the chain's ends
   * - ``scan_en``
     - north
     - M7
     - with the top's chains of column 3

Pins on the south and north edges stand above tiles and reach the spine on M7, which the tiles leave free. The scan ports of a tile's chains stand above its own column. The top's chains are stitched after global placement in strips from west to east, in the same order as their ports. Their flops crowd at the centre, so the strips do not line up with the columns, and each port is then moved to the free M7 track nearest to the first or last flop of its chain.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - width
     - pitch of a VDD and VSS pair
     - joins
   * - M1, M2
     - spine rows
     - 0.018 um
     - 0.54 um
     - the cells' rails
   * - M5
     - spine, and over the SRAMs in their own grid
     - 0.12 um
     - 4.32 um
     - M2 rails, SRAM M4 pins
   * - M6
     - spine
     - 0.288 um
     - 10.8 um
     - M5
   * - M7
     - whole engine
     - 0.544 um
     - 16.722 um, an eighth of the tile pitch
     - spine M6, tiles' M6 pins
   * - M8, M9
     - whole engine
     - 1.6 um
     - 10 um
     - M7, bumps

The tiles' supply pins are their M6 straps, eighteen of each net, 0.288 um wide at a 5.4 um pitch and running the tile's whole width. A macro grid for the tile joins them to the engine's M7 straps, which cross them, with a via array at every crossing. The M7 straps repeat at an eighth of the tile pitch, and one VDD and VSS pair of them straddles the middle of the tiles' pins in every column, for the reason given under "Drop below M9" below. The vias between M6 and M7 are set at a cut pitch of 0.078 um and those between M8 and M9 at 0.114 um, because the default arrays break the kit's via spacing there. The kit gives M8 and M9 no resistance, so the flow sets them to the extraction rules' values.

The static drop budget of 2% of the supply is split into 0.5% in the tile and 1.5% in the top. The top's share covers the path from the bumps to the tiles' M6 pins and to the spine's rails, so the tiles' current must be counted here as well as that of the SRAMs and the top's own cells.

.. list-table:: Power at the typical corner, for the drop budget
   :header-rows: 1

   * - consumer
     - count
     - each
     - total
   * - tile (routed, sign-off power at the workload)
     - 16
     - 21.1 mW
     - 338 mW
   * - SRAM 256x256
     - 8
     - 3.0 mW
     - 24 mW
   * - SRAM 256x128 and 64x256
     - 4
     - 1.8 mW
     - 7.2 mW
   * - top cells (estimate)
     -
     -
     - 20 mW
   * - total
     -
     -
     - 389 mW

The tile's figure is the power that the sign-off run of the routed tile reported at the typical corner with the workload's activity (runs/tile_03_first_route.rst). The first derivation used an estimate of 15 mW from the synthesized flops and cells, and the total rose from 291 mW to 389 mW when the measured figure replaced it.

The mesh model below was run with the first total of 291 mW. At 0.7 V the engine then draws 416 mA on each rail, 2.8 A/mm² over a tile of 100 x 76 um and 0.6 A/mm² in the spine. We estimated the drop of the M7 to M9 mesh on a one-micron model of the die, with each layer's straps as an anisotropic sheet (M8 at 2.5 ohm a square east-west, M9 and M7 together at 2.1 ohm a square north-south, from 0.4 ohm a square for the metal) and each bump as 16 um of its strap held at the supply. The model spreads the tiles' current over the channels as well, which makes it slightly pessimistic (431 mA in all). The current tile of 128.74 x 97.74 um spreads the same current over 1.7 times that area, so the pitch below stays on the safe side.

.. list-table:: Estimated drop of the mesh
   :header-rows: 1

   * - bump pitch of each rail
     - 30 um
     - 40 um
     - 50 um
     - 60 um
   * - drop
     - 0.18%
     - 0.35%
     - 0.62%
     - 0.95%

We chose 40 um. The model leaves out the vias and the current's path from the tiles' pins through M7, so its figure is taken at a quarter of the budget (0.375%), which leaves the rest to those parts. With the straps at 20 um the same pitch gave 0.67%.

The drop is linear in the current, so the measured tile power scales every figure of the table by 389/291. At 40 um the model then gives 0.47%, above its quarter of the budget, and at 30 um 0.24%. The top's own IR-drop run on the routed layout of run top-8 then gave 2.0% on each rail, worst at the tiles, against 1.5%. With the bumps at 30 um the same check gave 1.96%, so most of the drop lies in what the model leaves out, below M9 (runs/top_07_second_route.rst). We reworked the grid there, as the next section derives, and kept the bumps at 40 um.

Each rail's bumps stand on a square lattice of 40 um, the VSS lattice shifted by 20 um both ways. A bump's 16 um pad is centred between two M9 straps of its net, and its feed points lie every 4 um along both straps under the pad, since a single point per bump overstates the drop next to it. The feed points are written from the grid by ``flow/top/feed_points.tcl`` into the sign-off configuration.

Drop below M9
~~~~~~~~~~~~~

We reproduced the sign-off check's figure with PDNSim (``analyze_power_grid``) on run top-8's final database, using ``scripts/ir_estimate.tcl``. Its current model is the budget's: 21.1 mW a tile, the SRAMs as in the table, and 20 mW of top cells spread by cell area, 389 mW in all. M8 and M9 take M7's 0.401 ohm a square, as in the sign-off run, and each feed point of the 40 um bumps is a 1.6 um square pin on its M9 strap. It gave 1.99% on VDD and 2.01% on VSS, against 1.997% and 2.014% from the check, and every tile came within 0.1 mV of the check's figure for it. The check drew 467 mW in all, but the extra power is in the spine and adds little at the tiles. All figures in this section are PDNSim estimates of the databases named, not sign-off figures.

The analysis draws each tile's current at its pins. The check sets the tile's power on the instance alone (``psm::set_inst_power`` in the check's script), and PDNSim gives every pin shape of an instance a terminal node at the shape's centre and links all those nodes to one node of the instance, where the current leaves the grid (``generatePolygonsFromITerms`` in PDNSim's ``ir_network.cpp``). The check reports that node as the tile's voltage. Each of a tile's eighteen M6 pins therefore carries 1.7 mA from its middle, 64.37 um into the tile, along 0.288 um of M6 (1.3 ohm a micron) to the nearest M7 crossings. With the straps at 20 um the nearest VDD strap lay 1.5 to 9.7 um from that point, depending on the column, and the tiles' drop in the check followed that distance:

.. list-table:: VDD drop at the tiles in run top-8's check
   :header-rows: 1

   * - column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - pin middle to nearest VDD strap
     - 2.1 um
     - 4.1 um
     - 9.7 um
     - 3.4 um
     - 2.8 um
     - 9.0 um
     - 4.8 um
     - 1.5 um
   * - drop at the column's worse tile
     - 8.0 mV
     - 11.3 mV
     - 13.9 mV
     - 9.8 mV
     - 9.8 mV
     - 14.0 mV
     - 11.4 mV
     - 8.0 mV

To split the drop by layer we made the layers lossless from the top down, M9 with the V8 vias first, then M8 with V7, then M7 with V6, and took the drop left at the tile each time. What is left at the end is the M6 of the tile pins. At the worst VDD tile it splits as follows:

.. list-table:: VDD drop at the worst tile by layer, PDNSim
   :header-rows: 1

   * - part of the path
     - run top-8 grid, tile 13
     - chosen grid, tile 14
   * - M9 and V8, from the feed points
     - 0.7 mV
     - 1.6 mV
   * - M8 and V7
     - 1.2 mV
     - 1.2 mV
   * - M7 and V6
     - 1.0 mV
     - 0.8 mV
   * - M6 of the tile pins
     - 11.0 mV
     - 0.9 mV
   * - total
     - 13.9 mV
     - 4.5 mV

Four fifths of run top-8's drop lay in the tiles' own M6 pins, between the point where the analysis draws the current and the nearest M7 strap. The bumps' pitch acts only on the first row, which is why the 30 um trial barely moved the figure. We split VDD only, since VSS showed the same pattern at every tile.

In silicon the tile's current enters its M6 straps all along their length through the tile's own grid, so the check's model is pessimistic along M6. We design the grid to the check's model all the same:

- A VDD and VSS pair of M7 straps straddles the middle of the pins in every column, each strap ending 0.128 um from it. The straps repeat at an eighth of the tile pitch (16.722 um instead of 20 um), which puts the pair at the same place over every tile and gives each tile seven straps of each net, where the 20 um pitch gave six or seven. Every crossing of an M7 strap with a tile pin carries a via array at the 0.078 um cut pitch.
- M8 carries no signals, so its straps could go from a 10 um to a 5 um pair pitch, which halves the run along M7 from a pin to an M8 strap. The deck's 1.0 um spacing of M8 wires over 1 um wide would set them at 1.5 um.
- M9, the bumps and their 40 um pitch stay as they were.

Run top-10 was built with the first build of the pair (0.80% and 1.01% in the table below) and M8 as before, because its floorplan had to start before the rest was estimated. The centred pair and M8 at 5 um (0.64% and 0.65%) go in with the next floorplan.

A pair with its clearances blocks about 22 M7 tracks, so the pairs take 8.6% of the M7 tracks instead of 7.2%, which leaves ample room for the north and south edge pins. The global route stage moves those pins off the strap tracks as before. pdngen takes a strap's offset as the middle of the first strap of the pair, which is VSS. Our first build of the pair missed that, so it stood 0.27 um west of the intended place, with the pin middle inside the VDD strap and 0.4 um from the VSS strap. The table shows those builds as well, since they show how much the last fraction of a micron costs.

.. list-table:: Estimated top drop, PDNSim, grid rebuilt on run top-8's placement
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run top-8 (final database as routed)
     - 1.99%
     - 2.01%
   * - M7 pairs at the pin middle, first build
     - 0.80%
     - 1.01%
   * - the same with M8 at 5 um (1.6 um wide, 0.1 um under the deck's spacing)
     - 0.50%
     - 0.69%
   * - chosen grid, pair centred, M8 1.5 um at 5 um
     - 0.64%
     - 0.65%

Each grid was rebuilt by the grid script on run top-8's final database with its signal wiring, fill cells and supply wiring taken off and its placement kept. With the tile's 0.434%, the grid of run top-10 puts the drop from the bumps to the tile's cells at about 1.4% on the worse rail, within the 2% budget, and the top's share at 1.01% against its 1.5%. The chosen grid would take that to about 1.1%.

Clocks
------

``clk`` and ``axi_clk`` enter at the centre of the south edge, in the channel between the two middle tiles of the south row. Port budgets count from the mean clock arrival at all registers of the port's clock, so the insertion delay moves the port's data and its registers together, and the port registers' offset from that mean is limited to 47.2 ps by sign-off's port check. The 5% derate on the clock paths does count, however. The port's data leaves at the mean late arrival for setup and at the mean early arrival for hold, while its register captures at its own early arrival for setup and at its own late arrival for hold, so the spread between early and late arrival comes off both sides of the port's window.

Run top-19's final global routes show the cost at the stream input's data registers, which stand at the mean. The mean arrival of ``clk`` is 884.1 ps early and 1,013.2 ps late at SS (129 ps apart, 13.6% of the mean) and 564.8 ps early and 643.3 ps late at FF (78.5 ps). The setup check at SS then leaves the input's path at most 943 - 613 - 28 - 33 - 129 = 140 ps, and the hold check at FF needs at least 78.5 + 8 + 5 = 91.5 ps. A hold buffer is about 2.05 times slower at SS than at FF (BUFx2, 25.5 ps against 12.5 ps), so 91.5 ps at FF takes some 188 ps at SS, and no path meets both. With the spread at 13.6% of the insertion delay I at SS and 8.3% of it at FF, both checks can be met only if 2.05 x (13 + 0.083 I) <= 269 - 0.136 I, that is for I below about 790 ps at SS. At 650 ps the window is 67 to 88 ps at FF, some 44 ps wide in SS terms. The same holds for ``stream_out_ready`` into the output FIFO and for every other input that meets its registers through little logic.

The ``clk`` tree is built in four steps: a designed trunk, one builder tree per tile column, a balance on the tree's own global routes, and only then hold repair.

Sinks and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Sinks of ``clk`` in the engine (regional-leaf RTL, run top-9 placement)
   :header-rows: 1

   * - sinks
     - count
     - where
   * - top registers
     - about 19,400
     - spine, most of them in columns 3 and 4 beside the centre
   * - clock gates
     - 60 from synthesis, about 120 with their copies
     - one per enable region, copied per 80 um of their registers
   * - SRAM clock pins
     - 12
     - spine, one per macro
   * - tile clock pins
     - 16
     - the spine edge of each tile, two per column

A tile's own tree takes 204 to 257 ps at SS (rising edge, the tile's slow view, min and max clock tree path) and 141 ps on average at FF. A tile pin must therefore see the clock 230 ps (the mean of its registers at SS) before the top's registers. The trunk and the column trees give the top's registers about 750 ps of insertion at SS on placement estimates (run top-20, 950 ps with the builder's padding up to run top-19), so the tile pins are due at about 520 ps. On the global routes the trunk reaches its taps at 383 to 438 ps, in stages of 80 to 104 ps (run top-20).

Structure
~~~~~~~~~

- A trunk along a row just south of the SRAMs. Its root stands in the spine's first row above the clock pin, and binary branches of equal length (133, 134, 134 and 67 um) lead to the middle of each half, each quarter and each tile column, so that all eight taps see the same wire and the same five BUFx24 stages. The trunk routes at the default width with the other clock nets (on M4 and above up to run top-12, on M5 to M7 from run top-13). A rule of twice the width would halve its resistance, but the kit's width table allows no such width on M4 to M7 and its vias must match the wire's width, so the trunk's stage delay (100 to 130 ps on the routed wires of run top-7) is taken as it is and the balance below measures it. The tree builder also takes each trunk net for a clock net of its own and builds a two-level tree on it; in run top-10 that put two BUFx12f and some 60 ps into each of the four stages between the root and the taps. From run top-11 those buffers are taken out again after the builder, and each trunk buffer drives its stage's wire itself. Given only the tap and gated nets to build (``-clk_nets``), the builder left the gated subtrees unbalanced against the ungated registers (346 to 1,142 ps on estimates, a trial on run top-10's placement), so it keeps its own traversal.
- One tree under each tap, built by the tree builder for the sinks of that column: its two tile clock pins, its clock gates and its ungated registers. The builder has the tile pins from the start, with their insertion delay from the tiles' views. Each tile pin then gets a BUFx12f of its own in front of it, because a leaf that drives four tile pins exceeds the 100 ps clock slew limit.
- No latency padding by the builder. Up to run top-19 the builder evened out the branches of each tap's tree with chains of delay buffers (581 in run top-18, up to 15 BUFx12f in front of one register tree), and with the balance's buffers they carried 354 ps of the registers' 1,013 ps mean arrival at SS on run top-19's global routes. That insertion closed the stream input's window (Clocks, above). From run top-20 the builder adds no delay buffers and the balance on the global routes pads each group only up to the 90th percentile of the tree as built, which put the registers' median at 876 ps on run top-20's final global routes.
- Clock gates at the roots of their local trees. Each enable comes from the advance or reset leaf of its own region of the spine (specification, advance and reset trees), so the gate of a region and its copies never take an enable across the spine. A gate's registers are split into groups no wider than 80 um and each group gets a copy of the gate at its centre, so that each gated subtree is a short local tree under its gate.
- SRAM clock pins on a buffer of their own, fed from the clock input of the nearest copy of the gate of the macro's output register, so that the macro stands level with the registers around it.

Balance on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The builder balances the tree on placement estimates with an M5 wire model. In run top-8 it had placed the registers within 156 ps of one another (1st to 99th percentile, 840 to 996 ps at SS), and on the routed layout they spread over 242 ps (824 to 1,066 ps), single groups moving 50 ps earlier and 165 ps later than estimated, because the routed clock nets take other layers and detours than the model. The balance therefore moves to the global route stage, before any hold repair:

- Every sink is grouped by the net that drives it. Tile pins count with the tile's 230 ps added, and ``axi_clk``'s registers count with ``clk``'s.
- The target is the 90th percentile of all sink arrivals on the global routes at SS. Each group short of it by more than 12 ps gets BUFx2 buffers in series in front of its driver, beside the driver, so that the parent net keeps its load. Each group later than the target by more than 12 ps has its driver made one size larger.
- After each round the new buffers are legalised, their nets are routed incrementally and the arrivals are measured again on the global routes. The delay of one buffer is taken from what the last round's buffers gave, and a group that came out late loses buffers again. Four rounds at most. A round after the first that widens the spread from 1% to 99% by more than 2 ps is taken back, and the balance ends there: in run top-16 rounds 2 to 4 took the registers from 84 to 127 ps.
- Every clock net above the leaves drives clock cells only. The global router keeps a clock net on M5 to M7 only while no register clock pin hangs on it, and routes any other clock net as a signal net from M2 upwards. The builder left 237 nets that drive buffers or gates and registers together, and when run top-16 was routed again after hold repair one of them moved from M6 and M7 to M3 and M4, so that the registers below it arrived up to 240 ps later than before and the registers spread from 127 to 217 ps (1% to 99%). Before the first global route, the registers and load cells of each such net move to a buffer of their own at their centre (BUFx4 to BUFx16f by their number).
- Before the balance, every clock net whose slowest sink has more than 85 ps of slew on the global routes gets a larger driver, so that the balance measures the tree at the sizes it keeps.
- Slew and capacitance are then repaired on placement estimates, with every clock buffer and gate held in place while the new cells are legalised. They are repaired again before each hold repair, on the routes' parasitics read from SPEF, with M2's RC for the resizer's own estimate of the nets that it buffers. Placement estimates left 3,614 pins over the slew limit on run top-14's final global routes. A trial of the repair on those routes left 316, took setup TNS at SS from -169.7 to -126.7 ns and left the clock as it was. Setup is repaired on the global routes' own parasitics, with each changed net routed again in the same incremental session. Run top-11 repaired setup on placement estimates, which read -157.7 ps at SS for a layout that its global routes put at -371.5 ps; two passes on its global routes took -448.0 ps to -342.5 ps in 90 s, with the same figure before and after the reroute.
- Hold is repaired only after the balance, on the global routes' parasitics, in a session of its own: in one session with the balance the resizer estimated every net again on placement, so that run top-10 repaired hold (12,574 buffers) against the tree's estimated arrivals rather than the balanced ones. The clock cells are held in place through its legalisation as well. The whole design is then routed globally again, which routes the clock nets around the new buffers, and the balance runs a second time on those routes (three rounds). In run top-11 the hold repair took 16,215 buffers, the full route spread the registers from 66 ps to 215 ps (1% to 99%), and the second balance brought them to 97 ps with the latest register at 1,206 ps (runs/top_10_hold_on_global_routes.rst). Setup is repaired on the global routes once more after the second balance. In run top-12 the full route moved the clock nets further still (258 ps from 1% to 99%), so from run top-13 the clock nets route on M5 to M7, which the signal routes leave mostly free (runs/top_11_setup_on_global_routes.rst). In run top-13 setup was repaired on the fresh routes before the second balance, and the balance then left hold at -109.0 ps at FF, so from run top-14 a fourth session repairs hold once more on the final routes' parasitics, with only the changed nets routed again (a trial on run top-13's database took hold to -61.8 ps at FF and left the clock unchanged; runs/top_12_routed_run_13.rst). Each delay buffer of the balance starts at its driver with the driver's orientation, and every legalisation ends by turning each cell to its row's orientation: in run top-13 four buffers stood upright in flipped rows, with their supply pins off the rails.

Trunk balance on the extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route moves whole trunk taps. In run top-25 the final global routes put the eight taps' register means within 944.6 to 959.2 ps at SS, and the extracted layout between 866.7 ps (tap 7) and 1,005.8 ps (tap 3), while each tap's own registers stayed within 34 to 79 ps from 1% to 99%. Most of the change lay on the trunk's own wires (-23.5 to +72.8 ps at the registers, ``make top-clock-compare``). The trunk's nets run on M5 and M6 in both views, and half of their extracted capacitance is coupling to the signal wires beside them, which the global routes' estimate leaves out.

A stage between the detailed route and the ECO therefore measures each tap's mean on the extracted wires and puts BUFx4 delay buffers in front of every tap that is early against the latest one. The buffers' delay is measured on placement estimates (their wires are a few microns long), in up to four rounds. Every other cell is held through the legalisation, the four quarter nets that fed the taps are routed again with the new nets, and the detailed router runs on the routed database. In run top-25 this added 18 buffers in front of six taps, and the router ended with no violation after four iterations (1 h 22 min, most of it the first two passes over the whole design). The ECO's trim then works on groups within each tap.

Trim on the extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route moves the balance again. In run top-17 the global routes put the registers within 37.4 ps from 1% to 99%, and the extracted layout within 129.2 ps. Walking one register's clock path in both views, every stage of the trunk, the tap trees and the gated subtrees came out a few ps apart, so that whole subtrees moved together (the output FIFO's word 2 by -70 ps, a copy of the broadcast's east gate by +35 ps). No single net explains it, so the ECO stage trims the skew once more on the extracted wires, before its setup swaps and without moving a wire:

- A clock cell of the other threshold voltage has the same outline and pins, so each cell of the tree can be made faster (RVT to LVT) or slower (LVT to RVT) in place.
- A group later than the median by more than 25 ps, or a port group more than 30 ps from the mean of its clock's registers, gets cells swapped on its path, the cell nearest the registers first, at some 6 ps a cell.
- A group within its limit moves toward the side where its own paths miss setup, if the other side has the slack, up to 45 ps from the median.
- A cell is swapped only if every group below it wants that direction or stays within its limit, and no path that a group below captures or launches loses setup or hold below the step plus 3 ps. A round that makes the worst setup or hold slack worse is taken back.

A trial on run top-17's routed database took the registers from 129.4 to 101.6 ps (1% to 99%), the port registers of ``clk`` from 73.1 to 58.5 ps from the mean (late arrival), and hold from -52.7 to -44.9 ps at SS and from -50.6 to -37.5 ps at FF. The early port groups that stay (stream input data under tap 0 and the output FIFO's word 2) have no RVT twin left above them or no hold slack to give.

Skew budget
~~~~~~~~~~~

The register skew that the timing can carry follows from the spine's register-to-register hops. The longest hops (a column of 133 um between pipeline registers) take about 600 ps of the 943 ps period at SS on their clock-to-output, wire and logic. Registers on either side of the boundary between columns 3 and 4 share only the root stage, so 5% OCV applies to about 900 ps of tree on each side and costs 90 ps. With 29 ps of setup and the 28 ps of clock uncertainty, that leaves about 196 ps, of which we give 100 ps to skew between any two registers of ``clk`` at SS, the tiles' registers included (each tile adds its own 53 ps spread), and keep the rest for the data path's derate and for repair. The port registers of each clock must stand within 47.2 ps of the mean of all registers of that clock (sign-off's port check, which takes the middle of the early and late arrival at each corner and counts the scan chains' ends as port registers too). The budget is therefore:

.. list-table:: Clock skew budget at SS
   :header-rows: 1

   * - measure
     - budget
   * - every register of ``clk`` and ``axi_clk``, tiles at pin plus their insertion delay, 1st to 99th percentile
     - 60 ps
   * - every register, earliest to latest
     - 100 ps
   * - port registers of each clock, from the mean of all its registers
     - 47.2 ps
   * - clock pin slew, every corner and mode
     - 100 ps

The tile pins are aligned at SS. The tile's own tree scales from 230 ps at SS to 141 ps at FF, a ratio of 0.61, and the builder's stages in front of it by about 0.46, so at FF the tiles' registers trail the top's by about 37 ps. Paths from the top into the tiles then need hold buffers at FF, which the hold repair on the global routes adds with the tiles' fast views, and flat timing checks them across the hierarchy.

``axi_clk`` has a small tree of its own behind a branch that copies ``clk``'s path to its registers. Five BUFx24 stages with the trunk's stage lengths (133.8, 133.8, 133.8 and 66.9 um) run out along a row beside the trunk and back, so that the wire-dominated part of the delay scales over the corners as the trunk's does. A chain of BUFx4 then stands for the buffer levels of a column tree, which are short-wired and scale like cells, and brings the mean arrival at the registers to that of ``clk`` on placement estimates (315 ps from the branch and 17 buffers in run top-10, against 29 buffers before). The balance on the global routes then treats the registers of ``axi_clk`` as groups of ``clk``.

The stream port's registers and the output FIFO stand in the west end of the spine, all in the column of tap 0, so they share one column tree.

Scan chains
-----------

The top's own flops form the chains that follow the tiles' chains in the interface, those on ``clk`` first and those on ``axi_clk`` last. The flow reads their numbers from the shared package, and the constraints count the scan ports of the netlist, so that neither names a chain. Each chain holds flops of one clock, traced through the clock gates to the clock port. Each domain is cut into vertical strips of equal flop count from west to east, and a chain runs south through the west half of its strip and north through its east half, so that both of its ends lie near the north edge. The second stage of each reset synchroniser follows its first stage in the chain, so that the first stage drives nothing else.

.. list-table::
   :header-rows: 1

   * - clock
     - chains
     - capacity at 500 flops
     - flops in the current synthesis
   * - ``clk``
     - 48
     - 24,000
     - 18,569
   * - ``axi_clk``
     - 2
     - 1,000
     - 312
