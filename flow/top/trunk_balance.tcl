source flow/common/liberty.tcl
source flow/common/checks.tcl
source flow/top/macro_liberty.tcl
source flow/tile/summary.tcl
source flow/top/clock_balance.tcl

set build_dir $::env(BUILD_DIR)

read_db $build_dir/5_2_route.odb
source flow/common/design.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# axi_clk is generated from clk outside the engine and enters by a port of its own, so
# with the trees built OpenSTA finds no path from clk to it. Its latency is its own tree's.
suppress_message STA 1062
read_sdc_strict constraints/attnbwd_flow.sdc

# TIMING ON THE ROUTED WIRES
# As in the ECO (eco.tcl): an estimate under the extracted figures, and the port reference
# read again once they are in. Nets that the stage adds keep the estimate.
proc read_routed_parasitics {build_dir} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/reports/5_2_route.spef
  }
  read_sdc_strict constraints/attnbwd_flow.sdc
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/reports/5_2_route.spef
  }
}

read_routed_parasitics $build_dir
set tile_insertion [tile_insertion_ps $::env(TILE_LIB_SLOW)]
report_corner_slack "routed, before the trunk balance"
report_clock_spread "routed, before the trunk balance" {clk axi_clk} $tile_insertion

# TAP MEANS
# The balance on the global routes levels the groups below each tap, and the detailed
# route moves whole taps: in run top-25 the taps' register means on the extracted wires
# lay from 866.7 to 1005.8 ps, where the global routes had them within 945 to 959 ps, and
# most of that lay in the trunk's own wires (make top-clock-compare). Each tap's mean is
# therefore measured on the extracted wires and delay is put in front of the early taps.
set tap_cache [dict create]
proc tap_of_net {net} {
  global tap_cache
  set name [$net getName]
  if {[dict exists $tap_cache $name]} {
    return [dict get $tap_cache $name]
  }
  set tap ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match clock_trunk_tap* [$inst getName]]} {
      set tap [$inst getName]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
          set tap [tap_of_net [$iterm getNet]]
        }
      }
    }
  }
  dict set tap_cache $name $tap
  return $tap
}

proc tap_means {tile_insertion} {
  global block
  set sums [dict create]
  dict for {net_name arrivals} [clock_sink_groups clk $tile_insertion] {
    set tap [tap_of_net [$block findNet $net_name]]
    if {$tap eq ""} continue
    dict lappend sums $tap {*}$arrivals
  }
  set means [dict create]
  dict for {tap arrivals} $sums {
    dict set means $tap [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] 1
}

set routed_means [tap_means $tile_insertion]
set target [tcl::mathfunc::max {*}[dict values $routed_means]]
dict for {tap mean} $routed_means {
  puts [format "Tap %s on the extracted wires: mean %.1f ps, %.1f ps short of the latest" $tap $mean [expr {$target - $mean}]]
}

# DELAY IN FRONT OF THE TAPS
# The new buffers' wires are a few microns long, so their delay is measured on placement
# estimates, as the change that they make to each tap's mean there. The counts are found
# in rounds from the last round's delay a buffer (34 ps in run top-25b). A tap within half
# a buffer's delay of the target is left as it is, since one buffer more or less would
# take it further away: with a fixed 6 ps the counts of run top-25b flipped between two
# values in the last rounds.
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set step 34.0
source flow/top/grt_layers.tcl
global_route -start_incremental
estimate_parasitics -placement
set estimated_before [tap_means $tile_insertion]
set chains [dict create]
dict for {tap mean} $routed_means {
  dict set chains $tap {}
}
set parent_nets {}
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  set tolerance [expr {$step / 2.0}]
  dict for {tap mean} $routed_means {
    set chain [dict get $chains $tap]
    set gap [expr {$target - $mean}]
    if {[llength $chain]} {
      set gap [expr {$gap - ([dict get $estimated_now $tap] - [dict get $estimated_before $tap])}]
    }
    set tap_inst [$block findInst $tap]
    if {$gap > $tolerance} {
      set count [expr {max(1, int(round($gap / $step)))}]
      for {set index 0} {$index < $count} {incr index} {
        if {![llength $chain]} {
          lappend parent_nets [[$tap_inst findITerm A] getNet]
        }
        lappend chain [insert_delay_buffer $tap_inst $master trunk[llength $chain]]
        incr changed
      }
    } elseif {$gap < -$tolerance && [llength $chain]} {
      set count [expr {min([llength $chain], max(1, int(round(-$gap / $step))))}]
      for {set index 0} {$index < $count} {incr index} {
        remove_delay_buffer [lindex $chain end]
        set chain [lrange $chain 0 end-1]
        incr changed
      }
    }
    dict set chains $tap $chain
  }
  if {$changed == 0} break
  estimate_parasitics -placement
  set estimated_now [tap_means $tile_insertion]
  set measured {}
  dict for {tap chain} $chains {
    if {[llength $chain]} {
      lappend measured [expr {([dict get $estimated_now $tap] - [dict get $estimated_before $tap]) / [llength $chain]}]
    }
  }
  if {[llength $measured]} {
    set step [expr {max(5.0, [percentile $measured 0.5])}]
  }
  puts [format "Trunk balance round %d: %d buffers added or taken out, %d in front of %d taps, %.1f ps a buffer" \
    $round $changed [tcl::mathop::+ {*}[lmap chain [dict values $chains] {llength $chain}]] [llength $measured] $step]
}
dict for {tap chain} $chains {
  set added [expr {[dict get $estimated_now $tap] - [dict get $estimated_before $tap]}]
  puts [format "Tap %s: %d buffers, %.1f ps added on estimates, expected mean %.1f ps" $tap [llength $chain] $added \
    [expr {[dict get $routed_means $tap] + $added}]]
}

