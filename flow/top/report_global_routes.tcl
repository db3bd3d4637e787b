source flow/common/liberty.tcl
source flow/common/checks.tcl
source flow/top/macro_liberty.tcl
source flow/tile/summary.tcl
source flow/top/clock_balance.tcl
source flow/top/path_classes.tcl

set build_dir $::env(BUILD_DIR)

read_db $build_dir/5_1_grt.odb
source flow/common/design.tcl
set ::clock_tree_built 1
suppress_message STA 1062
read_sdc_strict constraints/attnbwd_flow.sdc

# TIMING ON THE GLOBAL ROUTES THAT THE DETAILED ROUTER TAKES
# The router loads the routes stored in the database, with the layers that they were made
# with, and the resizer estimates their parasitics.
source flow/top/grt_layers.tcl
global_route -start_incremental
estimate_parasitics -global_routing

# PORT REFERENCE ON THE ROUTES
# Read again after the estimate (global_route.tcl).
read_sdc_strict constraints/attnbwd_flow.sdc
estimate_parasitics -global_routing
set tile_insertion [tile_insertion_ps $::env(TILE_LIB_SLOW)]
report_corner_slack "on the global routes for detailed routing"
report_clock_spread "on the global routes for detailed routing" {clk axi_clk} $tile_insertion
report_clock_skew -setup
report_clock_skew -hold
report_vt_mix
report_design_area
report_path_classes max ss 30
report_path_classes min ff 30
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout}

# ANTENNAS
# The kit's technology LEF has no antenna rules and its library no diode, so the check
# is the whole of this step.
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt
