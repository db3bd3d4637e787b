source flow/common/liberty.tcl
source flow/common/checks.tcl
source flow/top/macro_liberty.tcl
source flow/tile/summary.tcl

set build_dir $::env(BUILD_DIR)

read_db $build_dir/5_3_eco.odb
source flow/common/design.tcl
set ::clock_tree_built 1

# axi_clk is generated from clk outside the engine and enters by a port of its own, so
# with the trees built OpenSTA finds no path from clk to it. Its latency is its own tree's.
suppress_message STA 1062
read_sdc_strict constraints/attnbwd_flow.sdc

set report [open $build_dir/reports/5_2_trunk_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "Router violations left: $violations"
check_antennas -report_file $build_dir/reports/5_3_antennas.rpt

# FILL
# Every row is filled for the layout rules, with the decap cells before the plain fillers.
set fillers {}
foreach vt $vt_flavours {
  set tag [string map {VT {}} $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# CHECKS
check_supplies
check_constrained

# REPORTS
estimate_parasitics -global_routing
report_corner_slack "after routing"
report_clock_latency
report_vt_mix
report_design_area

write_db $build_dir/5_route.odb