# LONG CLOCK LEAVES
# The tree builder left some gated leaves spread along the spine behind one buffer (run
# top-25b: eleven broadcast registers over 233 um, with 400 ps of slew at their clock pins
# against the cells' 320 ps), and others with their buffer far from a tight group of
# registers (82 leaves more than 20 um away, 716 registers, up to 251 ps of slew at TT
# against sign-off's 60 ps). The registers of a leaf wider than leaf_span or with its
# driver further than leaf_reach from their centre are taken in groups of at most
# leaf_group along the spine, each behind a buffer of its own at its centre, and the trim
# below evens out the delay that this adds.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_span [expr {int(120.0 * $dbu)}]
set leaf_reach [expr {int(20.0 * $dbu)}]
set leaf_group [expr {int(40.0 * $dbu)}]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaf_nets 0
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  if {[llength $sinks] < 2} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set xs [concat $driver_x [lmap sink $sinks {lindex $sink 0}]]
  set ys [concat $driver_y [lmap sink $sinks {lindex $sink 1}]]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set centre_x [expr {[tcl::mathop::+ {*}[lrange $xs 1 end]] / [llength $sinks]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lrange $ys 1 end]] / [llength $sinks]}]
  set reach [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
  if {$span <= $leaf_span && $reach <= $leaf_reach} continue

  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $sinks] {
    if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $leaf_group} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  incr leaf_nets
  foreach group $groups {
    set name clock_leaf_split_$leaf_buffers
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set group_net [odb::dbNet_create $block ${name}_clk]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
  }
  puts [format "Clock leaf %s: %.1f um wide, driver %.1f um away, %d registers in %d groups" [$net getName] \
    [expr {double($span) / $dbu}] [expr {double($reach) / $dbu}] [llength $sinks] [llength $groups]]
}
puts "Long clock leaves split: $leaf_nets nets, $leaf_buffers buffers"

# CLOCK TRIM AND HOLD ON THE EXTRACTED WIRES
# The detailed route moved clock arrivals against the global routes, which left hold
# misses that the ECO's Vt swaps cannot mend (run top-25b: -69.1 ps at SS and -64.4 ps at
# FF after the ECO). The skew is trimmed here as in the ECO, and hold is then repaired
# with buffers, so that their nets are routed in the same incremental route as the taps.
# The rounds above left every net on placement estimates, and the resizer stops
# (EST-0104) on nets changed since the last estimate, so the extracted figures are read
# again before each step.
source flow/top/clock_eco.tcl
read_routed_parasitics $build_dir
report_corner_slack "after the trunk buffers"
trim_clock_skew {clk axi_clk} $tile_insertion 8 25.0 30.0 45.0 6.0
read_routed_parasitics $build_dir
report_corner_slack "after the clock trim"
set start [clock seconds]
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 10 -skip_buffer_removal
puts "Hold repair on the extracted wires: [expr {[clock seconds] - $start}] s"
report_corner_slack "after hold repair, new nets without wire"

# LEGALISATION
# Every cell that was there before the stage is held, so that no routed cell moves.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $routed_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "Cells added by the stage: [llength $new_cells]"
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
face_rows
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTES
# The nets that fed the taps and the nets split by hold buffers lost pins, so their wires
# are taken out and routed again with the new nets.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend parent_nets $net
    }
  }
}
foreach net [lsort -unique $parent_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [llength [lsort -unique $parent_nets]]"
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -droute_end_iter $::env(ROUTE_END_ITER) \
  -output_drc $build_dir/reports/5_2_trunk_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1
set report [open $build_dir/reports/5_2_trunk_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "Router violations after the trunk balance: $violations"
global_connect
check_supplies
write_db $build_dir/5_2_trunk.odb
