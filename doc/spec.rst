tamaraw-attnbwd specification
=============================

tamaraw-attnbwd computes the backward pass of attention for one compute cluster. It holds one block of 32 keys (K and V, head dimension 128) and works through a stream of query blocks of 64 rows each. For every query block it reads dO, Qᵀ, the probabilities P that the forward pass stored, and O, and it returns dQ for the block. After the last block it returns dK and dV for its keys. The engine is built on ASAP7 and runs at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

Per query block the engine computes, with ``i`` a query row, ``k`` a key and ``d`` a dimension:

* ``D[i] = sum_d dO[i][d] * O[i][d]``
* ``dP = dO * Vᵀ`` (64 x 32)
* ``dS = P * (dP - D)``, elementwise, with ``D[i]`` subtracted along row ``i``
* ``dV += Pᵀ * dO`` (32 x 128)
* ``dQ = dS * K`` (64 x 128)
* ``dK += dSᵀ * Q`` (32 x 128)

The ports, beat formats and registers are defined in the interface document.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
     - routing
   * - lane tile
     - ``attnbwd_tile``
     - 16, hardened once
     - one dot-product lane with its stationary operands and the dS unit
     - M1 to M6
   * - engine top
     - ``attnbwd``
     - 1
     - stream port, 12 SRAMs, scheduler, broadcast spine, D unit, AXI4-Lite block
     - M1 to M7, supply on M8 and M9

Arithmetic
----------

The model in ``model/attnbwd_model.py`` is the reference, and the RTL is bit-exact against it. The rules below fix the rounding and the order of each operation.

Number formats
~~~~~~~~~~~~~~

* An E4M3 byte is ``s eeee mmm``. For ``e`` = 0 the value is ``(-1)^s * m/8 * 2^-6``. For ``e`` = 1 to 15 it is ``(-1)^s * (1 + m/8) * 2^(e-7)``, except that ``e`` = 15 with ``m`` = 7 is NaN. The largest finite value is 448. There is no infinity.
* FP32 is IEEE 754 binary32 with round to nearest even. Subnormal inputs are read as zero of the same sign. A result whose magnitude, rounded to 24 bits with an unbounded exponent, is below 2^-126 is written as zero of the result's sign. A NaN result is always the quiet NaN 0x7FC00000, and an overflow gives infinity. ``x + (-x)`` is +0, and ``(+0) + (-0)`` is +0.

Exact group sum
~~~~~~~~~~~~~~~

A group is 32 products of E4M3 pairs. Each product is exact and lies between 2^-18 and 448² in magnitude. It is therefore an integer multiple of 2^-18 below 2^18. The 32 products are summed exactly in two's complement with 42 bits and the unit 2^-18. If any of the 64 operands is NaN, the group is NaN. The exact sum is then rounded once to FP32, with zero giving +0. This is ``G = group(a, b)``.

Scaled accumulation
~~~~~~~~~~~~~~~~~~~

Each product term is ``X = mul(G, scale)``, with one FP32 rounding, and is added to an accumulator with ``acc = add(start, X)``. ``start`` is +0 for a new sum, the running value, or a stored partial. The scales are products of two block scales, each rounded once:

.. list-table::
   :header-rows: 1

   * - result
     - scale
     - groups per element
     - start of the first group
   * - ``dV[k][d]``
     - ``s_P * s_dO``
     - 2 per block (query rows 0 to 31, then 32 to 63)
     - +0 in the first block, else the stored partial
   * - ``dP[i][k]``
     - ``s_dO * s_V``
     - 4 (dimensions 0 to 31, 32 to 63, 64 to 95, 96 to 127)
     - +0
   * - ``dQ[i][d]``
     - ``s_dS * s_K``
     - 1 (keys 0 to 31)
     - +0
   * - ``dK[k][d]``
     - ``s_dS * s_Q``
     - 2 per block (query rows 0 to 31, then 32 to 63)
     - +0 in the first block, else the stored partial
   * - ``D[i]``
     - ``s_dO * s_O``
     - 4 (dimensions in order)
     - +0

