Engine top placed within the target
===================================

Run 5 took the top through synthesis and placement again after the RTL changes that run 3 called for, with the routed tile's views. It reached -10.0 ps of setup slack at SS with ideal clocks (TNS -60.1 ps over 27 endpoints), against the target of -47 ps. Hold at SS was +22.1 ps.

Changes since run 3
-------------------

* ``start`` is registered at its pin, and the engine acts on it one cycle later.
* The scheduler counts the blocks left and keeps a registered last-block flag, in place of comparing the block number with the job's count.
* The shared FP32 multiplier takes five stages instead of four.
* The max \|dS\| tree compares in one stage and selects in the next.
* The D unit registers its selected operands, adds the two exact half sums in a stage of their own, and registers the product before the adder.
* The partial readout gets a register at the root, and each half of the spine gets a separate copy of the last select stage.
* The scan pins keep a fifth of their clock's period outside in functional mode, in place of half of it. The chains of the south-row tiles cross a north-row tile from their pins.

The engine testbench passes with the same figure, ``block_cycles`` 2,141.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - cells placed
     - design area with macros (um2)
     - WNS SS (ps)
     - TNS SS (ps)
     - failing endpoints
   * - 3
     - 87,395
     - 
     - -159.5
     - -9,360
     - 
   * - 5
     - 86,969
     - 243,984
     - -10.0
     - -60.1
     - 27

The synthesized netlist has 70,817 cells, against 68,000 in run 3. The worst paths after placement:

.. code-block:: text

   UNIT  -10.0 ps   1  u_reset.pipeline -> u_job_control.block_count
   UNIT   -7.2 ps   3  u_scheduler.d_stage -> u_broadcast.g_lane
   UNIT   -4.9 ps   2  stream_out_ready -> u_out_fifo.count
   UNIT   -3.7 ps   8  u_d_unit.u_group_sum -> u_d_unit.u_group_sum
   UNIT   -2.5 ps   6  u_d_unit.u_add -> u_d_unit.u_add

Before repair, at global placement, the worst paths were the reset pipeline's fan-out (-546 ps), the configuration copy from ``u_axil`` at ``start`` (-392 ps), the stream input's position feeding the D unit's read address and ``stream_in_ready`` (-243 and -215 ps), and the new compare stage of the max tree (-215 ps). Repair closed all of them but these few. They remain the first candidates if the clock tree costs slack.

Not run: the clock tree, routing and sign-off of this placement. The first clock tree, on run 3, is in the record of run 4.

.. image:: attnbwd_place.png
