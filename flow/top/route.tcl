source flow/common/liberty.tcl
source flow/common/checks.tcl
source flow/top/macro_liberty.tcl
source flow/tile/summary.tcl

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

read_db $build_dir/5_1_grt.odb
source flow/common/design.tcl
set ::clock_tree_built 1

# axi_clk is generated from clk outside the engine and enters by a port of its own, so
# with the trees built OpenSTA finds no path from clk to it. Its latency is its own tree's.
suppress_message STA 1062
read_sdc_strict constraints/attnbwd_flow.sdc

# DETAILED ROUTE
# The global router saw M8 with no capacity (global route stage); the detailed router
# keeps to the top's own layers.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -droute_end_iter $::env(ROUTE_END_ITER) \
  -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -output_maze $build_dir/reports/5_2_maze.log \
  -drc_report_iter_step 1 \
  -verbose 1

# The router's leftovers stay in the database and in its report, and the fill stage and
# the route check (make check-route) read that report. They are sign-off's DRC and LVS
# misses until an ECO clears them.
set report [open $build_dir/reports/5_2_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "Router violations: $violations"
write_db $build_dir/5_2_route.odb
