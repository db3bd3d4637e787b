source flow/common/liberty.tcl
source flow/common/checks.tcl
source flow/top/macro_liberty.tcl
source flow/tile/summary.tcl

set build_dir $::env(BUILD_DIR)

read_db $build_dir/3_place.odb
source flow/common/design.tcl
read_sdc_strict constraints/attnbwd_flow.sdc

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the macro tree with the tiles, which it balances
# to the tiles' own insertion delay, so the SRAMs would be clocked far from the registers
# around them. Their clock pins are taken off the tree here and joined after it to the
# leaf that clocks the register at their output.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm clk]
  lappend sram_clock_pins [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# CLOCK TREE
# The tiles enter as sinks with the insertion delay of their own tree from their views, so
# that their registers line up with the top's.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that drives the
# leaf buffer of the nearest flop on the same ungated clock, so that it is clocked with the
# registers that launch into and capture from it. Clock gates and the tiles' macro tree,
# which runs ahead by the tiles' insertion delay, are passed over.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach entry $sram_clock_pins {
  lassign $entry inst root_net
  set pin_box [[[$inst findITerm clk] getMTerm] getBBox]
  set sram_x [[$inst getBBox] xMin]
  set sram_y [expr {[[$inst getBBox] yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_distance -1
  set leaf_net ""
  foreach candidate [$block getInsts] {
    if {![string match {*DF*} [[$candidate getMaster] getName]]} continue
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best_distance >= 0 && $distance >= $best_distance} continue
    set clock_net ""
    foreach pin [$candidate getITerms] {
      if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
        set clock_net [$pin getNet]
      }
    }
    if {$clock_net eq "" || $clock_net eq "NULL"} continue
    if {[[tree_root $clock_net] getName] ne [$root_net getName]} continue
    set best_distance $distance
    set leaf_net $clock_net
  }
  if {$leaf_net eq ""} {
    error "no flop on [$root_net getName] found for [$inst getName]"
  }
  set parent_net [[[[$leaf_net getFirstOutput] getInst] findITerm A] getNet]
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_clock_buffer]
  set sram_net [odb::dbNet_create $block ${name}_clock]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  $buffer setLocation [expr {$sram_x - int(3 * $dbu)}] $sram_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked from %s beside %s, %.1f um away" [$inst getName] [$parent_net getName] \
    [$leaf_net getName] [expr {double($best_distance) / $dbu}]]
}

write_db $build_dir/4_1_tree.odb
if {[info exists ::env(STOP_AFTER_TREE)]} {
  exit
}

# AXI_CLK AGAINST CLK
# The register tree of clk is balanced to the tiles' insertion delay and comes out far later
# than the small axi_clk tree. Buffers are put in series at the axi_clk root until its mean
# arrival at the registers reaches that of clk, since paths between the two clocks are timed.
proc mean_register_latency {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {![string match {*DF*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/attnbwd_flow.sdc
set axi_port_net [[$block findBTerm axi_clk] getNet]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_box [[$block findBTerm axi_clk] getBBox]
set chain_x [expr {[$port_box xMin]}]
set chain_y [expr {[$port_box yMax] + int(10 * $dbu)}]
for {set stage 0} {$stage < 40} {incr stage} {
  set clk_mean [mean_register_latency clk]
  set axi_mean [mean_register_latency axi_clk]
  puts [format "Mean register arrival: clk %.1f ps, axi_clk %.1f ps" [expr {$clk_mean * 1e12}] [expr {$axi_mean * 1e12}]]
  if {$axi_mean >= $clk_mean - 10e-12} break
  set buffer [odb::dbInst_create $block $delay_master axi_clk_delay_$stage]
  set delayed_net [odb::dbNet_create $block axi_clk_delayed_$stage]
  $delayed_net setSigType CLOCK
  foreach load [$axi_port_net getITerms] {
    $load disconnect
    $load connect $delayed_net
  }
  [$buffer findITerm A] connect $axi_port_net
  [$buffer findITerm Y] connect $delayed_net
  $buffer setLocation [expr {$chain_x + $stage * int(1 * $dbu)}] $chain_y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}

# LEGALISATION
estimate_parasitics -placement
detailed_placement
report_clock_latency

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc constraints/attnbwd_flow.sdc
estimate_parasitics -placement
report_corner_slack "after the tree"

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 30

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_supplies
check_macros
check_constrained

# REPORTS
estimate_parasitics -placement
report_cts
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_corner_slack "after repair"
report_vt_mix
report_design_area
report_checks -path_delay max -scenes ss -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -fields {slew cap fanout}

write_db $build_dir/4_cts.odb
