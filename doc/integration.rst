Integration notes
=================

The engine ``attnbwd`` is one hardened block that contains sixteen copies of the hardened lane tile ``attnbwd_tile`` and twelve SRAMs. Each compute cluster holds one engine, and the chip places 64 of them. An engine exchanges data with the shared scratchpad of the cluster over a 256-bit stream port in each direction and is controlled over AXI4-Lite, with ``start``, ``done`` and ``irq`` beside it. The interface document defines the ports, beat formats and registers.

The delivered engine layout is run top-25b (run record *Engine top: run 25, the repaired port RTL through the whole flow*). Its netlist and GDS predate the mend of job control, so they still lose the job's figures when jobs are started back to back. With ``start`` held across a job's end, or pulsed at the edge at which ``done`` rises, and the first ``axi_clk`` edge after ``done`` one ``clk`` edge after the next job's accept, ``BLOCKS_DONE`` and ``JOB_DS_AMAX`` read 0 after the job-done interrupt until the next job's first block-done event. The RTL and the interface document have the mend, and no finished layout holds it yet. Job control in that layout clears the two figures when it accepts the next job, so software that raises ``start`` for the next job only after it has read the three registers does not meet the fault. This follows from the RTL of the layout and has not been simulated on its netlist.

Each figure below names the run that made it. Top figures come from run top-17, and from its sign-off and our own checks on it (run record *Engine top: run 17, leaf nets of their own under the clock tree*). Where run top-17 gives no figure, the figure of an earlier run is kept and named. The current per rail and the supply pins of the engine's abstract come from run top-10 (run record *Engine top: clock balanced on its global routes, reworked grid, post-route ECO*). The IR drop with the bumps at 30 um and the router violations at the north edge come from run top-8 (run record *Engine top: second detailed route, six violations left*). Tile figures come from run tile-7, the routed tile (run record *First routed lane tile*). Run top-17 does not meet timing. Its sign-off gives a setup slack of -183.5 ps at SS and a hold slack of -52.7 ps at SS and -50.4 ps at FF. The run also misses the clock skew budgets and the IR-drop share on VSS, and its route is not clean. Its figures therefore show where the layout stands rather than what the engine will meet, and the run that closes the top will replace them. SRAM timing rests on the typical-only models of the PDK with a 10% derate, and any timing figure that includes an SRAM path is therefore an estimate.

Outline
-------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - source
   * - engine
     - 1,065.20 x 380.43 um
     - sign-off of run top-17
   * - lane tile
     - 128.74 x 97.74 um
     - abstract of run tile-7

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - period in func
     - period in shift
     - source
   * - ``clk``
     - 943 ps
     - 10 ns
     - chip clock tree
   * - ``axi_clk``
     - 1,886 ps
     - 10 ns
     - ``clk`` divided by 2 outside the engine

Both pins are at the centre of the engine's south edge, on M7. The rising edges of ``axi_clk`` must be aligned with rising edges of ``clk``, and the chip must hold the skew between the two pins to at most 30 ps at every corner. Paths between the two clocks are timed inside the engine as synchronous paths, and the engine's constraints add these 30 ps to the uncertainty of every path between them, which makes it 58 ps for setup and 38 ps for hold. In shift mode both pins carry 100 MHz, and the divider is bypassed.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets of the engine count from the mean clock arrival at all registers of the port's clock, not from the clock pin. The clock tree of the chip must therefore deliver the clocks of the scratchpad and the AXI master at that mean arrival.

.. list-table:: Engine, run top-17, ``make check-clock-tree`` (latest arrival at each register clock pin, func)
   :header-rows: 1

   * - registers
     - SS
     - FF
   * - all registers of ``clk`` and ``axi_clk``, with the 16 tile and 12 SRAM clock pins
     - 720.0 to 1,120.4 ps, mean 983.4 ps
     - 465.6 to 762.0 ps, mean 628.9 ps
   * - port registers (421)
     - 917.0 to 1,032.0 ps, mean 955.7 ps
     - 582.7 to 662.8 ps, mean 616.8 ps

