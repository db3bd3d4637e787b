source flow/common/liberty.tcl
source flow/common/checks.tcl
source flow/top/macro_liberty.tcl
source flow/tile/summary.tcl
source flow/top/clock_balance.tcl

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

read_db $build_dir/4_cts.odb
source flow/common/design.tcl
set ::clock_tree_built 1

# axi_clk is generated from clk outside the engine and enters by a port of its own, so
# with the trees built OpenSTA finds no path from clk to it. Its latency is its own tree's.
suppress_message STA 1062
read_sdc_strict constraints/attnbwd_flow.sdc

# PINS CLEAR OF THE M7 STRAPS
# The scan, control and clock pins on the north and south edges are on M7, and their wires
# cross a tile row on M7 alone, where no other layer lets them step aside. A pin that lies
# on the track of an M7 supply strap therefore cannot be routed, so it is moved to the
# nearest free track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[[ord::get_db] getTech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set first_track [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first_track}]
set clearance [expr {[$m7 getSpacing] + [$m7 getWidth] / 2}]
set pin_width [expr {double([$m7 getWidth]) / $dbu}]
set pin_length [expr {max(0.2, [$m7 getArea] / $pin_width)}]

set strap_tracks [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box getDY] < [$box getDX]} continue
      set low [expr {int(ceil(double([$box xMin] - $clearance - $first_track) / $pitch))}]
      set high [expr {int(floor(double([$box xMax] + $clearance - $first_track) / $pitch))}]
      for {set track $low} {$track <= $high} {incr track} {
        dict set strap_tracks $track 1
      }
    }
  }
}

# Nor may a pin stand within 1 um of the die's west or east edge: the detailed router
# found no path from a scan pin on the first M7 track (DRT-0255, run top-7), where the
# port region's flops at the west end had drawn the chain's ports.
set margin [expr {int(1.0 * $dbu)}]
for {set track 0} {$track < [llength $tracks]} {incr track} {
  set x [lindex $tracks $track]
  if {$x < [$die xMin] + $margin || $x > [$die xMax] - $margin} {
    dict set strap_tracks $track 1
  }
}

# Neighbouring pins stand at least three tracks apart: with pins on adjacent tracks, the
# detailed router reached them through V6 vias and M6 jogs beside one another above the
# tiles' edge, and stopped with 113 to 251 spacing and cut violations there (run top-7).
# The pins are taken in order along each edge, and each keeps its track if it is free and
# clear of the last one placed, or else takes the nearest such track.
set spacing 3
set edge_pins {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m7} continue
      set edge [expr {[$box yMax] == [$die yMax] ? "north" : "south"}]
      set track [expr {round((([$box xMin] + [$box xMax]) / 2.0 - $first_track) / $pitch)}]
      lappend edge_pins [list [$port getName] $edge $track]
    }
  }
}
set moved 0
foreach edge {north south} {
  set pins [lsort -integer -index 2 [lsearch -all -inline -index 1 $edge_pins $edge]]
  set last -1000000
  foreach entry $pins {
    lassign $entry name edge wanted
    set track [expr {max($wanted, $last + $spacing)}]
    while {$track < [llength $tracks] && [dict exists $strap_tracks $track]} {
      incr track
    }
    if {$track >= [llength $tracks]} {
      error "no M7 track left for $name on the $edge edge"
    }
    set last $track
    if {$track == $wanted} continue
    set x [expr {($first_track + $track * $pitch) / double($dbu)}]
    set y [expr {($edge eq "north" ? [$die yMax] : [$die yMin]) / double($dbu)}]
    place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr moved
  }
}
puts "Pins moved off the M7 straps and the die's side edges, or apart: $moved of [llength $edge_pins]"

# CLOCK ROUTING RULES
# The tree builder gives its clock nets a non-default rule, and the global router, when it
# drops one such rule to relieve congestion (GRT-0273), starts its overflow iterations again
# from the beginning. With 2,900 clock nets that did not end in three hours, so the rules
# are taken off before routing and the clock nets route at the default width and spacing.
# The trunk gets no wider rule either: twice the width is not a width that the kit's
# width table allows on M4 to M7, and its vias must match the wire's width.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "Clock routing rules taken off: $ruled nets"