dS
~~

For each ``i`` and ``k``, with ``p`` the E4M3 value of ``P[i][k]``:

* ``t = add(dP[i][k], -D[i])``
* ``v = mul(p, s_P)``, with ``p`` exact in FP32
* ``ds = mul(v, t)``
* ``q = mul(ds, DS_QUANT)``
* ``dS[i][k] = e4m3(q)``. NaN gives 0x7F, and a magnitude above 448, infinity included, gives ±448. Any other ``q`` is rounded to nearest even on the E4M3 grid (normals with 3 fraction bits, subnormals in steps of 2^-9, so that magnitudes up to 2^-10 become zero). The sign is kept, zero included.
* The block's max \|dS\| is the largest of ``ds`` with the sign bit cleared, compared as unsigned 31-bit integers, so that NaN outranks any number. Each lane keeps a maximum, and the top takes the largest of the sixteen.

dQ and dK use the E4M3 values ``dS[i][k]``, with the scale ``s_dS`` from ``DS_SCALE``.

Work and throughput
-------------------

Each of the four products is 64 x 32 x 128 = 262,144 multiplies per query block. With 16 lanes of 32 products each, the engine does 512 products per cycle. Each of the four products therefore takes 512 cycles, and all four take 2,048. A group is always 32 products. ``LANE_WIDTH`` (products per lane per cycle) is 32 in this build, and the RTL accepts no other value.

.. list-table:: Cycles per query block, from the schedule
   :header-rows: 1

   * - step
     - cycles
   * - dO preload for pass 0 of phase A
     - 64
   * - configuration op
     - 1
   * - phase A (dV)
     - 512
   * - phase B (dP, dS)
     - 512
   * - drain, and max \|dS\| read
     - ``TILE_DRAIN`` + 1
   * - phase C (dK and dQ)
     - 1,024

With the tile's drain of about 20 cycles a block takes about 2,135 cycles when the receiver takes every beat. D is formed in the top while the lanes work and costs them nothing.

Size
----

The first size estimates were about 26,000 cells for the lane tile and about 16,000 for the top. Synthesis of the frozen RTL gives about twice both, because each flop of the PDK has only an inverted output and needs an inverter, and because the top holds about 19,700 flops in its pipelines and buffers. The planned sizes were corrected at RTL freeze to the figures below, and sign-off allows each level 1.5 times its planned size at synthesis.

.. list-table:: Planned size of each level, cells in the level's own netlist
   :header-rows: 1

   * - level
     - units
     - synthesized (frozen RTL)
     - planned size
   * - lane tile
     - 32 E4M3 multipliers with their group sums, two FP32 accumulator banks, the dS unit, the scale multipliers, the stores and the scan chains
     - 50,652
     - 52,000
   * - engine top
     - D unit (about 16,000 cells), broadcast spine (12,000), twelve SRAM wrappers with their output registers (8,900), result path (8,500), stream port and output FIFO, scheduler, advance and reset trees, AXI4-Lite block
     - about 67,000 (66,832 with the regional leaves)
     - 134,000

The unit counts of the top come from its first placement (a flat count of run top-1). ``LANE_WIDTH`` stays 32. At 16 products per lane a block would take about 4,280 cycles against the goal of 2,200. Halving the tile to meet the first size figure would therefore lose throughput.

Lane tile
---------

Lane ``l`` (0 to 15) owns keys ``l`` and ``l+16`` and dimensions ``l + 16m`` for ``m`` = 0 to 7. All sixteen lanes execute the same op in the same cycle. The lane number is a tile input tied at the top.

Operands
~~~~~~~~

Operand A is the 256-bit broadcast word. Operand B is one of four stationary stores, each a ring of 256-bit entries that rotates by one entry on each op of its kind, so that its head is always the entry that the next op needs.