The check does not split the two pins. In run top-17 the registers, with the insertion of each tile added at its clock pin, spread from 911.7 to 1,120.4 ps at SS. That is 208.7 ps against the floorplan's budget of 100 ps, and 129.2 ps from 1% to 99% against 60 ps. At FF they spread over 185.9 ps, and over 104.7 ps from 1% to 99%. The check finds port registers up to 76.3 ps from their mean at SS against 47.2 ps, and 46.0 ps at FF. Sign-off counts 1,152 port registers of ``clk`` and finds them up to 67.9 ps from their mean at SS (451 over), 56.2 ps at TT and 49.7 ps at FF. The 87 port registers of ``axi_clk`` stand within 9.8 ps of their mean. The finish stage of run top-17 reports the two pins apart over both corners, earliest to latest: ``clk`` from 412.4 ps (a tile's clock pin) to 1,120.4 ps, and ``axi_clk`` from 576.0 ps to 1,003.0 ps. On the final global routes of the same run the registers stood within 37.4 ps from 1% to 99%, and the detailed route then moved whole gated subtrees. Run top-17 therefore misses both skew budgets and the limit on the port registers, and these figures will move in the closing run.

The insertion delay of the tile is given in its Liberty views as the minimum and maximum clock tree path of ``clk``.

.. list-table:: Tile, run tile-7, Liberty views (rising edge)
   :header-rows: 1

   * - view
     - earliest
     - latest
   * - SS (``attnbwd_tile_slow.lib``)
     - 203.7 ps
     - 257.0 ps
   * - FF (``attnbwd_tile_fast.lib``)
     - 122.5 ps
     - 160.4 ps

These are nominal delays at an undriven clock pin. Timed on the tile's netlist with its constraints' 5% derate and a BUFx4 in front of ``clk``, the tile's registers see the clock at 262.1 to 300.6 ps at SS and 147.7 to 180.2 ps at FF (run record *Lane tile: routed views against the tile's own timing*).

Resets
------

Both resets are active low and are asserted asynchronously at the pin. Assertion and release each pass a two-flop synchroniser in the domain of the reset. Both clocks must therefore run for the whole reset. At power-up both resets are asserted together. After that either can be used alone, and they may be released in either order.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the job, all buffers and pipelines, the lanes, the stream ports, ``done`` and the compute-side copy of the configuration
     - the AXI registers and channels, including ``IRQ_STATUS``
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - the AXI registers and channels, ``IRQ_STATUS`` and ``IRQ_ENABLE``
     - the running job with its configuration, ``done`` and the stream ports

Shortly after a reset is asserted, every ready and valid at its domain's ports falls, and they stay low until the logic behind them has left reset. Transfers in flight at the assertion are lost. An AXI transaction that was accepted before ``axi_rst_n`` is not answered, and the AXI master must therefore be reset together with the engine. ``rst_n`` ends the job, and the scratchpad and the receiver must drop it and wait for the next ``start``. Each port serves a transfer normally from the first cycle after it opens again.

The reset pins reach only the first flop of their synchroniser, and the engine bounds that wire to one ``clk`` period. They have no hold check, since the pin may change at any time.

Pins and port budgets
---------------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - input and output delay
     - registers
   * - stream in
     - ``stream_in_*``
     - west, M4 and M6
     - ``clk``
     - 613 ps
     - at the pins, in the 40 um stream port region at the west end of the spine, upper half
   * - stream out
     - ``stream_out_*``
     - west, M4 and M6
     - ``clk``
     - 613 ps
     - at the pins, in the same region, lower half, the output words nearest the pin
   * - AXI4-Lite
     - ``s_axil_*``
     - south, M7, within 50 um of the centre
     - ``axi_clk``
     - 850 ps
     - AXI4-Lite block at the centre of the spine
   * - control
     - ``start``, ``done``, ``irq``
     - south, M7, 2 to 8 um west of the centre
     - ``clk``
     - 377 ps
     - job control at the centre, with ``start`` registered at the pin
   * - clocks and resets
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - south, M7, at the centre (``axi_rst_n`` 2 to 8 um west of it)
     - 
     - resets asynchronous
     - the first flop of each reset's synchroniser
   * - test
     - ``scan_en``, ``scan_in``, ``scan_out``
     - north, M7
     - ``clk`` or ``axi_clk`` by chain
     - 5 ns in shift mode, a fifth of the period in func
     - the ends of the chains (Scan)

