First placement of the engine top
=================================

These runs took the top RTL through synthesis, floorplan, scan stitching and placement at 943 ps at SS, with the sixteen tiles as macros from the tile flow's placement-time views and ideal clocks. The floorplan is as planned: tiles by lane in two rows facing the spine, the twelve SRAMs upright in spine order, the stream port on the west edge of the spine band and AXI and control on the south edge.

Size
----

The netlist of the top alone holds about 68,000 cells, about 19,000 of them flops, against 16,000 cells planned and 32,000 in the limits of the specification (48,000 allowed at synthesis). Each flop of the PDK has only an inverted output and costs an inverter. The largest units are the D unit (about 16,000 cells in a flat count), the broadcast spine (12,000), the SRAM wrappers with their output registers (8,900) and the result path (8,500). The size check will fail at sign-off, and the item is listed in signoff/pending.

Runs
----

Run 1 used an older, larger tile and stopped after global placement at -835 ps, mostly on scan ports at the north edge that reached flops far into the spine. The top's chain ports now move to the free M7 track above each chain's first and last flop.

Run 2, with the current tile views, reached -263.8 ps after detailed placement. Drawing the cells by unit showed the output FIFO between dO0 and Q0, 300 to 430 um from its pins, and ``stream_out_ready`` paths failed by 264 ps. Global routing stopped at its 42nd extra iteration with overflow left, and no overflow figure was taken.

Run 3 fixed the 2,617 flops of the stream input and the output FIFO in rows at the west end before global placement. ``stream_out_ready`` then passed, and the worst slack became -159.5 ps (TNS -9.36 ns):

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``start`` to ``u_job_control.block_count``
     - -159.5
     - the 377 ps pin budget leaves 538 ps, of which 300 ps is wire, and ``start`` needs a register at the pin
   * - ``u_scheduler`` block to state
     - -101
     - logic depth in the RTL
   * - shared FP32 multiplier, rows to the top stage
     - -76
     - logic depth in the RTL
   * - results max tree step
     - -71
     - logic depth in the RTL
   * - ``scan_in`` to south-row tiles
     - -30 to -68
     - 250 um of wire over the north tile inside the func-mode scan budget
   * - advance leaf to dV1 ``ce_in``, ``east_partial``, ``stream_out_data[255]``
     - -33 to -38
     - spine wires

The centre between K and V is crowded. The scheduler, the D unit and loose logic spill into the channels beside K and V, while both ends of the spine are nearly empty.

Not run: global routing to completion, the clock tree, routing and a full sign-off run of the top. The placed target of -47 ps is not met.