.. list-table::
   :header-rows: 1

   * - store
     - bits
     - entries in order of use
     - loaded by
     - used as operand B by
   * - V ring
     - 2,048
     - ``V[k][32w..32w+31]`` for (w0, l), (w0, l+16), (w1, l), (w1, l+16) up to w3
     - KV_LOAD ops at job start
     - DP ops
   * - K ring
     - 2,048
     - ``K[0..31][l+16m]`` for ``m`` = 0 to 7
     - KV_LOAD ops at job start
     - DQ ops
   * - P/dS store
     - 1,024
     - columns ``[32h..32h+31][k]`` for (l, h0), (l, h1), (l+16, h0), (l+16, h1)
     - P_COPY in pass 0 of phase A, and dS written in place in phase B
     - dS unit in phase B (P), DK ops (dS)
   * - dO store
     - 1,024
     - ``dO[32h..32h+31][l+16m]`` for h0, h1 of the current pass, while the next pass is filled over the byte path
     - byte path, one byte per cycle, rows in order
     - DV ops

Datapath
~~~~~~~~

Each op forms one group (32 products of operand A and operand B, byte ``e`` with byte ``e``), rounds it, multiplies it by the op's scale and adds it to the accumulator. The accumulator has two pipeline stages, and its result returns to its input for the op two cycles later. Successive ops of one sum are therefore exactly two cycles apart, and two sums interleave. The dS unit follows the accumulator.

Tile interface
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - compute clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, from the top's reset pipeline
   * - ``advance``
     - 1
     - in
     - registers of the tile load only when it is high, and reset acts regardless
   * - ``lane_id``
     - 4
     - in
     - lane number, tied
   * - ``bcast_data``
     - 256
     - in
     - operand A, or the data of a KV_LOAD or CONFIG op
   * - ``bcast_ctrl``
     - 18
     - in
     - op control, fields below
   * - ``partial_in``
     - 32
     - in
     - stored partial, or ``D[i]`` for the dS unit
   * - ``byte_in``
     - 8
     - in
     - dO byte for the next pass
   * - ``result_out``
     - 32
     - out
     - FP32 result, dS byte or max \|dS\|
   * - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 
     - 
     - scan (``scan_out`` is tied low in the RTL and driven once chains are stitched)

Each data and control input is registered at the tile edge, and ``result_out`` is a register output. The exceptions are ``advance`` and ``rst_n``. They come from the leaves of the advance and reset trees of the top, which are placed at the tile pins, and they drive the clock-gate enables of the tile directly. The tile therefore gives them a budget of 300 ps outside, against 590 ps for the other inputs. Latencies below count ``advance`` cycles from the cycle in which an op stands at the tile's ports. Their values are constants in ``rtl/attnbwd_pkg.sv`` and the top is written in terms of them.

.. list-table:: ``bcast_ctrl`` fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``op_valid``
     - an op stands at the ports
   * - 3:1
     - ``op_kind``
     - 0 DV, 1 DP, 2 DK, 3 DQ, 4 KV_LOAD, 5 CONFIG, 6 MAX_READ
   * - 5:4
     - ``acc_start``
     - 0 zero, 1 running value, 2 ``partial_in``
   * - 6
     - ``acc_last``
     - the op ends a sum, whose result leaves on ``result_out``
   * - 7
     - ``p_copy``
     - a DV op whose P word the lane copies if the key is its own
   * - 15:8
     - ``index``
     - * KV_LOAD: beat number ``r``
       * DV: P word address ``2k+h``
       * DP: row ``i`` in bits 5:0 and key select in bit 6 (0 for ``l``, 1 for ``l+16``)
       * DK: ``h`` in bit 0 and key select in bit 1
       * DQ: ``m`` in bits 2:0
   * - 16
     - ``byte_valid``
     - ``byte_in`` holds the next byte of the next pass
   * - 17
     - ``do_swap``
     - on the first DV op of a pass, the next pass becomes the current one before the op reads it. A byte that arrives in the same cycle is row 0 of the new next pass.

