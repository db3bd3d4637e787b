Engine top: trunk as designed, hold repaired on the global routes
=================================================================

Run 11 starts from a new synthesis and goes to the end of global routing. It was not routed in detail, because setup on the global routes came out worse than run 10's. It brings four changes, each from a cause found in run 10:

- Synthesis without implicit memories (commit 2e9a86d). Yosys had packed the D unit's product registers two to a memory row. The netlist's register names then no longer named the RTL's, and sign-off's register comparison failed on 2,784 registers. On run 11's placed netlist the comparison passes (``signoff --only rtl``, 38 of 68,339 points on random cycles).
- The tree builder's buffers on the trunk nets are taken out after it (21 BUFx12f, two in each trunk stage), so that each trunk buffer drives the wire of its stage as the floorplan notes design it.
- Clock drivers are made larger on the global routes before the balance, and the balance puts the delay that all groups under a clock gate need in front of the gate, so that the gate's enable gains that time.
- Repair is split in three sessions: setup on placement estimates with the clock cells held in place, hold in a session of its own on the global routes' parasitics, then a full global route and a second balance.

Placement and clock tree
------------------------

Placement ends at -10.2 ps at SS with ideal clocks (run 10: -12.8 ps). The tree stage copied 132 clock gates, took the builder's 21 buffers off the trunk, and needed 14 BUFx4 after the ``axi_clk`` branch (17 in run 10). The mean register arrival on placement estimates fell from about 950 ps to 879 ps, by less than the 240 ps that the removed buffers took on run 10's routed paths. The trunk's stage delays without them were not measured apart.

.. code-block:: text

   Slack after the tree ss: setup -419.3 ps (TNS -110648.3), hold -130.2 ps (TNS -58758.4)
   Slack after repair ss: setup -240.7 ps (TNS -1035.4), hold -124.5 ps (TNS -58376.2)

A trial before it gave the builder only the tap and gated nets (``-clk_nets``). The builder then built each gated net as a separate tree and no longer balanced it against the ungated registers. The registers spread from 346 to 1,142 ps on estimates, and that variant was stopped at the tree stage and not kept.

Global routes
-------------

The first global route had no overflow. Clock driver sizing (164 drivers, 93 already the largest) and four rounds of the balance, with 148 gates delayed in front, gave:

.. code-block:: text

   Clock arrivals on global routes: 19735 sinks, 721.8 to 1058.8 ps, 1% at 724.2, 50% at 885.4, 99% at 1012.3 ps
   Clock balance target: 971.0 ps at SS
   Clock arrivals after round 4: 19735 sinks, 931.4 to 1030.1 ps, 1% at 952.4, 50% at 971.6, 99% at 1015.8 ps

The registers stood within 99 ps of one another on the global routes, inside the floorplan's 100 ps (63 ps from 1% to 99%, against its 60 ps), and 53 ps earlier than in run 10. Setup repair on placement estimates with the clock cells held kept that (917.2 to 1,044.4 ps after it, 1% to 99% 66 ps).

Hold was then repaired on the global routes' parasitics in a separate session. On those parasitics hold was -152.6 ps at SS, where the placement estimate of the same database read -249.8 ps. The repair of run 10 on estimates had therefore aimed at the wrong skew. The repair added 16,215 buffers (run 10: 12,574) and left -69.3 ps at SS, at the stream input's registers.

The full global route that followed routed the clock nets around the new buffers, and the registers spread over 215 ps (1% to 99%) again. A second balance on those routes brought the 1st to 99th percentile to 97 ps, but the late tail, which only larger drivers can move, stayed:

.. list-table:: Run 11 on the global routes, SS unless stated
   :header-rows: 1

   * - stage
     - setup
     - hold SS / FF
     - registers 1% to 99%
     - earliest to latest
   * - run 10, after repair and incremental reroute
     - -366.8 ps
     - -124.7 / -98.4 ps
     - 997.8 to 1,134.9 ps
     - 967.3 to 1,205.3 ps
   * - run 11, after the balance and setup repair
     - -371.5 ps
     - -152.3 / -135.6 ps
     - 952.0 to 1,017.8 ps
     - 917.2 to 1,044.4 ps
   * - run 11, after hold repair and a full global route
     - -565.6 ps
     - -186.8 / -156.6 ps
     - 907.8 to 1,122.5 ps
     - 881.0 to 1,228.6 ps
   * - run 11, after the second balance
     - -432.0 ps
     - -89.6 / -87.1 ps
     - 1,026.7 to 1,123.8 ps
     - 1,008.0 to 1,206.3 ps

The worst setup paths after the second balance run from the west select registers to the west half registers of the broadcast. One of them is launched 181 ps after its capture register and has a BUFx5 stage of 443 ps into 55.8 fF of routed wire, which the setup repair on placement estimates had not seen:

.. code-block:: text

   1093.37 ^ u_broadcast.u_west_select.g_bit[5].u_flop/CLK
     25   29.70   98.89  442.80 1804.39 v place47372/Y (BUFx5_ASAP7_75t_R)
      1   24.71  393.39  208.36 2113.47 ^ _097908_/Y (NOR2x1_ASAP7_75t_R)
   912.33 clock network delay at u_broadcast.west_half[180]$_SDFF_PN0_/CLK
   -431.98 slack (VIOLATED)

Trials and what they showed
---------------------------

- Hold repair on the global routes' parasitics, followed by a full global route, was tried on the routed-stage database of run 10. It added 468 buffers, and the full route kept the registers within 72 ps (1% to 99%), against 137 ps after run 10's incremental reroute. In run 11, with 16,215 new buffers, the full route spread them over 215 ps.
- Setup repair on the global routes' parasitics was tried on the final database of run 11, routed globally once more (two passes, ``-repair_tns 20``), with each changed net routed in the same incremental session. In 90 s it resized 1,432 cells (1,271 of them to LVT) and added 40 buffers, and setup went from -448.0 to -342.5 ps at SS (TNS -256,354 to -97,227 ps), the same figure before and after the reroute. The clock did not move. That route alone gave other clock arrivals than the one before it (1% to 99% 125 ps against 97 ps). Each global route of the whole design therefore moves the clock.
- Hold repair on the global routes' parasitics was tried inside an incremental routing session, as the setup repair above, on the same database (3,416 endpoints, -142.1 ps at FF). No iteration had been reported after 14 minutes, against about 4 minutes for 16,215 buffers in a separate session, and it was stopped. Hold repair stays in a separate session.
- ``global_route -resistance_aware`` spent 26 minutes on one thread in the router's timing step after its eighth overflow iteration without finishing, and was stopped. Run 10's whole first global route took 11 minutes.

What is open
------------

The clock now stands within budget on the global routes until the design around it changes, and each full reroute or hold repair moves it again. Setup on the global routes misses by 432 ps, and its worst paths combine long buffered wires that the repair on placement estimates did not see with skew between select and data registers. The next run repairs setup on the global routes' own parasitics, before the hold repair and again after the second balance, and the clock nets' routes still change with every full reroute. Not run on run 11: detailed routing, extraction, sign-off, the clock tree check, flat timing and scan shift.
