Interface
=========

The engine is controlled over AXI4-Lite and moves all of its data over one stream port in each direction. A job is set up in the configuration registers, started with ``start``, fed with K, V and a sequence of query blocks on ``stream_in``, and returns dQ for each block and then dK and dV on ``stream_out``. The arithmetic that produces each value is given in the specification, section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     - 
     - compute clock, 943 ps
   * - ``rst_n``
     - 1
     - in
     - async
     - compute reset, active low
   * - ``axi_clk``
     - 1
     - in
     - 
     - AXI4-Lite clock, ``clk`` divided by 2 outside the engine, rising edges aligned
   * - ``axi_rst_n``
     - 1
     - in
     - async
     - AXI reset, active low
   * - ``stream_in_valid``
     - 1
     - in
     - ``clk``
     - input beat valid
   * - ``stream_in_ready``
     - 1
     - out
     - ``clk``
     - input beat accepted when valid and ready are both high, driven from a flop
   * - ``stream_in_data``
     - 256
     - in
     - ``clk``
     - input beat
   * - ``stream_out_valid``
     - 1
     - out
     - ``clk``
     - output beat valid, which depends only on the output FIFO holding a beat
   * - ``stream_out_ready``
     - 1
     - in
     - ``clk``
     - receiver takes the beat, and may wait for valid before it raises ready
   * - ``stream_out_data``
     - 256
     - out
     - ``clk``
     - output beat
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[7:0]``
     - 
     - 
     - ``axi_clk``
     - write address channel
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - 
     - 
     - ``axi_clk``
     - write data channel
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - 
     - 
     - ``axi_clk``
     - write response channel
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[7:0]``
     - 
     - 
     - ``axi_clk``
     - read address channel
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - 
     - 
     - ``axi_clk``
     - read data channel
   * - ``start``
     - 1
     - in
     - ``clk``
     - starts a job, one cycle after it is sampled high, if the engine is then idle
   * - ``done``
     - 1
     - out
     - ``clk``
     - high from the end of a job until the next job starts or the compute logic resets (the seventh ``clk`` edge after ``rst_n`` falls)
   * - ``irq``
     - 1
     - out
     - ``clk``
     - high while any enabled interrupt status bit is set
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable, held low in functional operation
   * - ``scan_in``, ``scan_out``
     - 370 each
     - in, out
     - by chain
     - scan chains (see Scan chains)

AXI4-Lite ports have no ``awprot`` or ``arprot``, since the engine has no protected registers.

Stream input
------------

A beat moves only when ``stream_in_valid`` and ``stream_in_ready`` are both high at a rising edge of ``clk``, and the source may change ``stream_in_valid`` and ``stream_in_data`` while ``stream_in_ready`` is low. Bytes are E4M3 numbers. Byte ``e`` of a beat is ``stream_in_data[8e+7:8e]``, and 32-bit word ``e`` is ``stream_in_data[32e+31:32e]``. After ``start`` the engine expects exactly the following beats, in this order, and holds ``stream_in_ready`` low at all other times.

.. list-table:: Job input, in order
   :header-rows: 1

   * - section
     - beats
     - beat ``r`` holds
   * - K and V
     - 256
     - * bytes 0 to 15: ``K[16j+e][d]`` for ``e`` = 0 to 15, with ``d = r >> 1``, ``j = r & 1``
       * bytes 16 to 31: ``V[k][16q+e-16]`` for ``e`` = 16 to 31, with ``k = r >> 3``, ``q = r & 7``
   * - then for each query block: header
     - 1
     - word 0 ``s_Q``, word 1 ``s_dO``, word 2 ``s_O``, word 3 ``s_P`` (FP32 block scales), with words 4 to 7 ignored
   * - dO
     - 256
     - byte ``e``: ``dO[i][32w+e]``, with ``i = r >> 2``, ``w = r & 3``
   * - Qᵀ
     - 256
     - byte ``e``: ``Q[32h+e][d]``, with ``d = r >> 1``, ``h = r & 1``
   * - Pᵀ
     - 64
     - byte ``e``: ``P[32h+e][k]``, with ``k = r >> 1``, ``h = r & 1``
   * - O
     - 256
     - byte ``e``: ``O[i][32w+e]``, with ``i = r >> 2``, ``w = r & 3``