# LEAF NETS OF THEIR OWN
# The global router keeps a clock net on the clock layers only while no register clock
# pin hangs on it, and routes every other clock net as a signal from M2 upwards. The tree
# builder left 190 nets that drive buffers and registers together (run top-16), and when
# the design was routed again after hold repair one such net went from M6 and M7 to M3 and
# M4, so that the 200 registers below it arrived up to 240 ps later than before. The
# registers and load cells of each such net move to a buffer of their own at their centre,
# and every net above the leaves then keeps to M5-M7.
set leaf_buffers {}
set leaf_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set tree_loads 0
  set leaf_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
      incr tree_loads
    } else {
      lappend leaf_loads $iterm
    }
  }
  if {$tree_loads == 0 || [llength $leaf_loads] == 0} continue

  set count [llength $leaf_loads]
  set size [expr {$count <= 6 ? "BUFx4" : $count <= 12 ? "BUFx6f" : $count <= 24 ? "BUFx12f" : "BUFx16f"}]
  set driver_master [[[$net getFirstOutput] getInst] getMaster]
  regexp {_ASAP7_75t_[RLS]+$} [$driver_master getName] suffix
  set name "clock_leaf_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size$suffix] $name]
  set leaf_net [odb::dbNet_create $block ${name}_clk]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  set x 0
  set y 0
  foreach iterm $leaf_loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  incr leaf_sinks $count
}
detailed_placement
face_rows
puts "Leaf buffers added under mixed clock nets: [llength $leaf_buffers], taking $leaf_sinks sinks"

# GLOBAL ROUTE
source flow/top/grt_layers.tcl
pin_access
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  error "global routing failed: $message"
}

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing

# PORT REFERENCE ON THE ROUTES
# The port delays count from the register nearest the mean clock arrival, which the SDC
# picks when it is read. Read before any parasitics, it picked that register on arrivals
# without wire: on run top-17's final global routes the stream input's hold at FF read
# -59.2 ps that way and -50.3 ps with the SDC read again after the estimate.
read_sdc_strict constraints/attnbwd_flow.sdc
estimate_parasitics -global_routing
report_corner_slack "after global route"
set tile_insertion [tile_insertion_ps $::env(TILE_LIB_SLOW)]
report_clock_spread "on global routes" {clk axi_clk} $tile_insertion
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout}

# CLOCK SLEW ON THE GLOBAL ROUTES
# The tree was sized on placement estimates with an M5 wire. In run top-10 a quarter's
# clock gate (ICGx2) drove 23.5 fF of routed wire with a slew of 193 ps at SS, and that
# subtree arrived some 200 ps later on the routed layout than the balance had measured it
# on the global routes (legalisation after hold repair had moved clock cells as well).
# Drivers are made larger on the global routes first, so that the balance measures the
# tree at the sizes it keeps.
upsize_slow_clock_drivers 85 4 {estimate_parasitics -global_routing}
report_clock_spread "after clock slew repair" {clk axi_clk} $tile_insertion

# CLOCK BALANCE
# The tree was built and balanced on placement estimates, and its nets route on other
# layers and detours than the estimate assumes. In run top-8 the registers that the tree
# had placed within 156 ps of one another (1st to 99th percentile) spread over 242 ps on
# the routed layout, with single groups 50 ps earlier and 165 ps later than estimated.
# Each sink group short of the 90th percentile is therefore brought up to it on its own
# global routes, measured after every round, before any hold repair, and each group past
# it has its driver made larger.
set arrivals [concat {*}[dict values [clock_sink_groups {clk axi_clk} $tile_insertion]]]
set balance_target [percentile $arrivals 0.90]
puts [format "Clock balance target: %.1f ps at SS" $balance_target]
balance_clock_groups {clk axi_clk} $tile_insertion $balance_target 12.0 4
report_clock_latency

# LEGALISATION AROUND THE CLOCK TREE
# Repair buffers are legalised with every clock buffer and gate held where the balance
# put them: in run top-10 the legaliser moved cells up to 88.5 um after hold repair, and
# the registers that the balance had brought within 60 ps (1% to 99%) spread over 137 ps.
source flow/top/repair.tcl

# REPAIR OF SLEW AND CAPACITANCE
# The resizer would route the grid again for each buffer on the global routes' parasitics
# (repair_design had not finished its first pass after 55 minutes in run top-7), so slew
# and capacitance are repaired on placement estimates, with every clock buffer and gate
# held in place through the legalisation, and the nets that changed are routed again.
# Buffer removal is left out because it stopped an earlier incremental session with
# GRT-0013. Hold is repaired in a session of its own (hold_repair.tcl), which first repairs
# slew and capacitance again on the routes' parasitics.
global_route -start_incremental
estimate_parasitics -placement
repair_design
legalise_keeping_clock_cells
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt

# SETUP REPAIR
repair_setup_on_global_routes 8
check_placement -verbose
report_corner_slack "after setup repair"
report_clock_spread "after setup repair" {clk axi_clk} $tile_insertion

# PARASITICS FOR THE HOLD REPAIR
# One file a corner, named after it.
estimate_parasitics -global_routing -spef_file $build_dir/reports/5_1_grt.spef

check_row_orientation
write_db $build_dir/5_1_1_grt_setup.odb