.. list-table:: Ops
   :header-rows: 1

   * - op
     - operand B
     - action
   * - DV
     - dO store, current pass, half ``h``
     - group, scale ``scale_dv``
   * - DP
     - V ring head, then rotate
     - group, scale ``scale_dp``. With ``acc_last``, the dS of row ``i`` and the selected key is computed, written into the P/dS store and sent out.
   * - DK
     - P/dS store head, then rotate
     - group, scale ``scale_dk``
   * - DQ
     - K ring head, then rotate
     - group, scale ``scale_dq``
   * - KV_LOAD
     - 
     - Bytes 0 to 15 of beat ``r`` (K, dimension ``r >> 1``, keys ``16(r & 1)`` up) go to K ring entry ``m`` if ``(r >> 1) mod 16 = l``. Bytes 16 to 31 (V, key ``r >> 3``, dimensions ``16(r & 7)`` up) go to the V ring if the key is ``l`` or ``l+16``.
   * - CONFIG
     - 
     - loads ``scale_dv`` (word 0), ``scale_dp`` (1), ``scale_dq`` (2), ``scale_dk`` (3), ``s_P`` (4) and ``DS_QUANT`` (5) from ``bcast_data``, and clears the lane's max \|dS\|
   * - MAX_READ
     - 
     - the lane's max \|dS\| leaves on ``result_out``

.. list-table:: Tile latencies
   :header-rows: 1

   * - constant
     - from
     - to
   * - ``TILE_PARTIAL_LAT``
     - an op with ``acc_start`` = 2 at the ports
     - its partial at ``partial_in``
   * - ``TILE_RESULT_LAT``
     - an op with ``acc_last`` (DV, DK, DQ) at the ports
     - its FP32 result on ``result_out``
   * - ``TILE_D_LAT``
     - a DP op with ``acc_last`` at the ports
     - ``D[i]`` at ``partial_in``
   * - ``TILE_DS_LAT``
     - a DP op with ``acc_last`` at the ports
     - its dS byte on ``result_out[7:0]`` (bits 31:8 zero)
   * - ``TILE_MAX_LAT``
     - a MAX_READ op at the ports
     - max \|dS\| on ``result_out``
   * - ``TILE_DRAIN``
     - the last DP op
     - the first DK, DQ, MAX_READ or CONFIG op (also the least gap from any op to a CONFIG op)

The top ensures that no two results fall due on ``result_out`` in one cycle. In other cycles ``result_out`` holds its last value.

The tile follows the op order of the schedule rather than each ``index`` field. It relies on these rules, which the schedule meets:

* The ending DP ops of one key come in row order, 0 to 63, once per block, and at least 6 cycles apart (the schedule gives 8). The P/dS store shifts by one byte for each of them, reading P at its head and taking dS at its tail.
* The ending DP ops of the two keys of a row are one cycle apart, so that the dS unit can share one multiplier between them.
* KV_LOAD beats come in the order 0 to 255, and DK, DQ and DP ops rotate their rings in the order that the schedule gives.
* After reset, the stores and the scales are loaded before an op reads them, and the first op of each sum starts from zero or from ``partial_in`` (``acc_start`` 0 or 2).

Reset clears every op in flight, ``result_out`` and the lane's max \|dS\|. It does not clear the stores, the scales or the accumulator's running value. Their clock gates are open while reset is held, and they load values that depend on the inputs during reset and on the ops before it. This holds also for a reset taken with the tile idle and all pipelines drained. The running value then comes from the inputs during reset, the unused fields of the idle records before it and what the last ops left in the pipeline registers. It is neither kept nor cleared. An op with ``acc_start`` = 1 that resumes a sum across a reset therefore gives no defined result, and the lane model refuses such a trace.

