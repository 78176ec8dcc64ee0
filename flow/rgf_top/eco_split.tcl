# Buffer ECO on the routed top: what the swaps leave over its slew limit or
# short of hold gets new buffers

# A net whose far loads stay over their slew limit after the swaps has too
# much wire for any driver, so a threshold-voltage swap cannot mend it. Its
# loads over three quarters of the limit go to a new buffer, the driver's own
# cell, placed at their centre. Run 021 left one such net (net10484, a
# placement repair buffer driving 45 AOI22 inputs up to 36 um away, 0.326 ns
# at FF against 0.32 ns). When every load is far, as on a long wire to a single
# tile scan input, the new buffer goes halfway between the driver and the
# loads and takes them all. A hold endpoint still under its margin gets
# buffers in front of it, like those of the flow's hold repair.
#
# Only the new buffers move, the nets they touch and those of the cells beside
# them lose their wires, and eco_route.tcl routes them again. With nothing to
# mend, the stage writes no database and the swapped one stands.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The swaps change no wire, so the extraction before them still holds.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}

set block [ord::get_db_block]
set result_file $::env(RESULTS_DIR)/5_4_eco_split.txt
set load_share 0.75

# Pins over their limit, at the corner where each is worst
with_output_to_variable text {
  report_check_types -max_slew -violators -digits 4
}
set nets {}
foreach line [split $text "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  lassign $line name limit
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "ECO split: slew report names an unknown pin: $line"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "ECO split: [get_full_name $net] has [llength $driver] drivers"
  }
  if {[sta::is_clock $driver]} {
    puts "ECO split: clock net [get_full_name $net] left alone"
    continue
  }
  dict set nets [get_full_name $net] $limit
}
puts "ECO split: [dict size $nets] nets over their slew limit"

# Hold endpoints, with the test controls free as in the swaps
set hold_margin 5
set hold_cell BUFx2_ASAP7_75t_R
set hold_limit 4
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
  lappend hold_pins [get_property $path_end endpoint]
}
puts "ECO split: [llength $hold_pins] endpoints under $hold_margin ps of hold"
if {[dict size $nets] == 0 && [llength $hold_pins] == 0} {
  set file [open $result_file w]
  puts $file 0
  close $file
  exit
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

set count 0
set split_nets {}
dict for {name limit} $nets {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  if {![string match BUF* $master]} {
    set master BUFx10_ASAP7_75t_L
  }
  set far {}
  set sum_x 0
  set sum_y 0
  set loads [get_pins -of_objects $net -filter "direction==input"]
  foreach load $loads {
    if {[get_property $load slew_max] > $load_share * $limit} {
      lappend far $load
      lassign [pin_location $load] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0 || ([llength $far] == 1 && [llength $loads] > 1)} {
    error "ECO split: $name has [llength $loads] loads, [llength $far] over [expr {$load_share * $limit}] ps; no split rule for it"
  }
  set x [expr {$sum_x / [llength $far] / 1000.0}]
  set y [expr {$sum_y / [llength $far] / 1000.0}]
  if {[llength $far] == [llength $loads]} {
    lassign [pin_location $driver] driver_x driver_y
    set x [expr {($x + $driver_x / 1000.0) / 2}]
    set y [expr {($y + $driver_y / 1000.0) / 2}]
  }
  insert_buffer -buffer_cell $master -net $name -load_pins $far -location [list $x $y] \
    -buffer_name eco_split_$count -net_name eco_split_net_$count
  puts [format "ECO split: %s, %d of %d loads to eco_split_%d (%s) at %.2f %.2f um" \
    $name [llength $far] [llength $loads] $count $master $x $y]
  lappend split_nets $name
  incr count
}

# Hold buffers
# A buffer inserted at the endpoint takes the end of the routed wire, whose
# extracted parasitics then no longer reach it, so the timing after the
# insertion leaves that wire out. The number of buffers therefore comes from
# the routed slack and the buffer's delay at FF with one short load (11 ps),
# and the endpoint must have the setup slack for their delay at SS.
set hold_step 10
set hold_setup_cost 30
set setup_margin 10
set hold_nets {}
foreach endpoint $hold_pins {
  set name [get_full_name $endpoint]
  set slack [get_property $endpoint slack_min]
  set buffers [expr {int(ceil(($hold_margin - $slack) / double($hold_step)))}]
  set setup_slack [get_property $endpoint slack_max]
  if {$buffers > $hold_limit || $setup_slack < $buffers * $hold_setup_cost + $setup_margin} {
    error [format "ECO split: %s hold %.1f ps, setup %.1f ps; %d buffers do not fit" $name $slack $setup_slack $buffers]
  }
  lassign [pin_location $endpoint] x y
  set net [get_nets -of_objects $endpoint]
  dict set hold_nets [get_full_name $net] [sta::sta_to_db_net $net]
  for {set added 0} {$added < $buffers} {incr added} {
    insert_buffer -buffer_cell $hold_cell -load_pins $endpoint \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  }
  puts [format "ECO split: %s hold %.1f ps, setup %.1f ps, %d buffers in front" $name $slack $setup_slack $buffers]
}

# Only the new buffers move. One free site beside each keeps its
# neighbours' pins reachable (DRT-1231 in earlier ECO routes).
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires to route again: the split nets, the new ones, and the nets of every
# cell within 1 um of a new buffer in its row and the rows beside it
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
    lassign [$inst getLocation] x y
    puts [format "ECO split: %s (%s) at %.3f %.3f um" $name [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
if {[llength $changed] != $count} {
  error "ECO split: [llength $changed] cells changed for $count new buffers"
}
set touched {}
foreach name $split_nets {
  dict set touched $name [$block findNet $name]
}
set touched [dict merge $touched $hold_nets]
foreach inst $changed {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - 1000 || [$other_box xMin] > [$box xMax] + 1000} continue
    if {[$other_box yMax] < [$box yMin] - 270 || [$other_box yMin] > [$box yMax] + 270} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO split: $count buffers added, [dict size $touched] nets to route again"
global_route -end_incremental

# The placement estimate of the changed nets, against the limit (the
# routed figures come from eco_route.tcl)
estimate_parasitics -placement
set report_nets $split_nets
foreach inst $changed {
  lappend report_nets [get_full_name [get_nets -of_objects [get_pins [$inst getName]/Y]]]
}
foreach name $report_nets {
  foreach net [list $name] {
    set worst 0
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "ECO split: %s worst load slew %.1f ps, placement estimate" $net $worst]
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
set file [open $result_file w]
puts $file $count
close $file
