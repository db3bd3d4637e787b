name,figure,value
attnbwd,bench_block_cycles,2141
attnbwd,cell_area_um2,18005.7
attnbwd,core_area_um2,405236
attnbwd,die_area_um2,405236
attnbwd,excepted_endpoints,8
attnbwd,exceptions,10
attnbwd,hold_slack_ns,-0.069054
attnbwd,max_delays_ns,0.943
attnbwd,period_ns,0.943
attnbwd,power_mw,472.506
attnbwd,setup_slack_ns,-0.128824
attnbwd,synth_cells,76512
attnbwd,timed_endpoints,102846
attnbwd,wire_length_um,3.41667e+06
attnbwd_tile,cell_area_um2,7765.25
attnbwd_tile,core_area_um2,12098.1
attnbwd_tile,die_area_um2,12582.7
attnbwd_tile,excepted_endpoints,0
attnbwd_tile,exceptions,2
attnbwd_tile,hold_slack_ns,0.001629
attnbwd_tile,period_ns,0.943
attnbwd_tile,power_mw,21.1485
attnbwd_tile,setup_slack_ns,0.004549
attnbwd_tile,synth_cells,50652
attnbwd_tile,timed_endpoints,37474
attnbwd_tile,wire_length_um,234424