The delays are the part of the period taken outside the engine, counted from the mean arrival at the registers of the port's clock (Insertion delay). After them and 28 ps of setup uncertainty, the stream budget leaves 302 ps inside the engine. The stream port flops are therefore placed one data bit a row in front of their pins. The minimum input and output delay of every port is 0.

The budgets of the lane tile are those that the engine meets at each tile. They count from the mean arrival at the port registers of the tile (282.7 ps at SS and 163.8 ps at FF after the tile pin in run tile-7, with the BUFx4 of its constraints in front of ``clk``).

.. list-table:: Lane tile
   :header-rows: 1

   * - ports
     - input and output delay
     - registers
   * - ``bcast_data``, ``bcast_ctrl``, ``partial_in``, ``byte_in``, ``lane_id``
     - 590 ps
     - a flop at the tile's edge for every bit
   * - ``result_out``
     - 590 ps
     - flop outputs
   * - ``advance``, ``rst_n``
     - 300 ps
     - none, since both drive the tile's clock-gate enables directly, from the last register of the engine's advance and reset trees beside the tile's pins
   * - ``scan_in``, ``scan_out``
     - 590 ps in func, 5 ns in shift
     - the ends of the tile's 20 chains

Stream port
-----------

After ``start`` the engine takes K and V as 256 beats, and then for each query block a header beat, 256 beats of dO, 256 of Qᵀ, 64 of Pᵀ and 256 of O, which makes 833 beats per block. ``stream_in_ready`` is a flop output. It is low outside a job and otherwise only at these points:

* at a block's header, until the buffers that the block will use are free, which is when the block two places earlier has finished phase C
* at the first O beat of block n+1, until block n has finished phase B
* in the cycle after each O beat is taken, including the header that follows the last O beat of a block, since the D unit takes two cycles for each O beat

These holds are part of the schedule, and the scratchpad can send without pause.

``stream_out_valid`` depends only on the output FIFO holding a beat. The receiver may therefore wait for valid before it raises ready. The receiver must take dQ while the source still sends, because from block 2 on a block's header waits until the block two places earlier has finished phase C. The engine sends one dQ beat in every cycle of phase C and nothing in the other phases of a block. The block time of about 2,200 cycles assumes that the receiver accepts at least 93% of the phase C beats, and each beat that it refuses beyond that adds one cycle to the block.

Programming sequence
--------------------

1. Write ``K_SCALE``, ``V_SCALE``, ``DS_SCALE``, ``DS_QUANT`` (normally ``1/DS_SCALE``) and ``NUM_BLOCKS``, and ``IRQ_ENABLE`` if interrupts are used. Wait for the response to each write, because a write that lands at the same edge as ``start`` is not taken into the job.
2. Raise ``start`` for one ``clk`` cycle while ``STATUS`` bit 0 (busy) is low. ``start`` is registered at the pin, and the engine copies the configuration and clears ``done`` one cycle later. A ``start`` held high starts a new job as soon as the current one ends.
3. Send the job's input on ``stream_in`` and take its output from ``stream_out``. The block scales travel in each block's header, not in registers.
4. Wait for ``done``, for ``irq`` with ``IRQ_STATUS`` bit 1 (job done), or for ``STATUS`` bit 1.
5. Read ``JOB_DS_AMAX``, the largest \|dS\| of the job, and clear ``IRQ_STATUS`` by writing 1 to its set bits.

Where the max \|dS\| of each block is needed, enable the block-done interrupt (bit 0). ``BLOCK_DS_AMAX`` then holds the value of the last block that finished phase B, and ``BLOCKS_DONE`` counts the blocks whose value is final, which makes a missed block detectable.

Output order
------------

The engine returns dQ of each block in block order (1,024 beats per block, 16 beats per query row, rows in order), then dK (512 beats, 4 per dimension, dimensions in order) and then dV (512 beats, 16 per key, keys in order). Each beat holds eight FP32 values, and the interface document gives their layout. ``done`` rises after the last dV beat has left.

Scan
----

