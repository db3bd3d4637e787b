run,level,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cell_area_um2,utilisation_pct,cells,notes
tile-1,tile,tile_01_first_placement.rst,placement,-589.7,-89875.2,5.0,,,16643.1,10362,62,76838,hierarchical synthesis; repair_design only; advance and rst_n at 590 ps
tile-2,tile,tile_01_first_placement.rst,placement,-265.2,-13017.5,5.0,,,16211.8,10184,63,74417,newer RTL; one repair_timing pass; advance and rst_n at 300 ps
tile-3,tile,tile_01_first_placement.rst,placement,-272.1,-51127.3,5.0,,,16999.1,10651,63,78326,newer RTL; the one repair_timing pass stopped early
tile-4,tile,tile_02_flat_synthesis.rst,placement,-60.1,-2652.3,5.0,,,17178.5,10849,63,79977,newer RTL; two repair_timing passes
tile-5,tile,tile_02_flat_synthesis.rst,placement,7.7,0.0,5.1,,,12056.8,7363,61,50109,flat synthesis; no repair needed
tile-6,tile,tile_02_flat_synthesis.rst,placement,4.0,0.0,5.0,,,12098.1,7390,61,50652,newer RTL; first tile views for the top
tile-7,tile,tile_03_first_route.rst,clock tree,6.1,0.0,-9.9,,,12098.1,7792,64,54615,from the tile-6 placement; LVT tree estimated on M5; 3101 hold buffers; hold at FF
tile-7,tile,tile_03_first_route.rst,global route,2.4,0.0,9.5,0,,12098.1,7812,65,54854,after repair on global routes; 107 setup and 132 hold buffers
tile-7,tile,tile_03_first_route.rst,detailed route,2.4,0.0,9.5,0,0,12098.1,7812,65,54854,slack on global-route estimates; 50171 fill and decap cells
tile-7,tile,tile_03_first_route.rst,final,5.4,0.0,1.6,0,0,12098.1,7812,65,54854,extracted; sign-off 4.5 ps setup at SS and 1.6 ps hold at FF
top-1,top,top_01_first_placement.rst,global placement,-835,-212000,,,,,,,68301,older RTL; 152.9 x 116.1 um tile views; virtual repair only; die 1258.7 x 381.0 um
top-2,top,top_01_first_placement.rst,placement,-263.8,-10200,45.4,,,,,66,68029,current tile views (128.7 x 97.7 um); die 1065.2 x 344.3 um; global route stopped with overflow left
top-3,top,top_01_first_placement.rst,placement,-159.5,-9360,22.1,,,,,66,87395,run 2 with the stream port flops fixed at the west end; 87395 cells after repair
top-4,top,top_02_clock_tree_trial.rst,clock tree,-1710.7,-498045.7,-678.6,,,,,,86914,from the top-3 placement; tree only; clk flops at 900 to 1100 ps and tile pins at 700 to 760 ps; stopped before repair
top-5,top,top_03_placement_met.rst,placement,-10.0,-60.1,22.1,,,,,67,86969,RTL timing changes; start registered at the pin; scan pins at a fifth of the period; routed tile views; 70817 cells synthesized
top-6,top,top_04_clock_trunk.rst,placement,-24.1,-131.8,22.3,,,,,60,,"2.8:1 outline (1065.20 x 380.43 um, 685 spine rows); routed tile views"
top-6,top,top_04_clock_trunk.rst,clock tree,-190.4,-34170.5,-90.0,,,,,61,104332,balanced BUFx24 trunk to one tap per tile column; 133 gate copies; 9842 hold buffers; placement estimates
top-6,top,top_05_global_route.rst,global route,-567.8,-565812.7,-188.4,32831,,,,,,"adjustment 0.15, ten iterations allowed to end with congestion; M7 edge pins moved off the straps; clock routing rules off"
top-6,top,top_05_global_route.rst,global route,,,,42212,,,,,,"M7 at whole capacity, 0.15 on M2 to M6, 30 iterations; stopped with GRT-0116; overflow at the west end and along the north edge"
top-7,top,top_06_first_route.rst,placement,-0.8,-1.8,20.0,,,,,60,86703,stream port flops one data bit a row in front of its pin
top-7,top,top_06_first_route.rst,clock tree,-240.6,-24456.4,-115.2,,,,,61,104705,unchanged stage; 125 gate copies; 11212 hold buffers; placement estimates
top-7,top,top_06_first_route.rst,global route,-452.1,-513048.7,-102.3,0,,,,61,104719,M8 in the router's range with no capacity; 14 buffers for slew; timing on global routes
top-7,top,top_06_first_route.rst,detailed route,,,,,225,,,61,104719,"64 iterations, 2 h 7 min at 12 threads; every violation at the north edge's scan pins"
top-7,top,top_06_first_route.rst,final,-452.8,-566449.6,-145.1,,225,,,61,104719,"extracted; hold -88.9 ps at FF; routed database with its router violations, continued outside make"
top-8,top,top_07_second_route.rst,global route,-449.5,-446773.9,-103.2,0,,,,61,104719,"run-7 clock tree; edge pins three tracks apart (130 of 846 moved); after repair_design"
top-8,top,top_07_second_route.rst,detailed route,,,,,6,,,61,104719,"1 h 34 min at 12 threads, peak 40 GB; six left at scan pins on the north edge"
top-8,top,top_07_second_route.rst,final,-435.1,-471473.5,-118.9,,6,,,61,104719,"extracted; hold -86.8 ps at FF; from make, router violations left in place"
top-9,top,top_08_regional_leaves.rst,placement,-96.5,-272.5,20.0,,,,,60,86855,"advance and reset leaf for each spine region; development build"
top-9,top,top_08_regional_leaves.rst,clock tree,-231.4,-1504.6,-142.3,,,,,61,106111,"123 gate copies; 12490 hold buffers; placement estimates"
top-9,top,top_08_regional_leaves.rst,global route,-340.9,-298995.9,-154.1,0,,,,61,,"before repair; clock balance step tried after it made -492.1 and was not kept"
top-10,top,top_09_clock_redesign.rst,placement,-12.8,-26.9,20.1,,,,,60,,"regional-leaf RTL; die 1065.20 x 380.43 um; M7 pairs over the tiles' pin middles; tie cell beside each constant load"
top-10,top,top_09_clock_redesign.rst,clock tree,-236.6,-1037.1,-138.9,,,,,60,93691,"axi_clk branch copies the trunk (17 BUFx4 after it, 29 before); setup repair only; 122 gate copies; placement estimates"
top-10,top,top_09_clock_redesign.rst,global route,-366.8,-277824.1,-124.7,0,,,,,,"clock balanced on the global routes (1% to 99% 197 to 60 ps, then 137 ps after repair); 12574 hold buffers; repair ran on placement estimates"
top-10,top,top_09_clock_redesign.rst,detailed route,-406.5,-345508.4,-149.6,0,0,,,61,111381,"1 h 55 min at 12 threads; extracted, before the ECO"
top-10,top,top_09_clock_redesign.rst,final,-341.9,-138338.4,-149.6,0,0,,,61,111381,"ECO swapped 7269 cells to LVT; hold -116.7 ps at FF; clock check fails (skew 320.6 ps, 354 pins over 100 ps)"
top-11,top,top_10_hold_on_global_routes.rst,placement,-10.2,,,,,,,,,"synthesis without implicit memories; rtl comparison passes on the placed netlist"
top-11,top,top_10_hold_on_global_routes.rst,clock tree,-240.7,-1035.4,-124.5,,,,,,,"builder's 21 trunk buffers taken out; mean register arrival 879 ps on estimates; 14 BUFx4 after the axi_clk branch"
top-11,top,top_10_hold_on_global_routes.rst,global route,-371.5,-275130.9,-152.3,0,,,,,,"after the balance (1% to 99% 63 ps, 148 gates delayed in front) and setup repair with clock cells held (66 ps)"
top-11,top,top_10_hold_on_global_routes.rst,global route,-432.0,-365761.1,-89.6,0,,,246357,61,113765,"16215 hold buffers on the global routes' parasitics, full reroute (215 ps), second balance (97 ps, latest 1206 ps); hold -87.1 ps at FF; not routed"
top-12,top,top_11_setup_on_global_routes.rst,global route,-247.4,-59251.4,-127.2,0,,,,,,"first session: setup repaired on the global routes' parasitics (22.5 min, 8 passes); clock 1% to 99% 66 ps"
top-12,top,top_11_setup_on_global_routes.rst,global route,-289.3,-210817.8,-131.4,0,,,,,,"16248 hold buffers; full reroute spread the clock to 258 ps (1% to 99%), second balance 91 ps with the latest at 1295 ps; hold -98.0 ps at FF; final setup repair stopped with EST-0104; no final database"
top-13,top,top_11_setup_on_global_routes.rst,global route,-225.7,-26700.8,-122.1,0,,,,,,"clock nets on M5 to M7; first session with setup repaired on the global routes (27 min); clock 1% to 99% 63 ps, 900 to 1011 ps; 15561 hold buffers after it, hold -34.8 ps SS and -31.3 ps FF on the routes' parasitics (new nets without wire)"
top-13,top,top_11_setup_on_global_routes.rst,global route,-225.4,-48990.1,-81.2,0,,,246430,61,113145,"full route after hold repair kept the clock (119 ps 1% to 99%), setup repair on the routes, second balance: 64 ps 1% to 99%, 939.7 to 1063.3 ps; hold -109.0 ps at FF; worst setup stream_out_ready into the output FIFO's gates; not routed"
top-13,top,top_12_routed_run_13.rst,detailed route,-250.7,-67300.2,-73.1,,0,,,,113145,"12 threads, 1 h 27 min, peak 30.4 GB; router violations 38659 to 0; extracted before the ECO; hold -97.1 ps at FF"
top-13,top,top_12_routed_run_13.rst,final,-220.9,-18245.7,-73.1,,0,,246430,61,113145,"5415 cells swapped to LVT by the ECO, fill, extracted again; FF setup -1.4 ps, hold -97.1 ps (TNS -21.3 ns); RVT 84.6%"
top-13,top,top_12_routed_run_13.rst,sign-off,-223.0,-18270,-73.1,,,,,,,"SIGNOFF FAIL; hold -97.1 ps at FF; port skew 64.2 ps; 3450 slew pins at SS; rtl passes; four balance buffers upright in flipped rows fail grid, lvs, routing and leave ir unrun; check-clock-tree 162.6 ps skew (115.9 ps 1% to 99%)"
top-14,top,top_12_routed_run_13.rst,placement,-48.4,-690.8,,,,,,,,"new synthesis with the D select copies, the results valid copy, the stream input's shared compare and the output FIFO's ready select (taken back after this run); a synthesis before the stream input change placed at -212.4 ps (stream_in_ready)"
top-14,top,top_12_routed_run_13.rst,clock tree,-216.3,-199877.5,-178.7,,,,,,,"108 ns of the TNS from stream_out_ready into the output FIFO's 512 data registers (-234.1 ps); D select into the lanes -35.2 ps (run 13: -190.9)"
top-14,top,top_12_routed_run_13.rst,global route,-176.7,-190707.2,-126.8,0,,,,,,"first session; balance on the global routes within both budgets: 991.4 to 1089.1 ps, 1% to 99% 49 ps; 982.9 to 1085.4 ps after the setup repair (867 s); first attempt stopped at the row check (100 buffers flipped in upright rows)"
top-14,top,top_12_routed_run_13.rst,global route,-170.8,-171052.5,-141.4,,,,,,,"hold repair in its own session: 11940 buffers, hold -141.4 ps SS and -106.6 ps FF unchanged, TNS -32.9 and -25.1 ns (new nets without wire)"
top-14,top,top_12_routed_run_13.rst,global route,-179.7,-169673.3,-150.7,0,,,,,114388,"full route moved the clock to 146 ps (1% to 99%); setup repair 25 min; second balance 60 ps 1% to 99%, 1066.8 to 1217.2 ps; last hold repair 3241 buffers (RSZ-0064), hold -104.6 ps at FF, 256 of 292 misses at the stream input registers; 80.7 ns of TNS at the output FIFO's data registers (change taken back); not routed"
top-15,top,top_13_run_15.rst,placement,-84.6,-182.9,20.0,,,,,,,"main line RTL (D select copies, results valid copy, shared last-block compare; output FIFO as run 13); worst u_job_control.block_count to stream_in_ready through 16 cells"
top-15,top,top_13_run_15.rst,clock tree,-215.5,-1407.2,-134.9,,,,,,,"after the tree's repair; worst stream_out_ready into the output FIFO's next-word gate"
top-15,top,top_13_run_15.rst,global route,-241.1,-101232.8,-133.5,0,,,,,,"first session: balance 966.2 to 1036.5 ps from 1% to 99% (947.5 to 1094.3 ps); setup repair 27 min; slew repair on the routes 5309 buffers, then 16095 hold buffers"
top-15,top,top_13_run_15.rst,global route,-270.9,-90155.4,-31.1,0,,,,,126766,"full route spread the clock to 147 ps (1% to 99%); second balance 104 ps (977.5 to 1081.3 ps), latest 1190.4 ps; slew repair 2009 buffers and last hold repair 6021; FF hold -50.9 ps (run 14: -104.6); worst block_count to stream_in_ready and stream_out_ready to the FIFO gate; RVT 85.8%"
top-15,top,top_13_run_15.rst,detailed route,,,,,4233,,,,126766,"12 threads, peak 31.9 GB; stopped after 7 iterations and 2 h 25 min (73882, 20618, 16679, 6397, 5088, 4554, 4233 violations); 3555 of 4554 in the channel below P0 (350 to 400 um, 150 to 175 um); no layout"
top-16,top,top_13_run_15.rst,global route,-167.4,-31377.8,-178.2,,,,,,,"all five RTL changes, 3 threads, own build folder; placement -9.3 ps, clock tree -54.0 ps (TNS -12.3 ns); first balance 84 ps then 127 ps from 1% to 99% after four rounds; 13625 hold buffers; third session stopped in its setup repair at -394.6 ps"
top-17,top,top_14_run_17.rst,global route,-160.2,-30136.7,-123.6,0,,,,,,"run 16's clock tree; 237 mixed clock nets split into leaf buffers before routing; first balance 34.5 ps from 1% to 99% (926.1 to 1012.2 ps); FF hold -99.0 ps; 5575 slew and 12666 hold buffers after it"
top-17,top,top_14_run_17.rst,global route,-194.8,-32465.3,-54.8,0,,,247240,61,122650,"full route spread the clock to 115 ps (1% to 99%), second balance 37.4 ps (978.3 to 1015.7 ps, latest 1103.8 ps), its round 2 taken back; M2-M4 at half capacity below the P macros; 1962 slew and 2740 hold buffers; FF hold -59.7 ps (stream input data); worst east select to east partials; RVT 84.4%"
top-17,top,top_14_run_17.rst,detailed route,,,,,169,,,,122650,"12 threads, peak 31.3 GB; 60166, 11970, 8587, 1677, 937, 768, 694, 674, 638, 537, 320, 233, 188, 184 and 169 violations after fifteen iterations; leftovers at K's and V's pin corners; stopped by the end of the session, no layout"
top-17,top,top_14_run_17.rst,detailed route,,,,,53,,,,122650,"second try from the same global routes at 12 threads with the last iteration set to 20 (TOP_ROUTE_END_ITER), 3 h 47 min, peak 30.8 GB; 60166, 11970, 8587, 1677, 937, 768, 694, 674, 638, 537, 320, 233, 188, 184, 169, 162, 160, 431, 64, 55 and 53 violations; 50 of the 53 on M4 to M6 over and beside V between 150 and 190 um"
top-17,top,top_14_run_17.rst,eco,-183.5,-25477.8,-52.7,,53,,247240,61,122650,"5,867 cells swapped from RVT to LVT in two rounds on the extracted routes (before: -204.5 ps, TNS -82.3 ns); hold at FF -50.4 ps, TNS -5.3 ns (before -2.9 ns); RVT 79.6%"
top-18,top,top_15_run_18.rst,global route,-148.4,-6724.3,-140.6,0,,,,,,"partial select copies and stream input block count copy from a new synthesis (73,138 cells), 3 threads; placement -3.1 ps, clock tree -121.4 ps; 248 leaf buffers for 1,725 sinks; first balance 48.8 ps from 1% to 99%; setup repair 28 min"
top-18,top,top_15_run_18.rst,global route,-273.6,-17495.8,-133.6,0,,,247623,61,127021,"room boxes 2 um clear of the macros (two earlier tries of the stage with GRT-0113 stopped); full reroute 108.5 ps, second balance 56.4 ps (latest 1244.2 ps); worst a copy of the east write gate's enable; hold at FF -108.4 ps (stream input data); RVT 83.1%"
top-17,top,top_14_run_17.rst,sign-off,-183.5,-25280,-52.7,,54,405235,17088,,122650,"signoff run --record from branch r17-route (75c8abf), 8 jobs, 2 h 32 min: SIGNOFF FAIL; hold -50.4 ps at FF; 122 slew pins at SS; port registers 67.9 ps; 18 signal shorts and 2 V5 spacings over V; VSS drop 1.677%; grid passes"
top-18,top,top_15_run_18.rst,detailed route (stopped),,,,,600,,,,,"12 threads, last iteration set to 20; stopped in iteration 12 (539 at 90%) after 4 h 32 min, iterations growing to 28 min; peak 32.1 GB; violations at the room boxes beside P0, below K and V and on M6 over V (run 17 at iteration 11: 184)"
top-19,top,top_16_run_19.rst,clock tree,-82.8,-8835.7,-148.9,,,,,,,"write-back gates by tile column and west output stage by 64-bit group, new synthesis (73,292 cells), 3 threads; 116 gate copies; mean register arrival 903.7 ps on placement estimates (run 18: 961.9)"
top-19,top,top_16_run_19.rst,global route,-163.5,-5928.1,-145.0,0,,,,,,"first session: first balance 92.0 ps from 1% to 99% (run 18: 48.8), registers 775.5 to 1043.7 ps at 1% and 99% before it"
top-19,top,top_16_run_19.rst,global route,-98.9,-13098.0,-75.8,0,,,247577,61,126387,"final global routes without room boxes at K and V (no GRT-0113); second balance 47.3 ps from 1% to 99%; 15,577 and 2,619 hold buffers; no gate enable among the failing endpoints; hold at FF -77.7 ps (stream input data); RVT 84.5%"
top-19,top,top_16_run_19.rst,detailed route (stopped),,,,,2605,,,,,"12 threads, last iteration 20; stopped in iteration 8 after 3 h 19 min (65,431, 15,709, 4,054 and 3,089 violations after iterations 0, 1, 3 and 5); 1,467 below K and 1,424 in the room box below P0 after iteration 5"
top-20,top,top_17_run_20.rst,clock tree,-167.0,-27053.1,-142.6,,,,,,,"run 19's placement; builder without latency padding (-no_insertion_delay), no setup repair in the stage; mean register arrival 752.3 ps on placement estimates (run 19: 903.7)"
top-20,top,top_17_run_20.rst,global route,-155.6,-4696.7,-138.5,0,,,,,,"first session: registers 546.7 to 857.7 ps (1% to 99%) on the first routes, first balance to 762.7 to 841.1 ps (target 783.8)"
top-20,top,top_17_run_20.rst,global route,-159.1,-17730.6,-34.0,0,,,247295,61,125703,"final global routes with the P room boxes; median register arrival 876.2 ps (run 19: 1,012.5); 11,157 and 3,942 hold buffers; hold at FF -37.6 ps (TNS -1.9 ns); worst setup the results' quarter-to-root hop; RVT 84.9%"
top-20b,top,top_17_run_20.rst,global route,-180.4,-13430.9,-41.0,0,,,247273,61,125410,"run 20 after its second session, final global route without room boxes at 12 threads; median register arrival 819.3 ps; hold at FF -48.4 ps (TNS -1.3 ns); worst setup the D unit's read address into do1; RVT 84.9%"
top-21,top,top_18_run_21.rst,placement,-71.0,-1768.3,20.0,,,,246770,61,,"trial on branch r21-place, not merged: lane result registers moved midway between tile pin and farthest load, 1,196 route buffers taken out; worst the do1 address"
top-21,top,top_18_run_21.rst,global route (stopped),,,,,,,,,,"first balance target 881.6 ps (run 20: 783.8), registers 864.4 to 931.2 ps from 1% to 99%: the moved registers spread the quarters' gated subtrees; stopped in the first session's setup repair"
top-20b,top,top_17_run_20.rst,detailed route (stopped),,,,,21975,,,,,"12 threads, last iteration 20; stopped after iteration 1 (71,759 and 21,975 violations; run 19: 65,431 and 15,709; run 17: 60,166 and 11,970); peak 31.6 GB"
top-22,top,top_19_run_22.rst,global route,-342.9,-145672.1,-244.3,0,,,247273,61,125410,"trial on run 20b's final database: whole design routed globally again with M2 at 50%, M3 at 70% and M4 at 75% of their tracks (3 threads); wire length 3,934,108 um (run 20b 3,720,185); the reroute moved the clock nets off the balance (registers 830.7 to 996.4 ps from 1% to 99%), so its timing is no candidate"
top-22,top,top_19_run_22.rst,detailed route,,,,,0,,,,,"12 threads, last iteration 20; 32,443, 3,901, 2,367, 62, 8, 8 and 0 violations after iterations 0 to 6, 1 h 13 min, peak 30.3 GB (run 17: 53 after 20 iterations, 3 h 47 min)"
top-23,top,top_19_run_22.rst,global route,-340.5,-202700.0,-170.2,0,,,,,,"run 20's synthesis, placement and tree with the global route holding M2 to M4 to 50%, 70% and 75% of their tracks, 3 threads; first routes' registers 594.0 to 942.1 ps (1% to 99%; run 20: 546.7 to 857.7), first balance target 863.8 ps (783.8); trunk taps up to 65 ps later; figures before the final session's setup repair"
top-23,top,top_19_run_22.rst,global route,-119.7,-23418.6,-25.2,0,,,247689,61,130763,"final global routes: registers 919.8 to 999.2 ps, median 933.1 ps (run 20b: 819.3); 14,764 and 5,481 hold buffers; hold at FF -55.3 ps (TNS -4.3 ns), stream input data -18.9 ps at FF; worst setup the D unit's read address into do1; RVT 85.0%"
top-23,top,top_19_run_22.rst,detailed route (killed),,,,,61,,,,,"12 threads, last iteration 20; ended by the out-of-memory handler in iteration 16 with a CI run and run 24 beside it, no database saved; 47,292, 10,861, 2,499, 1,323 and 61 violations after iterations 0, 1, 3, 7 and 15, most of the later ones in the cluster below P0 (58% cell area); run 17: 60,166, 11,970, 1,677, 674 and 53 after iteration 20"
top-24,top,top_19_run_22.rst,global route,-187.9,-21479.8,-156.6,,,,,,,"trial on branch r24-density: placement at a target density of 0.30 (band below P0 26% after placement, run 20: 42%); first balance target 834.9 ps (run 23: 863.8); figures after the first session's setup repair, before hold repair"
top-24,top,top_19_run_22.rst,global route,-163.9,-14756.5,-25.9,0,,,,,,"final global routes: registers 868.7 to 938.0 ps, median 891.2 ps (run 23: 933.1); hold at FF -37.3 ps (TNS -1.0 ns)"
top-24,top,top_19_run_22.rst,detailed route,,,,,1,,,,,"12 threads, last iteration 20, 1 h 06 min, peak 30.0 GB; 31,802, 3,567, 1,654, 29 and 9 violations after iterations 0 to 4, one from iteration 7 on (M2 spacing to V's east edge)"
tile-8,tile,tile_03_first_route.rst,final,5.4,0.0,1.6,0,0,12098.1,7812,65,54854,"run tile-7's flow rebuilt from a clean checkout (commit a04514e) in a new build folder with make tile-views-routed tile-gds: each stage repeats run tile-7's figures (3,101 hold buffers after the tree, detailed route 14,831, 1,856, 1,281, 38, 4 and 0 violations, final setup 5.4 ps at SS and hold 1.6 ps at FF)"
top-25,top,top_20_run_25.rst,placement,-6.9,-11.6,20.1,,,,244758,60,91343,"repaired port RTL (ready from the transfer, eleven FIFO entries, AXI copies at job done), make top-gds on commit a2f0573 from a new build folder; placement density 0.30; ideal clocks"
top-25,top,top_20_run_25.rst,clock tree,-437.8,-35712.4,-113.2,,,,245549,61,98977,"register mean 749.4 ps; worst the compute reset's centre leaf into a copy of the results root's clock gate enable (run top-24: -342.8 ps)"
top-25,top,top_20_run_25.rst,global route,-206.1,-35343.3,-81.9,0,,,248156,61,132352,"final global routes: balance target 950.0 ps, registers 936.4, 954.4 and 983.4 ps (1%, 50%, 99%; run top-24: 868.7, 891.2, 938.0); hold at FF -77.5 ps (TNS -1.0 ns); wire length 3,805,060 um; RVT 85.0%"
top-25,top,top_20_run_25.rst,detailed route,,,,,0,,,,,"12 threads, last iteration 20, 2 h 04 min, peak 30.5 GB; 33,431, 4,234, 2,218, 151 and 32 violations after iterations 0 to 4, none after iteration 16"
top-25,top,top_20_run_25.rst,final,-159.4,-5716.4,-91.5,,0,405236,,61,132352,"ECO on the extracted wires: registers 863.3 to 1,039.6 ps from 1% to 99% before the clock trim (global routes 936.4 to 983.4), 873.6 to 1,031.0 after it; 7,205 cells to LVT; hold at FF -78.4 ps (TNS -23.1 ns); tap means 866.7 to 1,005.8 ps (make top-clock-compare); RVT 79.0%; not signed off (the sign-off run was ended by the out-of-memory handler with other jobs beside it)"
top-25b,top,top_20_run_25.rst,final,-129.2,-4040.4,-69.1,,0,405236,,61,132370,"run top-25's detailed route through the new trunk balance (18 BUFx4 in front of six taps, incremental detailed route 1 h 22 min, 0 violations) and make top-gds on commit 1f75137; registers 939.8 to 1,036.1 ps from 1% to 99% after the trim, port registers of clk 44.4 ps from their mean; hold at FF -64.4 ps (TNS -15.3 ns), at SS TNS -10.3 ns; RVT 81.4%"
top-25b,top,top_20_run_25.rst,sign-off,-128.8,-4007,-69.1,,0,405236,18006,,,"signoff run --record on the checkout of commit 1f75137 (only documents edited beside it), 8 jobs, 2 h 33 min: SIGNOFF FAIL; open slack (hold -64.4 ps at FF, 991 endpoints), clocks (port registers 77.1 ps), electrical (20 clock pins over the slew limit at SS) and mutants; routing, lvs, drc, ir (VDD 1.26%, VSS 1.01%) and goals pass"
top-26,top,top_21_run_26.rst,global route,-189.8,-30874.3,-35.3,0,,,248443,61,135806,"job control keeps its records until the next job's first block-done event (commit 7b5d9d4), make top-gds from synthesis; final global routes: registers 859.0, 877.9 and 954.0 ps (1%, 50%, 99%); hold at SS -33.8 ps; RVT 85.9%"
top-26,top,top_21_run_26.rst,detailed route,,,,,5,,,,,"12 threads, last iteration 20, 2 h 27 min, peak 34.3 GB; 35,047, 4,679, 2,762, 431 and 180 violations after iterations 0 to 4, 5 after iteration 20 (4 M6 shorts near 432 um by 190 um, 1 M2 spacing)"
tile-9,tile,tile_03_first_route.rst,final,5.4,0.0,1.6,0,0,12098.1,7812,65,54854,"run tile-8's flow made again on a new machine from a clean checkout (commit 124de17) with make tile-views-routed tile-gds, 57 min; detailed route 14,831, 1,856, 1,281, 38, 4 and 0 violations, final setup 5.4 ps at SS and hold 1.6 ps at FF, as run tile-8; the tile views of run top-27"
top-27,top,top_21_run_26.rst,global route,-189.8,-30874.3,-35.3,0,,,248443,61,135806,"run top-26 made again from a clean checkout (commit 124de17) in a new build folder, make top-gds: 77,304 cells synthesised and every stage's figures as run top-26 up to the final global routes; 2 h 29 min from synthesis to the detailed route"
top-27,top,top_21_run_26.rst,detailed route,,,,,5,,,,,"14 threads, last iteration 20, 2 h 33 min, peak 33.1 GB; run top-26's counts at every iteration (35,047, 4,679, 2,762, 431 and 180 after iterations 0 to 4) and its 5 violations after iteration 20 at the same places"
tile-10,tile,top_21_run_26.rst,final,5.4,0.0,1.6,0,0,12098.1,7812,65,54854,"run tile-9 made again on a slower machine from a clean checkout (commit 92491cf) with make tile-views-routed tile-gds, 1 h 43 min against 57 min; detailed route 14,831, 1,856, 1,281, 38, 4 and 0 violations, final setup 5.4 ps at SS and hold 1.6 ps at FF, as run tile-9; the tile views of run top-28"
top-28,top,top_21_run_26.rst,global route,-189.8,-30874.3,-35.3,0,,,248443,61,135806,"run top-26 made a third time from a clean checkout (commit 92491cf) on a slower machine, make top-gds: every stage's figures as runs top-26 and top-27 up to the final global routes; hold at SS -33.8 ps; 3 h 31 min from synthesis to the detailed route (run top-27: 2 h 29 min); detailed route started, not finished"