Engine top
----------

Units
~~~~~

* The stream port is on the west edge. The input is registered at the pins. The output comes from registers beside the pins. ``stream_out_valid`` comes from a dedicated flop, and ``stream_out_data`` from one of three registered words, picked by a registered select. Nothing behind the input pin register can stall, since the write bus has a fixed latency to the SRAMs and the D unit. ``stream_in_ready`` is therefore a flop, computed from the beats already counted and from whether a beat is taken at the coming edge (the valid and ready at the pin). A skid buffer would never hold a beat and is left out. The input write bus is pipelined east along the spine to the SRAMs and the D unit.
* The input sequencer counts the sections of the job (interface, Stream input), writes each beat to its SRAM and buffer, holds block scales in two sets that swap with the buffers, and feeds O to the D unit.
* The D unit is 16 products wide and takes two cycles for each O beat. It reads the matching dO word of the same block, forms each 32-product group exactly, and writes ``D[i]`` into a 64-entry FP32 register file.
* The scheduler at the centre of the spine handles job and block sequencing, the per-block scale products (one FP32 multiplier), phase sequencing, SRAM addresses and enables, the broadcast control, partial reads and write-backs, the dS row gather, dQ beat assembly, dK and dV readout, and buffer ownership.
* In the broadcast spine, each half of the spine selects among its SRAM outputs beside the macros into one registered 256-bit bus to the root at the centre. From the root, a balanced register tree reaches one register for each quarter of the spine and then the tile inputs. Each tile sees a read 4 cycles after the clock edge of the SRAM.
* Each lane has buses of equal latency: a 32-bit partial path into each lane, a 32-bit result path out, and the 8-bit dO byte path.
* The advance signal is formed at the scheduler from the free count of the output FIFO. It reaches each stage of the compute pipeline and each tile through a balanced register tree of fixed depth, so that all of them hold in the same cycle. Each tile and each region of the spine has a separate leaf (Advance and reset trees). ``stream_out_ready`` only pops the FIFO.
* The output FIFO has eleven entries behind three output words, which the port shows in turn. The engine holds when the free entries fall to the depth of the advance tree plus one. The entries still full at that point cover the round trip from the hold register through the advance tree to the stages and back to the pushes, so that the port does not run dry after a hold. ``stream_out_ready`` reaches only the valid flop, the word select with its copies and the full flags. The FIFO head refills a free word one edge after the port takes it, so that the pop and the clock gates follow registered state. A beat pushed into an empty FIFO is offered at the port two cycles later.
* The AXI4-Lite register block runs on ``axi_clk``.
* Job control registers ``start`` at its pin and acts on it one cycle later, because the control port budget leaves too little of the cycle for logic behind the pin.
* Reset synchronisers, port gates and reset pipelines for each domain, clock gates and synchronisers are each placed behind a wrapper.

Advance and reset trees
~~~~~~~~~~~~~~~~~~~~~~~

Advance leaves its root register, and the compute reset leaves its pipeline two stages before the end. Each then passes a register for each quarter of the spine and a leaf for each lane and each region, so that all leaves of a tree switch in the same cycle. A leaf drives only the logic of its region, and a unit that spans several regions takes a leaf of each. Quarter ``q`` is the part of the spine from 266q to 266(q+1) um, counted from the west end.

A clock gate's enable is due before its registers' clock, so a register stage that spreads along the spine is gated in groups. Each group has its own leaves and its own copies of the flags that load the stage, kept beside its gate and equal to the originals in every cycle. The dK and dV write-back stages are gated by tile column and the output's west stage by 64-bit group.

