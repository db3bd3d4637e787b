# CLOCK SINKS
# Every clock sink of the engine with the arrival that its registers see: register and
# SRAM clock pins as they are, tile clock pins plus the tile's own insertion delay, the
# mean of the fastest and slowest register in the tile's slow view. Sinks are grouped by
# the net that drives them, since a group is what one delay buffer moves.
source flow/top/tile_insertion.tcl
source flow/top/clock_cells.tcl
source flow/top/repair.tcl
proc tile_insertion_ps {liberty} {
  lassign [tile_insertion_range $liberty] fastest slowest
  return [expr {($fastest + $slowest) / 2.0}]
}

proc clock_sink_groups {clock_names tile_insertion} {
  set groups [dict create]
  foreach clock_name $clock_names {
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq "attnbwd_tile"} {
        set arrival [expr {$arrival + $tile_insertion}]
      }
      # The database's name, which escapes the brackets that OpenSTA's leaves bare.
      set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
      dict lappend groups $net $arrival
    }
  }
  return $groups
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc clock_spread {arrivals} {
  return [expr {[percentile $arrivals 0.99] - [percentile $arrivals 0.01]}]
}

proc report_clock_spread {label clock_names tile_insertion} {
  set arrivals [concat {*}[dict values [clock_sink_groups $clock_names $tile_insertion]]]
  puts [format "Clock arrivals %s: %d sinks, %.1f to %.1f ps, 1%% at %.1f, 50%% at %.1f, 99%% at %.1f ps" \
    $label [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [percentile $arrivals 0.01] [percentile $arrivals 0.5] [percentile $arrivals 0.99]]
}

# DELAY AT A GROUP
# A group that arrives early gets buffers in series in front of the cell that drives it,
# beside that cell, so that its parent net keeps the same load. A buffer that a later
# round finds too much is taken out again.
proc insert_delay_buffer {driver_inst master index} {
  set block [ord::get_db_block]
  set input ""
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      set input $iterm
    }
  }
  if {$input eq ""} {
    error "no clock input on [$driver_inst getName]"
  }
  set parent [$input getNet]
  set name "clock_balance_[regsub -all {[^A-Za-z0-9_]} [$driver_inst getName] _]_$index"
  # A later balance on the same database finds the names of the earlier one taken.
  set base $name
  set copy 0
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_clk] ne "NULL"} {
    set name ${base}_[incr copy]
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $input connect $net
  lassign [$driver_inst getLocation] x y
  $buffer setLocation $x $y
  # The buffer starts in its driver's row, with its driver's orientation; face_rows turns
  # it after the legalisation if it lands in a row of the other orientation.
  $buffer setOrient [$driver_inst getOrient]
  $buffer setPlacementStatus PLACED
  return $buffer
}


# Groups of sinks under a clock gate: its own, and those of the buffers below it.
proc gated_groups {gate means} {
  set keys {}
  if {[dict exists $means [$gate getName]]} {
    lappend keys [$gate getName]
  }
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[dict exists $means [$inst getName]]} {
        lappend keys [$inst getName]
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $keys
}