Query rows ``i`` run from 0 to 63, keys ``k`` from 0 to 31 and dimensions ``d`` from 0 to 127. K and V carry the job's scales in the registers ``K_SCALE`` and ``V_SCALE``.

The engine stores each block in one of two buffers and accepts a block's header only when the buffer that it will use is free, that is, when the block two places earlier has finished its last phase. The first O beat of block ``n+1`` is accepted only after block ``n`` has read all 64 values of D (its phase B), and O is accepted at most every second cycle, which is the rate of the D unit. The scratchpad can therefore send without pause and will see ready fall at those points.

Stream output
-------------

A beat moves when ``stream_out_valid`` and ``stream_out_ready`` are high at a rising edge of ``clk``. Each beat holds eight FP32 values, word ``e`` in bits ``[32e+31:32e]``.

.. list-table:: Job output, in order
   :header-rows: 1

   * - section
     - beats
     - beat ``r`` holds
   * - dQ of each query block, in block order
     - 1,024 per block
     - word ``e``: ``dQ[i][8c+e]``, with ``i = r >> 4``, ``c = r & 15``
   * - dK, after the last block
     - 512
     - word ``e``: ``dK[8c+e][d]``, with ``d = r >> 2``, ``c = r & 3``
   * - dV, after dK
     - 512
     - word ``e``: ``dV[k][8c+e]``, with ``k = r >> 4``, ``c = r & 15``

``stream_out_valid`` depends only on the output FIFO holding a beat, and ``stream_out_ready`` only pops the FIFO. The engine stalls its pipeline when the FIFO nears full. A receiver may therefore wait for valid before raising ready. During phase C of each block the engine produces one beat in every cycle. The figure of about 2,200 cycles per block holds while the receiver accepts at least 93% of the phase C beats (1,024 beats in the 1,100 cycles that the block has spare), and each beat that the receiver refuses beyond that adds one cycle to the block.

Job control
-----------

``start`` is sampled at each rising edge of ``clk`` into a register at the pin, and the engine acts on the sampled value one cycle later. When ``start`` was high at an edge and the engine is idle at the next edge, the engine copies the configuration registers into internal registers at that next edge, clears ``done`` and becomes busy. ``stream_in_ready`` first rises at the second ``clk`` edge after the copy. ``start`` while busy is ignored. A write changes its register at the ``axi_clk`` edge after the one at which its address and data are both taken, and a write that changes a register at the same edge as the copy is not taken into the job. Later writes, and ``axi_rst_n``, do not affect the running job.

The job ends when the last dV beat has left through ``stream_out``. ``done`` rises at the third ``clk`` edge after the edge at which that beat leaves, and stays high until the next job starts or the compute logic resets (the seventh ``clk`` edge after ``rst_n`` falls).

Registers
---------

All registers are 32 bits wide at word-aligned byte addresses, on ``axi_clk``. Byte strobes are honoured on the writable registers. Bits that the table does not describe read 0 and ignore writes. A read or write of an address that is not in the table gets the response SLVERR and reads as 0. A write of a read-only register is ignored and answered OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x41420001
     - engine identifier and version
   * - 0x04
     - ``NUM_BLOCKS``
     - RW
     - 1
     - bits 15:0, query blocks in the job (0 is taken as 1)
   * - 0x08
     - ``DS_SCALE``
     - RW
     - 0x3F800000
     - FP32 scale ``s_dS`` of the stored dS, used in dQ and dK
   * - 0x0C
     - ``DS_QUANT``
     - RW
     - 0x3F800000
     - FP32 factor applied to dS before conversion to E4M3, normally ``1/s_dS``
   * - 0x10
     - ``K_SCALE``
     - RW
     - 0x3F800000
     - FP32 scale ``s_K`` of K
   * - 0x14
     - ``V_SCALE``
     - RW
     - 0x3F800000
     - FP32 scale ``s_V`` of V
   * - 0x18
     - ``STATUS``
     - RO
     - 0
     - bit 0 busy, bit 1 done (the ``done`` port)
   * - 0x1C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 block done, bit 1 job done
   * - 0x20
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 block done, bit 1 job done, each cleared by a write of 1
   * - 0x24
     - ``BLOCK_DS_AMAX``
     - RO
     - 0
     - max \|dS\| of the last block that finished phase B, FP32
   * - 0x28
     - ``JOB_DS_AMAX``
     - RO
     - 0
     - max \|dS\| over the blocks of the current or last job, FP32
   * - 0x2C
     - ``BLOCKS_DONE``
     - RO
     - 0
     - bits 15:0: blocks of the current or last job whose max \|dS\| is final