.. list-table::
   :header-rows: 1

   * - region
     - quarter register
     - logic on its advance and reset leaves
   * - lane ``l``
     - 2(l/8) + (l/2) mod 2
     - the tile
   * - spine quarter ``q``
     - ``q``
     - the broadcast and results registers of the quarter
   * - dV0, dK0 and dO0, each
     - 0
     - the SRAM's wrapper with its request and address registers
   * - Q0, P0 and K, each
     - 1
     - the SRAM's wrapper with its request and address registers
   * - V, P1 and Q1, each
     - 2
     - the SRAM's wrapper with its request and address registers
   * - dO1, dK1 and dV1, each
     - 3
     - the SRAM's wrapper with its request and address registers
   * - stream port
     - 0
     - the stream input, the output FIFO, the valid of the last register stage before the FIFO and its push
   * - output stage group ``g`` (0 to 3), each
     - 0
     - the gate of bits 64g to 64g+63 of the last register stage before the FIFO, with its copy of the results root's valid
   * - west half
     - 1
     - the broadcast's west selects, half register and stored partials, the west write-back tags, and the west stage of the write bus
   * - write group ``c`` (0 to 3) of half ``h`` (0 west, 1 east), each
     - 2h + c/2
     - the gates of the write-back stages of lanes 8h + c and 8h + c + 4, with the group's copies of the load flags
   * - centre
     - 1
     - the scheduler, job control, D unit, shared multiplier, broadcast root and results root, and the centre stage of the write bus
   * - east half
     - 2
     - the east counterparts of the west half

SRAMs
~~~~~

All twelve are PDK macros, with one wrapper for each macro type. They are single-port, with one access per cycle and no byte mask.

.. list-table::
   :header-rows: 1

   * - name
     - macro
     - size (um)
     - word ``a`` holds
   * - K
     - fakeram_256x128
     - 16.72 x 84.0
     - beat ``a`` bytes 0 to 15
   * - V
     - fakeram_256x128
     - 16.72 x 84.0
     - beat ``a`` bytes 16 to 31
   * - Q0, Q1
     - fakeram7_256x256
     - 33.25 x 84.0
     - Qᵀ beat ``a`` of an even or odd block
   * - dO0, dO1
     - fakeram7_256x256
     - 33.25 x 84.0
     - dO beat ``a`` of an even or odd block
   * - P0, P1
     - fakeram7_64x256
     - 33.25 x 46.8
     - Pᵀ beat ``a``; after phase A, dS row ``a``
   * - dK0, dK1
     - fakeram7_256x256
     - 33.25 x 84.0
     - ``dK[16j + 8s + e][d]`` for ``e`` = 0 to 7 with ``a = 2d + j``; dK0 for ``s`` = 0 (lanes 0 to 7), dK1 for ``s`` = 1
   * - dV0, dV1
     - fakeram7_256x256
     - 33.25 x 84.0
     - ``dV[k][16m + 8s + e]`` for ``e`` = 0 to 7 with ``a = 8k + m``; dV0 for ``s`` = 0, dV1 for ``s`` = 1

Each SRAM has a register at its output, and nothing else reads the macro's output. While ``advance`` is low, a macro owned by the scheduler repeats its last read, so that its output stays valid and the output register can hold its word. After a write it stays idle, since no read data is then waiting. Macros owned by the input side do not see ``advance``.

Buffer ownership
~~~~~~~~~~~~~~~~

Block ``n`` uses Q, dO and P buffers ``n mod 2``. The input side owns a buffer from the end of the block that used it two blocks earlier until its block starts, and the scheduler owns it from then until the block's phase C has made its last read. K and V belong to the input side until their 256 beats are written, and to the scheduler for the lane load. dK and dV belong to the scheduler.

Schedule
~~~~~~~~

A job runs as follows.

