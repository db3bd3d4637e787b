source flow/common/liberty.tcl
source flow/common/checks.tcl
source flow/top/macro_liberty.tcl
source flow/tile/summary.tcl
source flow/top/repair.tcl

set build_dir $::env(BUILD_DIR)

read_db $build_dir/5_1_1_grt_setup.odb
source flow/common/design.tcl
set ::clock_tree_built 1
suppress_message STA 1062
read_sdc_strict constraints/attnbwd_flow.sdc

# HOLD REPAIR ON THE GLOBAL ROUTES
# Hold follows the clock's skew, which the balance set on the global routes. Repaired on
# placement estimates in the same session as the balance, it saw the tree's estimated
# arrivals instead and took 12,574 buffers, while the balanced registers spread again
# (run top-10); the global routes' parasitics read back there were estimated again by the
# resizer. In a session of its own with no estimate made, the resizer keeps the parasitics
# read here for every existing net, and the short nets of the new buffers go without wire
# (EST-0027).
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/reports/5_1_grt_$corner.spef
}

# PORT REFERENCE ON THE ROUTES
# The SDC is read again once the parasitics are in (global_route.tcl), and the parasitics
# after it, since the SDC's loads would otherwise be timed without them.
read_sdc_strict constraints/attnbwd_flow.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/reports/5_1_grt_$corner.spef
}
report_corner_slack "on global routes, before hold repair"
repair_slew_on_routes
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 30 -skip_buffer_removal
report_corner_slack "after hold repair, new nets without wire"
legalise_keeping_clock_cells
check_placement -verbose

write_db $build_dir/5_1_2_grt_hold.odb
