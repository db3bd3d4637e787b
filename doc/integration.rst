Integration notes
=================

The engine ``attnbwd`` is one hardened block of about 840 x 300 um that contains sixteen copies of the lane tile and twelve SRAMs. Each compute cluster holds one engine. It exchanges data with the cluster's shared scratchpad over a 256-bit stream port in each direction and is controlled over AXI4-Lite, with ``start``, ``done`` and ``irq`` beside it. The interface document defines the ports, beat formats and registers. These notes give what the chip must provide and what it can expect from the engine.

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

The rising edges of ``axi_clk`` must be aligned with rising edges of ``clk``. Paths between the two clocks are timed inside the engine as synchronous paths, so the chip must hold the skew between the two pins to at most 30 ps at every corner. The engine's constraints add these 30 ps to the uncertainty of every path between the two clocks. In shift mode both pins carry 100 MHz, so the divider is bypassed there.

Resets
------

Both resets are active low and are asserted asynchronously at the pin. Assertion and release each pass a two-flop synchroniser in the reset's own domain, so both clocks must run for the whole reset. At power-up both resets are asserted together. After that either can be used alone, and they may be released in either order.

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

Shortly after a reset is asserted, every ready and valid at its domain's ports falls, and they stay low until the logic behind them has left reset. Transfers in flight at the assertion are lost. An AXI transaction that was accepted before ``axi_rst_n`` is never answered, so the AXI master must be reset together with the engine. ``rst_n`` ends the job, and the scratchpad and the receiver must drop it and wait for the next ``start``. Every port serves a transfer normally from the first cycle after it opens again.

Stream port
-----------

After ``start`` the engine takes K and V as 256 beats, and then for each query block a header beat, 256 beats of dO, 256 of Qᵀ, 64 of Pᵀ and 256 of O, which makes 833 beats per block. ``stream_in_ready`` is a flop output. It is low outside a job and at these points:

* at a block's header, until the buffers that the block will use are free, which is when the block two places earlier has finished phase C
* at the first O beat of block n+1, until block n has finished phase B
* in every second cycle while O is sent, since the D unit takes two cycles for each O beat

These holds are part of the schedule, and the scratchpad can send without pause.

``stream_out_valid`` depends only on the output FIFO holding a beat, so the receiver may wait for valid before it raises ready. The engine sends one dQ beat in every cycle of phase C and nothing in the other phases of a block. The block time of about 2,200 cycles assumes that the receiver accepts at least 93% of the phase C beats, and each beat that it refuses beyond that adds one cycle to the block.

Programming sequence
--------------------

1. Write ``K_SCALE``, ``V_SCALE``, ``DS_SCALE``, ``DS_QUANT`` (normally ``1/DS_SCALE``) and ``NUM_BLOCKS``, and ``IRQ_ENABLE`` if interrupts are used. Wait for the response to each write, because a write that lands at the same edge as ``start`` is not taken into the job.
2. Raise ``start`` for one ``clk`` cycle while ``STATUS`` bit 0 (busy) is low. ``start`` is registered at the pin, and the engine copies the configuration and clears ``done`` one cycle later. A ``start`` held high starts a new job as soon as the current one ends.
3. Send the job's input on ``stream_in`` and take its output from ``stream_out``. The block scales travel in each block's header, not in registers.
4. Wait for ``done``, for ``irq`` with ``IRQ_STATUS`` bit 1 (job done), or for ``STATUS`` bit 1.
5. Read ``JOB_DS_AMAX``, the largest \|dS\| of the job, and clear ``IRQ_STATUS`` by writing 1 to its set bits.

Where the max \|dS\| of each block is needed, enable the block-done interrupt (bit 0). ``BLOCK_DS_AMAX`` then holds the value of the last block that finished phase B, and ``BLOCKS_DONE`` counts the blocks whose value is final, so a missed block can be detected.

Output order
------------

The engine returns dQ of each block in block order (1,024 beats per block, 16 beats per query row, rows in order), then dK (512 beats, 4 per dimension, dimensions in order) and then dV (512 beats, 16 per key, keys in order). Each beat holds eight FP32 values, and the interface document gives their layout. ``done`` rises after the last dV beat has left.

Pins and port budgets
---------------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - input and output delay
   * - stream in
     - ``stream_in_*``
     - west
     - ``clk``
     - 613 ps
   * - stream out
     - ``stream_out_*``
     - west
     - ``clk``
     - 613 ps
   * - AXI4-Lite
     - ``s_axil_*``
     - south, centre
     - ``axi_clk``
     - 850 ps
   * - control
     - ``start``, ``done``, ``irq``
     - south, centre
     - ``clk``
     - 377 ps
   * - clocks and resets
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - south, centre
     - 
     - resets asynchronous
   * - test
     - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - ``clk`` or ``axi_clk`` by chain
     - 5 ns (50% of the shift period)

The delays are the part of the period taken outside the engine. After them and 28 ps of setup uncertainty, the stream budget leaves 302 ps inside the engine, so the stream port registers stand within a few tens of microns of the west pins on an early branch of the clock tree. The Liberty views carry the real arcs with the clock insertion delay included, and chip timing should use them rather than the budgets.

The engine routes signals on M1 to M7 and its supply mesh on M8 and M9, so no chip signal can be routed across it.

Scan
----

``scan_in`` and ``scan_out`` carry 370 chains of at most 500 flops each. Chains 0 to 319 are in the tiles on ``clk`` (tile ``t`` holds chains ``20t`` to ``20t+19``), chains 320 to 367 are in the top on ``clk``, and chains 368 and 369 are in the top on ``axi_clk``. The chains shift on the rising edge at 100 MHz with ``scan_en`` high, and ``scan_en`` is held low in functional operation. Each flop of a chain inverts the data, because the kit's scan flop has only an inverted output, so the parity of a chain follows from its length in the netlist.

Power and IR drop
-----------------

The engine's mesh on M8 and M9 covers the whole block and joins the tiles' M6 supply pins and the grid of the spine. The chip feeds it at points on M9, at the pitch that the floorplan document derives from the IR budget.

The static IR-drop limit of 2% per rail is counted from the feed points and shared between the two levels, since their drops add. The tile takes 0.5% from its M6 pins to its cells, and the top takes 1.5% from the feed points to the tile pins and the cells of the spine. The drop in the chip's grid above the feed points is outside these figures. The drop is computed at the power of the engine's workload run, with each tile at its own power from that run and the SRAMs counted at 3.0 mW per 256x256 macro and 1.8 mW per smaller one (31.2 mW for the twelve).

Hand-off views
--------------

Each level, the lane tile and the engine, is handed over with:

* GDS and LEF
* Liberty at SS (0.63 V, 100 C) and at FF
* the Verilog netlist, its SPEF and the SDC of each mode (func and shift)
* its Vt mix, the shares of SLVT, LVT and RVT cells, with SLVT at most 25% and RVT at least 30%

The Makefile builds every view from the routed databases of a clean checkout. SRAM timing in all views rests on the kit's typical-only models with a 10% derate, and SRAM power on the fixed figures above, so both are estimates.