1. Lane load: once the 256 K and V beats are in, the scheduler reads K and V together for 256 cycles and issues KV_LOAD ops with ``index`` = ``r``.
2. For each block, once all of its input, including every D value, has arrived:

   a. dO preload: 64 reads of dO word ``4i`` for ``i`` = 0 to 63, each sending byte ``l`` of the word to lane ``l``.
   b. CONFIG op with the block's scales, at least ``TILE_DRAIN`` after the previous block's last op.
   c. Phase A, 8 passes ``m`` of 64 ops. Pass ``m`` walks key pairs ``(2p, 2p+1)`` for ``p`` = 0 to 15 with the ops ``(2p, h0)``, ``(2p+1, h0)``, ``(2p, h1)``, ``(2p+1, h1)``, each reading P word ``2k+h`` as operand A. The h0 ops start from the stored partial (from zero in block 0) and the h1 ops end the sum. In pass 0 every op has ``p_copy``. The first op of each pass has ``do_swap``. In cycle ``t`` of pass ``m < 7`` the byte path reads dO word ``4t + (m+1) >> 1`` and sends byte ``l + 16((m+1) and 1)`` to lane ``l``. Results go to dV0 (lanes 0 to 7) and dV1 (lanes 8 to 15) at address ``8k + m``.
   d. Phase B, 64 rows ``i`` of 8 ops: ``(w, key)`` = (0, l), (0, l+16), (1, l), (1, l+16) up to (3, l+16), reading dO word ``4i + w`` as operand A. The first op of each key starts from zero and the last ends the sum. ``D[i]`` goes to every lane's partial path ``TILE_D_LAT`` after each ending op. The dS bytes of row ``i`` from all lanes are gathered into one word (byte ``k``) and written to P at address ``i``.
   e. Drain, then MAX_READ. The top keeps the largest of the sixteen values as the max \|dS\| of the block.
   f. Phase C, 1,024 cycles. Even cycles are DK ops. For each dimension ``d`` they are (l, h0), (l, h1), (l+16, h0), (l+16, h1), reading Q word ``2d + h``. The h0 op starts from the stored partial (zero in block 0), the h1 op ends the sum, and the result goes to dK0 and dK1 at address ``2d + j``. Odd cycles are DQ ops. For each row ``i`` they are ``m`` = 0 to 7, reading P (dS row) word ``i``, and each starts from zero and ends at once. The sixteen DQ results of one op leave as two beats, lanes 0 to 7 first.

3. After the last block: dK0 and dK1 are read alternately at addresses 0 to 255, then dV0 and dV1, each word a beat, into the output FIFO.

The dV SRAMs take a read and a write for each key of phase A, and one of them is therefore busy in every cycle. The latency from a partial read to the write-back of the same key is fixed so that reads fall in the cycles of the ``h0`` ops and writes in those of the ``h1`` ops, and each SRAM wrapper asserts that it is never asked for two accesses in one cycle. dK has the same rule with room to spare.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 943 ps
     - input port
   * - ``axi_clk``
     - 1,886 ps
     - input port, ``clk`` divided by 2 outside the engine with rising edges aligned, and declared as a generated clock of ``clk``

The clocks are synchronous, and paths between them are timed. The two pins are driven by the clock tree of the chip, and the timing of the engine does not see their relative skew. The integration notes limit it to 30 ps, and the constraints add those 30 ps to the uncertainty of every path between the two clocks.

* A ``clk`` event for the AXI side is held for exactly two ``clk`` cycles, so that exactly one ``axi_clk`` edge sees it.
* Configuration passes from ``axi_clk`` registers to ``clk`` registers only by the copy at ``start``, and ``STATUS`` and ``irq`` pass as levels.
* Distribution trees (advance, the compute reset, broadcast data) are built from registers that synthesis keeps apart, so that each copy drives only one lane, quarter or region of the spine.
* Each reset passes a two-flop synchroniser in its own domain for assertion and release (interface document, Resets). Flops behind it reset synchronously, since the scan flops of the PDK have no asynchronous reset. Reset is ORed into ``advance`` and into each clock-gate enable, so that a held stage still resets. The compute reset reaches the logic through the leaves of the reset tree, in the same cycle as the last stage of its pipeline.
* The modes are ``func`` and ``shift`` (scan shift, both clocks at 100 MHz, ``scan_en`` = 1). Sign-off times each mode with ``scan_en`` held by case analysis. The flow constraints leave ``scan_en`` free, so that hold repair also sees shift paths behind clock gates.
* The design uses full scan and clock gating. Chains hold at most 500 flops and do not cross a partition or a clock domain. The scan chains of the tile are declared in its RTL. Clock gates are the ICG cells of the PDK behind a wrapper, with ``scan_en`` on their test enable.