``scan_in`` and ``scan_out`` carry 370 chains. The chains shift on the rising edge at 100 MHz with ``scan_en`` high, and ``scan_en`` is held low in functional operation and during capture. Each flop of a chain inverts the data, because the scan flop of the PDK has only an inverted output. The parity of a chain therefore follows from its length in the netlist.

.. list-table:: Chains of run top-17's final netlist (``make top-scan-shift``)
   :header-rows: 1

   * - chains
     - clock
     - where
     - flops
   * - 0 to 319
     - ``clk``
     - tile ``t`` holds chains ``20t`` to ``20t+19``
     - 467 in 19 chains of each tile and 450 in the last
   * - 320 to 367
     - ``clk``
     - engine top
     - 411, and 386 in chain 367
   * - 368 and 369
     - ``axi_clk``
     - engine top
     - 156 each

Run top-17 shifted all 370 chains in simulation through the routed netlist.

``scan_en``
~~~~~~~~~~~

``scan_en`` reaches every scan flop and the test enable of every clock gate. The flow constraints time its paths as multicycle paths of ten cycles of the capturing clock, because it changes only between shift and capture, many cycles apart, and a false path would leave it untimed. The hold check stays at the launching edge. Sign-off's func and shift modes hold ``scan_en`` at 0 and 1 by case analysis and do not time it at all. The tester must therefore change ``scan_en`` at least ten functional periods of the capturing clock before the first clock edge that must see the new value, which is 9.43 ns for the ``clk`` chains and 18.86 ns for the ``axi_clk`` chains, or two periods of the 100 MHz shift clock.

The scan shift testbench (``tb/scan/scan_shift_tb.sv``) follows this rule. Because it shifts at 100 MHz on both clock pins, it counts the ten periods in absolute time rather than in shift cycles.

- Every change of ``scan_en`` must come at least 9.43 ns before the next rising edge of ``clk`` and 18.86 ns before the next rising edge of ``axi_clk``, or the run stops with ``$fatal``.
- The testbench raises ``scan_en`` while the clock is stopped. In the first segment of random bits it stops the clock again, takes ``scan_en`` low and high with 20 ns on each side and restarts the clock. The chains must therefore carry their bits across the pause.
- The plusarg ``+scan_en_margin_ns`` sets the 20 ns wait.

The final netlist of run tile-7 passed ``make tile-scan-shift`` with the pause, and with ``+scan_en_margin_ns=1`` the same simulation failed at the first edge of ``clk``. A clock edge in the pause would not show in the log, since with the functional inputs low it leaves the tile's chains as they were. The final netlist of run top-17 passed ``make top-scan-shift`` with the pause and both checks (all 370 chains). The tile and engine testbenches keep ``scan_en`` low, and the test program must still carry the rule. Whether every ``scan_en`` path of run top-8 meets the ten cycles was not reported apart.

Power and IR drop
-----------------

.. list-table:: Power on the workload, func mode, TT
   :header-rows: 1

   * - level
     - power
     - current per rail at 0.7 V
     - source
   * - engine
     - 472.1 mW, of which 406.0 mW in the tiles and SRAMs
     - 673 mA (run top-10)
     - sign-off of run top-17
   * - lane tile
     - 21.1 mW
     - 30 mA
     - sign-off of run tile-7

The SRAMs are counted at 3.0 mW per 256x256 macro and 1.8 mW per smaller one (31.2 mW for the twelve). These are fixed figures in place of a model, and the power and IR drop of the engine are therefore estimates.

The engine's mesh on M8 and M9 covers the whole block and joins, through M7, the tiles' M6 supply pins and the grid of the spine. The bumps of each rail are placed on a square lattice of 40 um, with the VSS lattice shifted by 20 um both ways, 270 VDD and 234 VSS bumps in all. The 16 um pad of a bump is centred between two M9 straps of its net, and the chip feeds it at points every 4 um along both straps under the pad. ``signoff/attnbwd_feed_points.toml`` lists the points.

The static IR-drop limit of 2% of the supply is counted from the feed points and shared between the two levels, since their drops add. The drop in the chip's grid above the feed points is outside these figures.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
   * - lane tile, from its M6 pins to its cells
     - 0.5%
     - 0.434% (run tile-7)
   * - engine top, from the feed points to the tiles' pins and the spine's cells
     - 1.5%
     - 1.431% (10.0 mV) on VDD and 1.677% (11.7 mV) on VSS (run top-17), worst beside the west edge of the K macro, at (428.6, 158.5) um on VDD and (428.4, 178.7) um on VSS

