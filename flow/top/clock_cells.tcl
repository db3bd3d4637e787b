# DRIVE STRENGTH
proc next_drive_strength {name} {
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  }
  if {![regexp {^([A-Za-z]+x[0-9p]+f?)(_ASAP7_75t_[RLS]+)$} $name -> size suffix]} {
    return ""
  }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $size]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      set master [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]$suffix]
      return [expr {$master eq "NULL" ? "" : $master}]
    }
  }
  return ""
}

# BUFFER REMOVAL
# The buffer's loads go back to its input net.
proc remove_delay_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

# CLOCK SLEW
# Every clock net whose slowest sink is over the threshold gets the next larger driver,
# until none is or the rounds run out. The estimate command is run before each round.
proc worst_sink_slew {net} {
  set worst 0.0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc upsize_slow_clock_drivers {threshold rounds estimate} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    {*}$estimate
    set resized 0
    set stuck 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      if {[worst_sink_slew $net] <= $threshold} continue
      set master [next_drive_strength [[[$driver getInst] getMaster] getName]]
      if {$master eq ""} {
        incr stuck
        continue
      }
      [$driver getInst] swapMaster $master
      incr resized
    }
    puts "Clock slew round $round: $resized drivers made larger, $stuck already the largest"
    if {$resized == 0} break
  }
}