Resets across the clock crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The logic behind ``rst_n`` takes its reset values at the seventh rising edge of ``clk`` after the pin falls, and the logic behind ``axi_rst_n`` at the fourth rising edge of ``axi_clk``. Until that edge the logic works as usual. The ports of the domain take no transfer after the third edge. A transfer between the clocks that a reset cuts therefore ends in one of the states below, which is what the RTL does. We judged each of them safe, since none leaves a partial or mixed value behind and the next job is unaffected.

.. list-table::
   :header-rows: 1

   * - transfer
     - ``rst_n``
     - ``axi_rst_n``
     - both
   * - block-done or job-done event towards ``axi_clk``
     - The event is taken if the ``axi_clk`` edge that samples it comes no later than the edge at which the compute logic resets, and is lost otherwise. ``IRQ_STATUS`` and the copies of ``BLOCKS_DONE``, ``BLOCK_DS_AMAX`` and ``JOB_DS_AMAX`` show it whole or not at all.
     - The event is lost. ``IRQ_STATUS`` and the copies read 0 until the next block-done or job-done event, which brings the figures of the job so far.
     - The event is lost and every register holds its reset value.
   * - configuration copy at ``start``
     - The register write completes and is answered, and the register keeps its value. The start is ignored or its job is cleared, and the next start copies the written value.
     - The copy takes the registers as they stand at its edge, all five from the same side of the reset. That is a value written at an earlier edge, even by a write whose response the reset then drops, or the reset value once the registers were reset at an earlier edge. The job runs with that set.
     - The start is ignored or its job is cleared, and the registers hold their reset values.

A job that ends in the last cycles before the compute logic resets may lose its last output beat, since the stream port closes first, and ``done`` then does not rise.

Port budgets
------------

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
     - south
     - ``axi_clk``
     - 850 ps
   * - control
     - ``start``, ``done``, ``irq``
     - south
     - ``clk``
     - 377 ps
   * - test
     - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - ``clk`` or ``axi_clk`` by chain
     - 50% of the shift period

In functional mode the scan pins are idle, and the functional constraints give them a fifth of their clock's period outside (189 ps on ``clk`` chains, 377 ps on ``axi_clk`` chains), so that they stay timed. The chains of the south-row tiles cross a north-row tile from their pins.

The stream budget leaves 943 - 613 - 28 = 302 ps inside the block for the port flop's clock-to-output (about 110 ps at SS), the reset gate, the output buffer and the wire, and on ``stream_out_data`` for the multiplexer that picks the word shown. The first and last flops are therefore placed within a few tens of microns of the pins. Port delays count from the mean clock arrival at all registers of the port's clock in the engine, not from the clock pin, and the port registers must stand within 5% of the period of that mean (47.2 ps). The clock tree of the chip must therefore deliver the scratchpad clock at that arrival. The clock tree of the engine must hold each port register within 47.2 ps of the mean (the port skew limit of sign-off), so that the insertion delay of a tree that spans 420 um to the west edge does not reduce the 302 ps. Its 5% derate still does: the port's data counts from the mean late arrival for setup and from the mean early arrival for hold, and its registers capture at their own early and late arrival, so the spread between the two comes off both sides of the window. Above about 790 ps of mean insertion at SS no input path into a register meets both setup at SS and hold at FF (floorplan document, Clocks).