Run top-17 meets the top's share on VDD and misses it on VSS. The grid between M9 and the spine near the narrow macros has not been reworked. Run top-10, the first with its M7 grid over the middles of the tile pins (floorplan document, Drop below M9), met the share on both rails. Run top-8 missed it. There the same check with the bumps at 30 um gave 1.955% and 1.941%. The drop therefore lay in the M7 and M8 straps and the vias down to the tiles rather than in the bump pitch, and the pitch stays at 40 um.

Vt mix
------

.. list-table:: Cells of each level's own netlist, taps and fill aside
   :header-rows: 1

   * - level
     - cells
     - RVT
     - LVT
     - SLVT
     - source
   * - lane tile
     - 54,854
     - 82.7%
     - 17.3%
     - 0
     - run tile-7
   * - engine top
     - 122,650
     - 79.6%
     - 20.4%
     - 0
     - run top-17, after the ECO

The limits are SLVT at most 25% and RVT at least 30% in each level.

Layers and blockages
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - supply
     - abstract blocks
   * - lane tile
     - M1 to M6, pins on M3 and M5 along the edge that faces the spine
     - M6 straps, which are its supply pins
     - M1 to M6 over the whole outline
   * - engine top
     - M1 to M7, pins on M7 (north and south edges) and on M4 and M6 (west edge)
     - rails on M1 and M2 and straps on M5 and M6 in the spine, M7 straps over the whole engine, M8 and M9 mesh
     - M1 to M9 over the whole outline

Over the tiles the engine routes only on M7, and only north-south wires between the spine and the pins on the north and south edges, beside its M7 supply straps, with the M8 and M9 mesh above. No layer of the engine is left for the chip's signals. The tiles' abstract leaves about 1 um of M1 to M6 free along its side edges and along the edge away from its pins, which faces the die's edge in both rows. In run top-8 five scan port wires stepped down to M6 in that margin of the north tiles, near the die's edge, and gave the six router violations of that run (run record *Engine top: second detailed route, six violations left*). Runs top-10 and top-17 routed the north edge with no violation. The detailed route of run top-17 ended its twentieth and last iteration with 53 violations, 50 of them on M4 to M6 over and beside the V macro (600 to 650 um by 150 to 190 um), where the engine's M6 supply straps cross V at about 175 um. Sign-off finds 54 rule markers and 22 signal shorts, nearly all in the same place. LVS finds 18 signal shorts there, and DRC finds two V5 spacings over V in the 835 of 4,173 windows that its deck ran on. The route of run top-17 is therefore not clean. The engine's abstract of run top-10 gives its supply pins on M1, M2, M6 and M8, and none on M9, where the feed points are.

Hand-off views
--------------

``make handoff`` copies the views of each level into ``build/handoff``, and it fails, naming each view, if any is missing or empty.

.. list-table::
   :header-rows: 1

   * - view
     - lane tile
     - engine
   * - GDS and LEF abstract
     - yes
     - yes
   * - Liberty at SS (0.63 V, 100 C) and FF
     - yes
     - no
   * - Verilog netlist and SPEF
     - yes
     - yes
   * - SDC of func and shift
     - yes
     - yes
   * - Vt mix report
     - yes
     - yes

The kit has one set of extraction rules for every corner, so one SPEF serves SS, TT and FF at each level. Sign-off extracts the layout once for each corner, and its three files of the tile (run tile-7) and of the engine (run top-17) are identical.

The engine has no Liberty view. Chip timing therefore reads the netlist and SPEF of the engine with the Liberty views of the tile at each tile instance, or with the netlist and SPEF of the tile, as ``make flat-timing`` does. The tile's views hold nominal delays without the 5% derate of the constraints. Against the tile's own timing they are optimistic by up to 20 ps at SS and 11 ps at FF on setup and hold into the tile, and its outputs leave up to 28 ps (SS) and 14 ps (FF) later than the views say (run record *Lane tile: routed views against the tile's own timing*).
