source flow/common/liberty.tcl
source flow/common/checks.tcl
source flow/top/macro_liberty.tcl
source flow/top/scan.tcl

set build_dir $::env(BUILD_DIR)

read_db $build_dir/2_floorplan.odb
source flow/common/design.tcl
read_sdc_strict constraints/attnbwd_flow.sdc

# STREAM PORT
# The stream port's registers and the output FIFO's flops are fixed at the west end of the
# spine, in front of their pins, the input side in the upper half and the FIFO in the lower
# half. Left free, they drift 300 to 450 um towards their fanin at the centre, and the port
# paths, which keep only 302 ps inside, lose up to 260 ps on the wire.
#
# The flops of one data bit (for the FIFO its eleven entries and its three output words) share
# a row, the row of their pin, spread evenly along it, with the output words nearest the pin.
# Each copy of the FIFO's word select stands in the row of its 32-bit group's middle bit. The
# other flops of the unit stand in the rows of its valid pin.
# Packed into whole rows instead, the FIFO's flops fill the spine's height at full density,
# and their read multiplexers, clock buffers and the wires to the pins above them left 4,334
# overflow in the global route of run top-6.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_right [expr {int(38.0 * $dbu)}]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$x == 0} {
    lappend rows [list $row $y]
  }
}
set rows [lsort -integer -index 1 $rows]
set half [expr {[llength $rows] / 2}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < $port_right} {
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

proc pin_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Places one group of flops in free rows from the one nearest y, at most per_row flops a
# row, spread evenly between the row's start and the port region's east edge.
set row_used [dict create]
proc place_group {flops y first_row last_row per_row} {
  global rows row_used occupied port_right
  set nearest $first_row
  for {set index $first_row} {$index <= $last_row} {incr index} {
    if {abs([lindex $rows $index 1] - $y) < abs([lindex $rows $nearest 1] - $y)} {
      set nearest $index
    }
  }
  set remaining $flops
  set step 0
  while {[llength $remaining]} {
    # the nearest free row, looking above and below in turn
    set row_index -1
    for {} {$step <= 2 * ($last_row - $first_row + 1)} {incr step} {
      set candidate [expr {$nearest + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      if {$candidate >= $first_row && $candidate <= $last_row && ![dict exists $row_used $candidate]} {
        set row_index $candidate
        break
      }
    }
    if {$row_index < 0} {
      error "the stream port's rows cannot hold [llength $remaining] more flops"
    }
    dict set row_used $row_index 1
    set here [lrange $remaining 0 [expr {$per_row - 1}]]
    set remaining [lrange $remaining $per_row end]
    lassign [lindex $rows $row_index] row y
    set site [$row getSpacing]
    set count [llength $here]
    set width [[[lindex $here 0] getMaster] getWidth]
    set pitch [expr {$count > 1 ? ($port_right - 2 * $width) / ($count - 1) : 0}]
    set x 0
    set position 0
    foreach inst $here {
      set x [expr {max($x, $position * $pitch)}]
      set x [expr {(($x + $site - 1) / $site) * $site}]
      set cell_width [[$inst getMaster] getWidth]
      foreach span [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $cell_width} {
          set x [expr {(([lindex $span 1] + $site - 1) / $site) * $site}]
        }
      }
      if {$x + $cell_width > $port_right} {
        error "row $row_index of the stream port cannot hold $count flops"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr {$x + $cell_width}]]
      set x [expr {$x + $cell_width}]
      incr position
    }
  }
}

foreach {unit bus valid first_row last_row} [list \
    u_stream_in stream_in_data stream_in_valid $half [expr {[llength $rows] - 1}] \
    u_out_fifo stream_out_data stream_out_valid 0 [expr {$half - 1}]] {
  set groups [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$unit.*" $name] || ![[$inst getMaster] isSequential]} continue
    # The data bit is the last index of the register's name: g_entry[3].data[17] is bit 17.
    # The database keeps the brackets escaped.
    if {[regexp {data\[(\d+)\][^\[]*$} [string map {\\ {}} $name] -> bit]} {
      set key "$bus\[$bit\]"
      # the output words first, nearest the pin, then the entries
      set rank [expr {[string match "*g_word*" $name] ? 0 : 2}]
    } elseif {[regexp {g_group\[(\d+)\]\.u_select} [string map {\\ {}} $name] -> group]} {
      set key "$bus\[[expr {32 * $group + 16}]\]"
      set rank 1
    } else {
      set key $valid
      set rank 0
    }
    dict lappend groups $key [list $rank $name $inst]
    incr count
  }
  set order {}
  dict for {key members} $groups {
    lappend order [list [pin_y $key] $key]
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry y key
    set sorted [lsort -integer -index 0 [lsort -dictionary -index 1 [dict get $groups $key]]]
    place_group [lmap member $sorted {lindex $member 2}] $y $first_row $last_row 14
  }
  puts "Stream port: $count flops of $unit fixed in [dict size $groups] groups, rows $first_row to $last_row"
}
# GLOBAL PLACEMENT
# The spine's rows are mostly empty, so the target density only bounds the clusters that
# form around the SRAM pins, the stream port and the root. At 0.50 the band below P0 held
# 42% cell area after placement, and the detailed router kept its last violations there
# after hold repair had filled it further. At 0.30 it holds 26% (runs/top_19_run_22.rst).
global_placement -timing_driven -density 0.30

# SCAN CHAINS
# The top's flops crowd at the centre, so the strips of its chains do not line up with the
# columns of their ports. Each chain's ports are moved from their column to above its ends.
set chains [top_scan_chains rtl/attnbwd_pkg.sv]
scan_stitch_top $chains 500 {rst_n axi_rst_n}
move_chain_ports [concat {*}[dict values $chains]]
global_connect

# CHECKS
check_supplies
check_macros
check_constrained

write_db $build_dir/3_1_place_gp.odb
