set database $::env(VT_DB)
set partition $::env(VT_PARTITION)
set report_path $::env(VT_REPORT)

# LIMITS
set slvt_max 25.0
set rvt_min 30.0

if {![file exists $database]} {
  puts "FAIL: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# CELL COUNT
# Blocks, pads, taps and fill have no place in the mix. Tie cells and buffers count like any other cell.
set counts {R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

# VERDICT
set lines {}
set failures 0
if {[llength $unknown]} {
  lappend lines "FAIL: [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
  incr failures
}
if {$total == 0} {
  lappend lines "FAIL: no standard cells in $database"
  incr failures
} else {
  set shares {}
  foreach flavour {R L SL} {
    dict set shares $flavour [expr {100.0 * [dict get $counts $flavour] / $total}]
  }
  lappend lines [format "Vt mix of %s (%s), %d cells: RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%)" \
    $partition $database $total \
    [dict get $counts R] [dict get $shares R] [dict get $counts L] [dict get $shares L] \
    [dict get $counts SL] [dict get $shares SL]]
  if {[dict get $shares SL] > $slvt_max} {
    lappend lines [format "FAIL: SLVT %.1f%% is above %.0f%%" [dict get $shares SL] $slvt_max]
    incr failures
  }
  if {[dict get $shares R] < $rvt_min} {
    lappend lines [format "FAIL: RVT %.1f%% is below %.0f%%" [dict get $shares R] $rvt_min]
    incr failures
  }
}
lappend lines [expr {$failures ? "Vt mix of $partition: FAIL" : "Vt mix of $partition: PASS"}]

# REPORT
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
