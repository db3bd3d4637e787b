source flow/common/liberty.tcl
source flow/common/checks.tcl
source flow/top/macro_liberty.tcl
source flow/tile/summary.tcl

set build_dir $::env(BUILD_DIR)

read_db $build_dir/5_2_trunk.odb
source flow/common/design.tcl
set ::clock_tree_built 1

# axi_clk is generated from clk outside the engine and enters by a port of its own, so
# with the trees built OpenSTA finds no path from clk to it. Its latency is its own tree's.
suppress_message STA 1062
read_sdc_strict constraints/attnbwd_flow.sdc

# TIMING ON THE ROUTED WIRES
# The resizer needs a parasitics source of its own (it stopped with a segmentation fault
# without one), and the extracted figures are read over it.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/reports/5_2_trunk.spef
}

# PORT REFERENCE ON THE ROUTES
# Read again once the extracted wires are in (global_route.tcl), and the wires after it.
read_sdc_strict constraints/attnbwd_flow.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/reports/5_2_trunk.spef
}
report_corner_slack "routed, before the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK SKEW
# Trimmed on the extracted wires before the setup swaps (clock_eco.tcl).
source flow/top/clock_eco.tcl
set tile_insertion [tile_insertion_ps $::env(TILE_LIB_SLOW)]
trim_clock_skew {clk axi_clk} $tile_insertion 8 25.0 30.0 45.0 6.0
report_corner_slack "after the clock trim"

# SETUP BY THRESHOLD VOLTAGE
# The ECO keeps every routed wire: a cell of the other threshold voltage has the same
# outline and pins, so setup is repaired by swapping the RVT cells of failing paths at SS
# to LVT, a round at a time, measured after each. The detailed router read back from disk
# computes pin access again and needs its full-route memory (over 8 GB on the routed tile
# for 44 hold buffers, where it was stopped), and a trial that held the untouched wires
# left violations that it did not report. The resizer's own swap sequence stopped with a
# segmentation fault. Buffers for hold are therefore put in by the trunk balance stage
# ahead of its incremental route, those for slew and capacitance by the global route
# stage's repair, and the misses stay in the reports below.
# A faster cell also shortens the hold paths through it: in run top-13 the swaps took hold
# TNS at FF from -17.3 to -19.3 ns. Cells whose outputs start or pass a path within
# hold_keep_ps of its hold limit, at any corner, are left as they are.
set hold_keep_ps 10.0
proc output_slack_ps {inst property} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells are picked by the setup slack at their outputs: expanding the failing paths
# (get_property on their points) stopped with a segmentation fault on run top-17.
# Cells that drive a clock net are left to the trim, which holds the port registers to
# their budget. Clock cells read a setup slack of their own, and in run top-25b the swaps
# took 151 of them to LVT after the trim, most of them balance delay cells. Among them
# were the ten in front of a gate of the results' quarter 3, whose lane result registers
# then stood 77 ps before the mean at sign-off.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set candidates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base] || [string match DFF* $base] || [string match ICG* $base]} continue
    if {[drives_clock $inst]} continue
    if {[output_slack_ps $inst slack_max] >= 0.0} continue
    if {[output_slack_ps $inst slack_min] < $hold_keep_ps} continue
    dict set candidates [$inst getName] ${base}_ASAP7_75t_L
  }
  if {[dict size $candidates] == 0} break
  dict for {name master} $candidates {
    set replacement [[ord::get_db] findMaster $master]
    if {$replacement ne "NULL"} {
      [[ord::get_db_block] findInst $name] swapMaster $replacement
      incr swapped
    }
  }
  report_corner_slack "ECO round $round, $swapped cells swapped"
}
puts "Cells swapped to LVT: $swapped"
report_corner_slack "after the ECO"
report_vt_mix

global_connect
check_supplies
write_db $build_dir/5_3_eco.odb
