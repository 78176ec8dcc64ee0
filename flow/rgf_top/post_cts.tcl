# After the clock tree

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Balancing
# The tree builder balances by its own estimate of the wires. Here, with the
# placement parasitics, every group of clock sinks that came out early is
# brought to the arrival at the tiles' registers by buffers in front of it:
# each tile, the whole register trunk, each clock gate's own registers and
# SRAMs, and the ungated registers of each leaf net. A tile's registers
# count from its clock pin plus the insertion delay in its slow view.
set block [ord::get_db_block]
set tolerance 10.0

foreach library $::env(SLOW_LIB_FILES) {
  if {[string match *rgf_tile* [file tail $library]]} {
    set view [open $library]
    set text [read $view]
    close $view
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> ::tile_insertion
  }
}
puts "Tile insertion delay from its slow view: $::tile_insertion ps"

# Group of a clock sink: a tile, the clock gate above it, or its leaf net
proc clock_group {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rgf_tile"} {
    return "tile [$inst getName]"
  }
  set net [$iterm getNet]
  set leaf [$net getName]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port $leaf"
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return "gate [$source getName]"
    }
    if {[string match clock_register_tap_* [$source getName]]} {
      return "leaf $leaf"
    }
    set net [[$source findITerm A] getNet]
  }
}

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set time [get_property $pin arrival_max_rise]
  if {[[[$iterm getInst] getMaster] getName] eq "rgf_tile"} {
    set time [expr {$time + $::tile_insertion}]
  }
  return $time
}

source $::env(TOP_FLOW)/scan_reorder.tcl
estimate_parasitics -placement
source $::env(TOP_FLOW)/clock_leaves.tcl
source $::env(TOP_FLOW)/clock_split.tcl

# Clock sinks of clk: tile clock pins, flop clock pins and SRAM clock pins
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rgf_tile" || $master eq "fakeram_256x128"} {
    lappend sinks [$inst findITerm clk]
  } elseif {[string match SDFH* $master]} {
    lappend sinks [$inst findITerm CLK]
  }
}
# Keeps the sinks whose clock comes from the clk port, through gates too
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[$source findITerm A] getNet]
    }
  }
}

set clk_sinks {}
foreach iterm $sinks {
  if {[clock_port $iterm] eq "clk"} {
    lappend clk_sinks $iterm
  }
}
puts "Clock sinks on clk: [llength $clk_sinks] of [llength $sinks]"

proc group_means {sinks} {
  set sums {}
  set counts {}
  foreach iterm $sinks {
    set group [clock_group $iterm]
    dict incr counts $group
    if {![dict exists $sums $group]} {
      dict set sums $group 0.0
    }
    dict set sums $group [expr {[dict get $sums $group] + [arrival $iterm]}]
  }
  set means {}
  dict for {group count} $counts {
    dict set means $group [expr {[dict get $sums $group] / $count}]
  }
  return $means
}

# Pins that a group's delay buffers go in front of
proc group_pins {group sinks} {
  lassign $group kind name
  switch $kind {
    tile {return [list "$name/clk"]}
    gate {return [list "$name/CLK"]}
    leaf {
      set pins {}
      foreach iterm $sinks {
        if {[clock_group $iterm] eq $group} {
          lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      return $pins
    }
  }
  return {}
}

set ::delay_buffers 0
proc add_delay {pins count} {
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] \
      -buffer_name clock_delay_$::delay_buffers -net_name clock_delay_$::delay_buffers
    incr ::delay_buffers
  }
}

# The delay of one buffer is measured on the register trunk below
set buffer_delay 16.0

# Tiles among themselves
for {set round 0} {$round < 3} {incr round} {
  set means [group_means $clk_sinks]
  set latest 0
  dict for {group mean} $means {
    if {[lindex $group 0] eq "tile"} {
      set latest [expr {max($latest, $mean)}]
    }
  }
  set added 0
  dict for {group mean} $means {
    if {[lindex $group 0] ne "tile"} continue
    set count [expr {int(($latest - $mean) / $buffer_delay)}]
    if {$latest - $mean > $tolerance && $count > 0} {
      add_delay [group_pins $group $clk_sinks] $count
      incr added $count
    }
  }
  estimate_parasitics -placement
  if {$added == 0} break
}

set tile_sum 0.0
set tile_count 0
dict for {group mean} [group_means $clk_sinks] {
  if {[lindex $group 0] eq "tile"} {
    set tile_sum [expr {$tile_sum + $mean}]
    incr tile_count
  }
}
set target [expr {$tile_sum / $tile_count}]
puts "Tile registers at $target ps"

# Register trunk against the tiles
proc register_mean {sinks} {
  set sum 0.0
  set count 0
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "rgf_tile"} continue
    set sum [expr {$sum + [arrival $iterm]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set mean [register_mean $clk_sinks]
add_delay clock_register_root/A 1
estimate_parasitics -placement
set buffer_delay [expr {[register_mean $clk_sinks] - $mean}]
puts [format "One delay buffer adds %.1f ps" $buffer_delay]

for {set round 0} {$round < 4} {incr round} {
  set mean [register_mean $clk_sinks]
  puts [format "Top registers at %.0f ps" $mean]
  if {$mean > $target + $tolerance} {
    set count [expr {int(($mean - $target) / $buffer_delay)}]
    if {$count == 0} break
    add_delay clock_tile_spine_west/A $count
    add_delay clock_tile_spine_east/A $count
    set target [expr {$target + $count * $buffer_delay}]
  } else {
    set count [expr {int(($target - $mean) / $buffer_delay)}]
    if {$count == 0} break
    add_delay clock_register_root/A $count
  }
  estimate_parasitics -placement
}

# Early groups behind the trunk
for {set round 0} {$round < 3} {incr round} {
  set added 0
  dict for {group mean} [group_means $clk_sinks] {
    if {[lindex $group 0] eq "tile"} continue
    set count [expr {int(($target - $mean) / $buffer_delay)}]
    if {$target - $mean > 2 * $tolerance && $count > 0} {
      add_delay [group_pins $group $clk_sinks] [expr {min($count, 8)}]
      incr added [expr {min($count, 8)}]
    }
  }
  estimate_parasitics -placement
  puts "Balancing round $round: $added delay buffers"
  if {$added == 0} break
}

set arrivals {}
foreach iterm $clk_sinks {
  lappend arrivals [arrival $iterm]
}
set arrivals [lsort -real $arrivals]
puts [format "Clock balance: %d delay buffers, register arrivals %.0f to %.0f ps, mean %.0f, tiles %.0f" \
  $::delay_buffers [lindex $arrivals 0] [lindex $arrivals end] [register_mean $clk_sinks] $target]
detailed_placement

# Timing repair
# The port constraints take their reference from the register nearest the mean
# clock arrival, picked when the constraints are read. The balancing above moves
# the arrivals, so they are read again, as sign-off will, before the repair.
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
