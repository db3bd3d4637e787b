Engine top: an advance and reset register for each region of the spine
=======================================================================

Runs 7 and 8 fail setup by 435 to 453 ps on clock gate enables (run records *Engine top: first global route without overflow, detailed route and GDS* and *Engine top: second detailed route, six violations left*). Every gate enable in the spine is ORed with ``~rst_n`` from the single register ``u_reset.pipeline[3]``, and ANDed with one of two ``advance`` leaves that each serve the whole spine, while the flow copies each gate next to its registers. One enable net therefore runs from the centre to gate copies at both ends of the 1,065 um spine, and a gate copy's clock arrives 400 to 470 ps before its launching register's. This record is the reason for the RTL change below under the freeze rule.

RTL change
----------

The advance tree and the compute reset tree each get a leaf for every region of the spine, hung from the existing quarter registers like the lanes' leaves, so that each leaf has the same cycle as the old ``spine_advance`` and ``logic_rst_n``:

* one for each of the twelve SRAM wrappers, from the quarter that the SRAM is placed in
* one for each spine quarter (the broadcast and results quarter logic)
* the stream port and output FIFO (quarter 0), the west half (quarter 1), the centre (quarter 1) and the east half (quarter 2)

Gates that clocked registers in both halves are split. The broadcast's spine gate becomes west, east and root gates, and each results write stage gets a west and an east gate. Each half keeps a separate copy of the write-back tags (20 flops), and each SRAM a separate request address register. ``logic_rst_n`` now drives only the advance root, the port gate flops and the assertions. The specification lists the regions (Advance and reset trees).

The engine testbench passes all its runs with the same cycle counts as before the change (``block_cycles`` 2,141), and the four-state reset run passes. Synthesis gives 66,832 cells, buffers and ties aside, against 66,106 (+176 flops, +4 clock gates, +54 flops where synthesis had merged the four broadcast quarter control registers into one).

Development run to global route
-------------------------------

The changed RTL was synthesized and taken through floorplan, placement, clock tree and global route with the committed stages, in a separate build folder at 4 threads, while run 8 routed. The figures are those that the stages reported.

.. list-table:: Same stages, run 8 (before) and the development run (after), SS
   :header-rows: 1

   * - stage
     - before
     - after
   * - placement, ideal clocks
     - -0.8 ps (TNS -1.8)
     - -96.5 ps (TNS -272.5)
   * - after the tree, before repair
     - -717.9 ps, hold -171.0 ps
     - -330.3 ps, hold -172.4 ps
   * - after the tree's repair
     - -240.6 ps (TNS -24,456), hold -115.2 ps
     - -231.4 ps (TNS -1,505), hold -142.3 ps
   * - hold buffers
     - 11,212
     - 12,490
   * - global route, before repair
     - -585.0 ps (TNS -469,792)
     - -340.9 ps (TNS -298,996)

The change removes the reset and advance enables from the worst paths and takes about a third off the total negative slack on the global routes. The new worst placement path (``u_stream_in.beat_buffer`` to ``stream_in_ready``, 22 cells) is a stream port control path that placement left long. It did not appear in run 7. On the global routes the worst paths are now:

* ``u_results.g_lane[15].value`` to ``u_results.ds_bytes`` (-340.9 ps) is a wire buffered with BUFx3 to BUFx6f, each stage 145 to 220 ps at slews of 140 to 170 ps. The global route stage repairs only slew and capacitance, and nothing resizes these buffers for timing after the tree.
* ``stream_out_ready`` to the output FIFO's next-word gate (-336.8 ps) fails because the gate's clock arrives 427 ps before the port's reference, since the gate clocks the whole FIFO word and its subtree is deep.

Clock balance at global route, tried and not kept
-------------------------------------------------

The same run tried a balancing step in the global route stage. Each clock subtree whose latest register was early on the global routes got a chain of BUFx2 at its input, sized at 20 ps a buffer, to bring it to the 98th percentile of the register arrivals. On run 8's global route database, as a probe, it narrowed the 1st to 99th percentile spread from 881.7 to 1,073.5 ps to 942.2 to 1,086.4 ps and took the TNS from -446,774 to -401,881 ps, with the worst path unchanged. In the development run it overshot:

.. code-block:: text

   Clock arrivals before balance: 19417 registers and tiles, 870.7 to 1161.7 ps, 1% at 873.1, 99% at 1068.0 ps
   Clock balance: 393 buffers at 157 subtrees, target 1052.7 ps, tile insertion 275.8 ps
   Clock arrivals after balance: 19417 registers and tiles, 948.3 to 1201.1 ps, 1% at 950.8, 99% at 1152.6 ps
   Slack after clock balance ss: setup -492.1 ps (TNS -373261.9), hold -178.6 ps (TNS -37119.9)

The delay of a chain was counted from a fixed figure and not measured after each step, and long chains came out late. The step was not committed. Balancing needs to measure as it goes, and it belongs before the tree's hold repair, not after it.

What was not run
----------------

The changed RTL has not been detailed-routed, and the committed top layout (run 8) is still that of the RTL before the change. Mutation testing was not run again on the changed RTL.
