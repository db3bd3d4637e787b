source flow/common/liberty.tcl
source flow/common/checks.tcl
source flow/top/macro_liberty.tcl
source flow/tile/summary.tcl

set build_dir $::env(BUILD_DIR)
set source $::env(ARRIVAL_SOURCE)

# PARASITICS
# The global routes are estimated as the balance on them saw them, the detailed routes are
# read from the extraction that the ECO takes.
if {$source eq "global_route"} {
  read_db $build_dir/5_1_grt.odb
} else {
  read_db $build_dir/5_2_route.odb
}
source flow/common/design.tcl
set ::clock_tree_built 1
suppress_message STA 1062
read_sdc_strict constraints/attnbwd_flow.sdc

if {$source eq "global_route"} {
  source flow/top/grt_layers.tcl
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_sdc_strict constraints/attnbwd_flow.sdc
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
  read_spef -corner ss $build_dir/reports/5_2_route.spef
}

# ARRIVALS
# Every pin of every clock net at SS, one line each.
set stream [open $::env(ARRIVAL_FILE) w]
puts $stream "net,pin,direction,master,arrival_ps"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    set arrival [get_property $pin arrival_max_rise]
    puts $stream "[$net getName],[get_full_name $pin],$direction,[[$inst getMaster] getName],$arrival"
  }
}
close $stream
