set database $::env(UTIL_DB)
set stage $::env(UTIL_STAGE)
set report_path $::env(UTIL_REPORT)

# LIMITS
# The floorplan sizes the core for the synthesized cells at 60%. Placement adds taps, tie
# cells and buffers, and 3 points over or under the target are allowed for them. Only the
# placed stage is held to it, and later stages are reported.
set target 60.0
set tolerance 3.0

# Share of the core less macros that standard cells cover, fill left out, in percent.
proc utilization {database} {
  if {![file exists $database]} {
    error "$database does not exist"
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$cells == 0 || $core_area <= $macro_area} {
    error "$database has no standard cells or no free core area"
  }
  return [list [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area $cells]
}

# MEASUREMENT
set lines {}
set failures 0
if {[catch {utilization $database} figures]} {
  lappend lines "FAIL: $figures"
  incr failures
} else {
  lassign $figures percent cell_area core_area macro_area cells
  lappend lines [format "Utilization %s (%s): %.1f%%, %d cells of %.1f um2 in a core of %.1f um2 less %.1f um2 of macros" \
    $stage $database $percent $cells $cell_area $core_area $macro_area]

  # VERDICT
  if {$stage eq "placed" && abs($percent - $target) > $tolerance} {
    lappend lines [format "FAIL: placed utilization %.1f%% is more than %.0f points from %.0f%%" $percent $tolerance $target]
    incr failures
  }
}
lappend lines [expr {$failures ? "Utilization $stage: FAIL" : "Utilization $stage: PASS"}]

# REPORT
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
