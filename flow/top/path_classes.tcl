# FAILING ENDPOINTS BY CLASS
# Each failing endpoint's worst path is classed by the register groups at its two ends
# (instance names with bit and copy indices taken out), so that a run's misses can be read
# by cause: count, worst slack and total slack of each class, largest total first.
proc path_class_name {name} {
  regsub {\$.*} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}

proc report_path_classes {kind scene rows} {
  set classes [dict create]
  set paths [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $paths {
    set key "[path_class_name [get_full_name [get_property $path startpoint]]] -> [path_class_name [get_full_name [get_property $path endpoint]]]"
    set slack [get_property $path slack]
    if {[dict exists $classes $key]} {
      lassign [dict get $classes $key] count worst total
      dict set classes $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    } else {
      dict set classes $key [list 1 $slack $slack]
    }
  }
  set table {}
  dict for {key value} $classes {
    lappend table [list $key {*}$value]
  }
  puts "Failing endpoints by class, $kind at $scene: [llength $paths] endpoints in [llength $table] classes"
  puts [format "%7s %9s %11s  %s" endpoints worst total class]
  foreach row [lrange [lsort -real -index 3 $table] 0 [expr {$rows - 1}]] {
    lassign $row key count worst total
    puts [format "%7d %9.1f %11.1f  %s" $count $worst $total $key]
  }
}
