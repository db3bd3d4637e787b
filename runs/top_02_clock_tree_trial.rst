First clock tree of the engine top
==================================

Run 4 took the placed top of run 3 (-159.5 ps at SS with ideal clocks) into the clock tree stage, flow/top/cts.tcl, with the routed tile's views (insertion delay 204 ps at its fastest and 257 ps at its slowest flop, from the views' clock tree arcs) and with the SS and FF corners loaded. The run was stopped after the tree, because the tree is far too deep and timing repair on it would have been wasted.

What the stage does
-------------------

* The twelve SRAM clock pins are taken off the clock before the tree is built, since the builder would put them on the macro tree with the tiles, which runs ahead of the registers by the tiles' insertion delay.
* The builder makes a macro tree for the tiles and the clock gates, and a register tree for the ungated flops, and balances them with the tiles' insertion delay counted.
* Each SRAM then gets a separate buffer beside its clock pin, fed from the parent net of the nearest ungated flop's leaf buffer.
* ``axi_clk`` gets buffers in series at its root until its mean arrival at the registers reaches that of ``clk``.

Result
------

Arrivals at SS on placement estimates, read from the saved tree database:

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival (ps)
   * - tile clock pins (16)
     - 698 to 762
   * - flops on ``clk`` (18,600)
     - 14,250 between 1,000 and 1,100, 3,528 between 900 and 1,000, 31 outside
   * - SRAM clock pins (12)
     - 995 to 1,499
   * - flops on ``axi_clk`` (317)
     - 100 to 205

The tree took 2 minutes. Before repair the worst setup slack was -1,711 ps at SS and the worst hold slack -679 ps, on the SRAM paths and on paths between the two clocks.

Diagnosis
---------

* The ``clk`` pin is 170 um south of the root buffer, and the root is reached at 200 ps.
* The tree builder balances the tiles and the 63 clock gates on one macro tree. The gated trees below the gates (up to 512 sinks each) are deep. The builder therefore added 275 delay buffers (BUFx12f) to the tiles' branches and to the register tree, which carries the whole engine to about 1,000 ps.
* The SRAM buffers hang off a net above the balancing delay buffers, not level with the leaves, and are placed up to 100 um from that net. The SRAMs are therefore clocked 100 to 400 ps away from their registers.
* The ``axi_clk`` tree is 800 ps shorter than that of ``clk``, and the series buffers at its root would need about 28 stages.
* A second tree on the placement of run 5, built with ``-no_insertion_delay`` so that the tiles count as plain sinks, and stopped at the same point, put the ``clk`` flops between 600 and 1,300 ps and the tile pins between 660 and 1,256 ps. The depth therefore does not come from the tiles' insertion delay but from the builder's balancing of the gated trees along the 1,000 um spine.

Next
----

* Balance to a lower target. The tile pins need only their insertion delay (257 ps) less than the flops of the top, and a top tree of about 400 ps is therefore enough. The clock gates should join the register tree, or their gated trees be kept shallow, so that they do not set the latency.
* Bring the ``clk`` pin next to the root, or start the tree at the pin.
* Hang each SRAM on a leaf level with its registers: the net of the leaf itself, with the SRAM's pin as one more sink, or a buffer at the level of the leaf.
* Then repair, route and sign off the top. None of that was run.
