# LEGALISATION WITH THE CLOCK TREE HELD
proc legalise_keeping_clock_cells {} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "Clock cells held through legalisation: [llength $held]"
  detailed_placement
  face_rows
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# SETUP REPAIR ON THE GLOBAL ROUTES
# The resizer works on the global routes' parasitics, and the router routes each net that
# it changes within the same incremental session. Two passes on run top-11's final routes
# took 90 s and took setup from -448.0 to -342.5 ps at SS, the same figure before and
# after the reroute, where the repair on placement estimates had read -157.7 ps for a
# layout that the routes put at -371.5 ps.
# The estimate comes before the incremental session: made inside it, after an earlier
# estimate on the routes, it stops with EST-0104.
proc repair_setup_on_global_routes {passes} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set start [clock seconds]
  repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal -max_passes $passes
  puts "Setup repair on the global routes: [expr {[clock seconds] - $start}] s"
  legalise_keeping_clock_cells
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# SLEW AND CAPACITANCE ON THE ROUTES
# The resizer finds the violations on the routes' parasitics read from SPEF, but buffers
# each net on its own estimate. With the kit's mean signal RC that estimate stayed below
# the routes on long nets (scan enable nets running 80 um from a BUFx16f), and 499 pins
# stayed over the limit in a trial on run top-14's final global routes. The estimate takes
# M2's RC, the most resistive layer that signals route on, for the rest of the session,
# which makes no other estimate: in the same trial 316 pins stayed over, from 3,614.
proc repair_slew_on_routes {} {
  set start [clock seconds]
  set_wire_rc -signal -layer M2
  repair_design -slew_margin 30 -cap_margin 10
  puts "Slew and capacitance repair on the routes: [expr {[clock seconds] - $start}] s"
}

# ROW ORIENTATION
# Every placed standard cell faces as its row does (flipped or not), so that its supply
# pins lie on the rails. The legaliser leaves the orientation of some cells that it moves
# or keeps: in run top-13 four clock balance buffers stood upright in flipped rows, and in
# run top-14, with each buffer given its driver's orientation, 100 stood flipped in upright
# rows. face_rows turns such cells to their rows' orientation after each legalisation, and
# check_row_orientation errors on any that does not face its row.
proc row_orientations {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [$row getOrient]
  }
  return $rows
}

proc face_rows {} {
  set rows [row_orientations]
  set turned 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y]} continue
    set orient [dict get $rows $y]
    if {([$inst getOrient] in {MX R180}) != ($orient in {MX R180})} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr turned
    }
  }
  puts "Cells turned to face their rows: $turned"
}

proc check_row_orientation {} {
  set block [ord::get_db_block]
  set flipped_rows [dict create]
  dict for {y orient} [row_orientations] {
    dict set flipped_rows $y [expr {$orient in {MX R180}}]
  }
  set wrong {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {![dict exists $flipped_rows $y]} {
      lappend wrong "[$inst getName] (off the rows)"
      continue
    }
    if {([$inst getOrient] in {MX R180}) != [dict get $flipped_rows $y]} {
      lappend wrong "[$inst getName] ([$inst getOrient])"
    }
  }
  if {[llength $wrong]} {
    error "[llength $wrong] cells do not face as their rows: [join [lrange $wrong 0 9] {, }]"
  }
  puts "Every placed cell faces as its row"
}
