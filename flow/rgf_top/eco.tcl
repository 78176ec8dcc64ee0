# Timing ECO on the routed top

# The route stage keeps its own result as 5_route_routed.odb, and every ECO run
# starts from it, so the stage gives the same database whenever it is repeated.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# The stock stages set the list themselves, a run script must do it. Without
# it the hold repair of run record "Top: a second ECO round" used HB1xp67.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Routed parasitics, extracted by eco_extract.tcl
# Both corners take the one extraction, read for each. Read once without -corner,
# the routed tile's worst hold at the fast corner came out 0.6 ps off the per-corner
# figure and on another endpoint.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}

proc report_slacks {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 0
}
report_slacks before

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Incremental global route starts before the first change. In run record "Top:
# ECO route on the cloned top" it started after the port-register step, and ten
# nets between that step's delay buffers got no guide and stayed unrouted,
# which the router does not count as a marker.
remove_fillers
global_route -start_incremental

source $::env(TOP_FLOW)/eco_port_clock.tcl

# Repair
# Slew and capacitance first: nets that global route had rebuilt after its
# own repair came back from the router far longer than estimated (1.4 ns of
# slew on one table-bus bit). Then setup, and hold. Hold buffers go on the
# side branches of each net, so they do not touch the setup paths that were
# just repaired.
#
# The margins cover what the ECO's own reroute adds. In run record "Top: clock
# nets split, chains by clock leaf" the rerouted database read -9.4 ps of setup
# and -6.2 ps of hold where the repair had left 0 and +5 ps, and 49 window inputs
# of the slices over the slew limit on nets that the incremental route took
# through the congested strip. Flat timing reads the input stream's paths about
# 15 ps worse than the top's sign-off, so setup gets 20 ps.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose

# Long nets left failing
# The resizer could not rebuffer some table-bus nets (RSZ-0075). Their routes
# detour through the slice strip, so a buffer sized at the driver still saw
# about 10 kOhm of wire. Where a failing endpoint's net reaches more than
# 80 um from its driver, the loads in the far half get a buffer of their own,
# placed at their centroid.
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

set split 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set net [get_nets -of_objects [get_property $path endpoint]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  lassign [pin_location $driver] driver_x driver_y
  set loads {}
  set reach 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lassign [pin_location $load] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend loads [list $load $x $y $distance]
    set reach [expr {max($reach, $distance)}]
  }
  if {$reach < 80000} continue

  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load pin x y distance
    if {$distance > $reach / 2} {
      lappend far $pin
      incr sum_x $x
      incr sum_y $y
    }
  }
  set count [llength $far]
  set location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
  puts "ECO: [get_full_name $net] reaches [expr {$reach / 1000.0}] um, buffer for $count loads at $location"
  # Without names of our own the command crashed in makeNewInstName
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $net -load_pins $far -location $location \
    -buffer_name eco_split_$split -net_name eco_split_net_$split
  incr split
}
if {$split > 0} {
  repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
}

# The reroute of run record "Top: clock nets split, chains by clock leaf" took
# 11 ps of hold from one alignment path, so hold keeps 10 ps.
repair_timing -hold -hold_margin 10 -verbose

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# One free site beside every new or moved cell keeps the pins of its neighbours reachable.
# The first ECO runs stopped with DRT-1231 on the scan-enable pins of untouched flops
# that a hold buffer had been placed against.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net whose pins were added, moved or resized
# A first run stopped in its third iteration with DRT-1231 on the scan-enable
# pin of an untouched flop next to a new hold buffer, so the nets of every
# cell beside a changed one are routed again as well.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} continue
  lappend changed $inst
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend by_row [expr {[$box yMin] / $row_height}] $inst
}
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set west [expr {[$box xMin] - 1000}]
  set east [expr {[$box xMax] + 1000}]
  foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $by_row $near_row]} continue
    foreach other [dict get $by_row $near_row] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $west || [$other_box xMin] > $east} continue
      dict set neighbours [$other getName] $other
    }
  }
}
set touched {}
foreach inst [concat $changed [dict values $neighbours]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net $::eco_clock_nets {
  dict set touched [$net getName] $net
}
puts "ECO: [llength $changed] cells changed, [dict size $neighbours] cells beside them"
# Nets with a marker left by detailed routing
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  foreach source [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
close $report
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

# Detailed routing runs in eco_route.tcl, in a session of its own for each attempt
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
