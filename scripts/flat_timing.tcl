set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc $::env(FLAT_SDC)
set top_module $::env(TOP_MODULE)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_module $::env(TILE_MODULE)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set report_path $::env(FLAT_REPORT)
set lines {}
set failures 0

foreach path [list $sdc $top_netlist $top_spef $tile_netlist $tile_spef] {
  if {![file exists $path]} {
    puts "FAIL: $path does not exist"
    exit 1
  }
}
if {$corner ni {ss ff tt}} {
  puts "FAIL: unknown corner $corner"
  exit 1
}

# LIBRARIES
# The SRAMs have a typical view only, which serves every corner under a 10% derate.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {ss SS ff FF tt TT} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach sram [glob $lib_dir/fakeram*.lib] {
  read_liberty $sram
}

# NETLISTS
# Each tile instance is linked to the tile's own netlist, not to its timing view.
set hierarchy [expr {$top_module ne $tile_module}]
if {$hierarchy} {
  read_verilog $tile_netlist
}
read_verilog $top_netlist
link_design $top_module
set tiles {}
if {$hierarchy} {
  set tiles [get_cells -hierarchical -quiet -filter "ref_name == $tile_module" *]
  set expected [expr {[info exists ::env(TILE_COUNT)] ? $::env(TILE_COUNT) : 16}]
  if {[llength $tiles] != $expected} {
    puts "FAIL: [llength $tiles] instances of $tile_module in $top_module, $expected expected"
    exit 1
  }
}

# PARASITICS AND CONSTRAINTS
# The port delays take the mean clock arrival, which needs the wires, and a load set by
# the constraints is timed wrongly until the SPEF is read again. So the SPEF is read twice.
proc read_parasitics {} {
  global top_spef tile_spef tiles
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}
read_parasitics
if {[llength [all_clocks]] == 0} {
  puts "FAIL: $sdc defines no clock"
  exit 1
}

# Worst slack of the paths found by the arguments, with the path as a second element.
proc worst {args} {
  set slack ""
  set path ""
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    set value [get_property $end slack]
    if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
      set slack $value
      set path $end
    }
  }
  return [list $slack $path]
}

# WHOLE DESIGN
foreach {check side} {setup max hold min} {
  lassign [worst -path_delay $side] slack path
  if {$slack eq ""} {
    lappend lines "FAIL: no $check path in $mode $corner"
    incr failures
    continue
  }
  lappend lines [format "Flat %s %s %s: worst slack %.1f ps, %s to %s" $check $mode $corner $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failures
  }
}

# TILE BOUNDARY
# In a hierarchy of one, the tile's boundary is the top's own ports.
if {$hierarchy} {
  set into {}
  set out_of {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      if {[sta::is_clock $pin]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend into $pin
      } else {
        lappend out_of $pin
      }
    }
  }
  set crossings [list "into the tiles" [list -through $into] "out of the tiles" [list -through $out_of]]
} else {
  set crossings [list "from the inputs" [list -from [all_inputs -no_clocks]] "to the outputs" [list -to [all_outputs]]]
}
set boundary_report {}
foreach {label selection} $crossings {
  foreach {check side} {setup max hold min} {
    lassign [worst -path_delay $side {*}$selection] slack path
    if {$slack eq ""} {
      lappend lines "Boundary $check $label: no path"
      continue
    }
    lappend lines [format "Boundary %s %s: worst slack %.1f ps, %s to %s" $check $label $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend boundary_report [list $side $selection]
  }
}

# REPORT
lappend lines [expr {$failures ? "Flat timing $mode $corner: FAIL" : "Flat timing $mode $corner: PASS"}]
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
foreach entry $boundary_report {
  lassign $entry side selection
  report_checks -path_delay $side {*}$selection -group_path_count 5 -digits 1 -format end >> $report_path
}
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