# Brings every group whose mean arrival is short of the target to within the tolerance.
# Each round legalises the new buffers, routes the nets that changed and measures again on
# the global routes, and counts the delay of one buffer from what the last round's gave.
proc balance_clock_groups {clock_names tile_insertion target tolerance rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set step 25.0
  set added [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set means [dict create]
    set measured {}
    set groups [clock_sink_groups $clock_names $tile_insertion]
    set spread_before [clock_spread [concat {*}[dict values $groups]]]
    set round_inserted {}
    set round_removed {}
    set round_resized {}
    dict for {net_name arrivals} $groups {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      set key [[[$net getFirstOutput] getInst] getName]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict set means $key $mean
      if {[dict exists $added $key]} {
        lassign [dict get $added $key] count before
        if {$count != 0} {
          lappend measured [expr {($mean - $before) / $count}]
        }
      }
    }
    if {[llength $measured] >= 10} {
      set step [expr {max(8.0, [percentile $measured 0.5])}]
    }

    global_route -start_incremental
    set inserted 0
    set removed 0
    set resized 0

    # DELAY IN FRONT OF CLOCK GATES
    # In the first round, the delay that every group under a clock gate needs is put in
    # front of the gate itself. The gate is then clocked later, and its enable gains that
    # time: in run top-10 the balance put up to six buffers below gates, and paths into
    # gate enables were the worst setup paths of the engine (-340.9 ps at SS).
    set hoisted [dict create]
    set gates_delayed 0
    if {$round == 1} {
      foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set keys [gated_groups $gate $means]
        if {![llength $keys]} continue
        set shared [tcl::mathfunc::min {*}[lmap key $keys {expr {$target - [dict get $means $key]}}]]
        set count [expr {min(8, int(floor($shared / $step)))}]
        if {$shared <= $tolerance || $count < 1} continue
        for {set index 0} {$index < $count} {incr index} {
          insert_delay_buffer $gate $master gate$index
        }
        incr inserted $count
        incr gates_delayed
        foreach key $keys {
          dict set hoisted $key [expr {$count * $step}]
        }
      }
      puts "Clock gates delayed in front: $gates_delayed"
    }

    dict for {key mean} $means {
      set buffers [expr {[dict exists $added $key] ? [lindex [dict get $added $key] 2] : {}}]
      set ahead [expr {[dict exists $hoisted $key] ? [dict get $hoisted $key] : 0.0}]
      set gap [expr {$target - $mean - $ahead}]
      set count 0
      if {$gap > $tolerance} {
        set count [expr {min(8, max(1, int(round($gap / $step))))}]
        set driver_inst [$block findInst $key]
        for {set index 0} {$index < $count} {incr index} {
          set buffer [insert_delay_buffer $driver_inst $master [llength $buffers]]
          lappend buffers $buffer
          lappend round_inserted $buffer
        }
        incr inserted $count
      } elseif {$gap < -$tolerance && [llength $buffers]} {
        set count [expr {-min([llength $buffers], max(1, int(round(-$gap / $step))))}]
        for {set index $count} {$index < 0} {incr index} {
          remove_delay_buffer [lindex $buffers end]
          set buffers [lrange $buffers 0 end-1]
          lappend round_removed $key
        }
        incr removed [expr {-$count}]
      } elseif {$gap < -$tolerance} {
        set driver_inst [$block findInst $key]
        set larger [next_drive_strength [[$driver_inst getMaster] getName]]
        if {$larger ne ""} {
          lappend round_resized [list $driver_inst [$driver_inst getMaster]]
          $driver_inst swapMaster $larger
          incr resized
        }
      }
      if {[llength $buffers] || [dict exists $added $key]} {
        dict set added $key [list $count [expr {$mean + $ahead}] $buffers]
      }
    }
    puts [format "Clock balance round %d: %d buffers added, %d taken out, %d late drivers made larger, %.1f ps a buffer" \
      $round $inserted $removed $resized $step]
    detailed_placement -incremental
    face_rows
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_clock_spread "after round $round" $clock_names $tile_insertion
    if {$inserted == 0 && $removed == 0 && $resized == 0} break

    # A LATER ROUND THAT SPREADS THE REGISTERS
    # In run top-16 rounds 2 to 4 took the registers from 84 to 127 ps (1% to 99%), so a
    # round after the first that widens the spread is taken back and the balance ends.
    set spread_after [clock_spread [concat {*}[dict values [clock_sink_groups $clock_names $tile_insertion]]]]
    if {$round > 1 && $spread_after > $spread_before + 2.0} {
      global_route -start_incremental
      foreach buffer $round_inserted {
        remove_delay_buffer $buffer
      }
      foreach key $round_removed {
        insert_delay_buffer [$block findInst $key] $master restored
      }
      foreach entry $round_resized {
        lassign $entry inst previous
        $inst swapMaster $previous
      }
      detailed_placement -incremental
      face_rows
      global_route -end_incremental
      estimate_parasitics -global_routing
      puts [format "Clock balance round %d taken back: 1%% to 99%% went from %.1f to %.1f ps" $round $spread_before $spread_after]
      report_clock_spread "after taking round $round back" $clock_names $tile_insertion
      break
    }
  }
}