A read returns the register as it stands at the ``axi_clk`` edge that takes its address, which is the value from before a write that changes the register at that edge. ``STATUS`` shows the busy flag and ``done`` of the ``clk`` side directly. Events from the compute side (block done, job done) set ``IRQ_STATUS`` bits, and the job-done event sets bit 1 at the first ``axi_clk`` edge after ``done`` rises. An event and a write of 1 to the same bit at the same ``axi_clk`` edge leave the bit set. ``BLOCK_DS_AMAX``, ``JOB_DS_AMAX`` and ``BLOCKS_DONE`` change together at each block-done event and at the job-done event, at one ``axi_clk`` edge. They keep the last job's values until the first block-done event of the next job. A read of one of them does not latch the other two, so reads of two of them can straddle an event, which a second read of ``BLOCKS_DONE`` shows. Write address and write data may arrive in either order or together. The engine holds at most one write and one read in progress and answers each in order.

``irq`` is ``IRQ_STATUS & IRQ_ENABLE`` reduced by OR, registered into ``clk``.

Resets
------

Each reset is asserted asynchronously at its pin and acts in its own clock domain. Its assertion and release both pass a two-flop synchroniser. In the cycle after the synchroniser output falls, the domain's port gate closes, so that every ready and valid at that domain's ports is low. One cycle later the reset reaches the logic, through a pipeline of equal depth to each tile and each part of the spine. On release the logic leaves reset first, and the port gate opens last. No port therefore accepts a transfer while the logic behind it is in reset, and the ports change only at clock edges. The ``clk`` ports open at the seventh rising edge of ``clk`` after ``rst_n`` rises, and ``start`` is taken when it is high at the eighth edge or later. The AXI ports open at the fourth rising edge of ``axi_clk`` after ``axi_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - the job, all buffers and pipelines, the lanes, the stream ports, ``done``, the compute-side copies of the configuration
     - the AXI registers, ``IRQ_STATUS`` and the AXI channels
     - 16 ``clk`` cycles
   * - ``axi_rst_n``
     - the AXI registers and channels, ``IRQ_STATUS``, ``IRQ_ENABLE``
     - the running job, its configuration copy, ``done`` and the stream ports
     - 8 ``axi_clk`` cycles

The minimum lengths cover the synchroniser (2 cycles), the port gate (1), the reset pipeline (4 in ``clk``, 1 in ``axi_clk``), the advance tree and a margin, so that every stage, whatever its clock gate, has seen at least one cycle of reset. Both clocks must run during reset. Transfers in flight when a reset is asserted are lost. An AXI transaction that was accepted and not answered is not answered, and the master must be reset with the engine. An event or a configuration copy that a reset cuts ends as the specification gives (Resets across the clock crossings). Any access is served normally from the first cycle after the port gate opens.

Scan chains
-----------

``scan_in`` and ``scan_out`` carry 370 chains of at most 500 flops each. Chains 0 to 319 are inside the lane tiles, 20 to a tile (tile ``t`` holds chains ``20t`` to ``20t+19``) and clocked by ``clk``. Chains 320 to 367 are in the top on ``clk``, and chains 368 and 369 in the top on ``axi_clk``. Scan flops shift on the rising edge with ``scan_en`` high, and the chains invert, because the scan flop of the PDK has only an inverted output. In shift mode both clocks run at 100 MHz.
