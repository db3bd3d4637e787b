source flow/common/liberty.tcl
source flow/common/checks.tcl
source flow/top/macro_liberty.tcl
source flow/tile/summary.tcl
source flow/top/clock_balance.tcl
source flow/top/repair.tcl

set build_dir $::env(BUILD_DIR)

read_db $build_dir/5_1_3_grt_final.odb
source flow/common/design.tcl
set ::clock_tree_built 1
suppress_message STA 1062
read_sdc_strict constraints/attnbwd_flow.sdc

# HOLD REPAIR AFTER THE SECOND BALANCE
# The second balance delays early register groups, and with them the capture of paths into
# them: in run top-13 hold went from -31.3 ps at FF after the hold repair (estimated) to
# -109.0 ps after the final route and balance (TNS -18.2 ns). The repair runs on the final
# routes' parasitics, read from SPEF in a session of its own as in hold_repair.tcl, with
# the router's incremental session open around it so that only the nets that it and the
# legalisation change are routed again. The resizer itself works on the parasitics read
# here: inside an incremental session on the routes' own estimate it had not finished one
# iteration in 14 minutes (run top-11).
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/reports/5_1_3_grt_$corner.spef
}

# PORT REFERENCE ON THE ROUTES
# The SDC is read again once the parasitics are in (global_route.tcl), and the parasitics
# after it, since the SDC's loads would otherwise be timed without them.
read_sdc_strict constraints/attnbwd_flow.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/reports/5_1_3_grt_$corner.spef
}
report_corner_slack "on the final global routes, before the last hold repair"
# The nets that the repair and the legalisation change are routed on the layers of the
# earlier routes.
source flow/top/grt_layers.tcl
global_route -start_incremental
repair_slew_on_routes
set start [clock seconds]
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 10 -skip_buffer_removal
puts "Last hold repair: [expr {[clock seconds] - $start}] s"
report_corner_slack "after the last hold repair, new nets without wire"
legalise_keeping_clock_cells
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_hold.rpt

# The resizer's estimate on the routes after this session is not the routes' own: in the
# trial on run top-13 it put the registers at 440 to 670 ps at SS, where the same database
# loaded again gives 940 to 1,063 ps, as before the repair. The database is therefore
# measured in a session of its own (report_global_routes.tcl).
check_row_orientation
write_db $build_dir/5_1_grt.odb
