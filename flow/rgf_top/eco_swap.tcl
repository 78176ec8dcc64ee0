# Timing ECO on the routed top by threshold-voltage swaps

# The three flavours of a cell share its outline and pins, so a swap leaves
# the placement and every wire as routed. Unlike a buffer, it needs no second
# detailed route, which on this top takes as long as the first. The swaps run
# on the route stage's database and, after a split, again on the ECO's route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SWAP_ODB) 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# Routed parasitics, extracted by eco_extract.tcl or eco_route.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SWAP_SPEF)
}

proc report_slacks {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 0
  puts "max slew violations [sta::max_slew_violation_count]"
}

# A swap marks the cell's nets for the global router, which crashes unless an
# incremental route is open. The route is never closed, and no command that
# updates the global routes may run here: the resizer's repair_timing does, and
# in run record "Top: threshold-voltage ECO on the padded route" it removed the
# wires of 13 nets around the cells that it swapped or tried.
global_route -start_incremental

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set faster [dict create R L L SL]
set slower [dict create SL L L R]
set setup_margin 10
set hold_margin 5
set setup_guard 30

proc flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem suffix]} {
    return [list $stem $suffix]
  }
  return {}
}

proc swap {inst suffix} {
  lassign [flavour [get_property $inst ref_name]] stem
  set master [[ord::get_db] findMaster $stem$suffix]
  if {$master eq "NULL"} {
    return 0
  }
  [sta::sta_to_db_inst $inst] swapMaster $master
  return 1
}

# Output pins of the standard cells on the worst path to an endpoint, from the
# endpoint back to the launching register. A timing update after a swap frees
# the search's path objects, so the path is read into names before any change.
proc path_outputs {endpoint delay} {
  set path_end [find_timing_paths -to $endpoint -path_delay $delay -endpoint_path_count 1]
  set names {}
  if {$path_end eq ""} {
    return $names
  }
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
      continue
    }
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
      break
    }
    lappend names [get_full_name $pin]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $master]} {
      break
    }
  }
  return $names
}

proc failing_endpoints {delay margin} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path_end endpoint]
  }
  return $endpoints
}

# Setup, in the functional mode that sign-off times. The test controls stay
# free in the flow's constraints, where a scan-enable path that sign-off does
# not time would take the swaps. Each cell of a failing path, from the endpoint
# back, takes the next faster flavour if the endpoint gains and its output
# keeps hold, until the endpoint has its margin.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_slacks before
set setup_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set endpoints [failing_endpoints max $setup_margin]
  set swaps 0
  foreach endpoint $endpoints {
    foreach name [path_outputs $endpoint max] {
      if {[get_property $endpoint slack_max] >= $setup_margin} break
      set pin [get_pins $name]
      set inst [get_cells -of_objects $pin]
      lassign [flavour [get_property $inst ref_name]] stem suffix
      if {![dict exists $faster $suffix]} continue
      set before [get_property $endpoint slack_max]
      swap $inst [dict get $faster $suffix]
      if {[get_property $endpoint slack_max] <= $before || [get_property $pin slack_min] < $hold_margin} {
        swap $inst $suffix
        continue
      }
      incr swaps
    }
  }
  puts "ECO: setup pass $pass, [llength $endpoints] endpoints, $swaps cells swapped"
  incr setup_swaps $swaps
  if {$swaps == 0} break
}

# Slew
# The driver of each data pin over its limit takes the next faster flavour,
# while its own output keeps hold. Clock drivers keep theirs, since a faster
# one would move its registers' arrival.
with_output_to_variable text {
  report_check_types -max_slew -violators
}
set slew_pins {}
foreach line [split $text "\n"] {
  if {[string match "*VIOLATED*" $line]} {
    lappend slew_pins [lindex $line 0]
  }
}
set slew_swaps 0
foreach name [lsort -unique $slew_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1 || [sta::is_clock $driver]} continue
  set inst [get_cells -of_objects $driver]
  lassign [flavour [get_property $inst ref_name]] stem suffix
  if {![dict exists $faster $suffix]} continue
  swap $inst [dict get $faster $suffix]
  if {[get_property $driver slack_min] < $hold_margin} {
    swap $inst $suffix
    continue
  }
  incr slew_swaps
}
puts "ECO: $slew_swaps drivers swapped for slew"

# Hold
# A cell on a short path takes the next slower flavour while its output keeps
# setup margin. Cells nearest the endpoint go first, since fewer other paths
# pass through them. Hold is timed with the test controls free, so that scan
# shift paths are included.
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_swaps 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set endpoints [failing_endpoints min $hold_margin]
  set swaps 0
  foreach endpoint $endpoints {
    if {[get_property $endpoint slack_min] >= $hold_margin} continue
    foreach name [path_outputs $endpoint min] {
      set pin [get_pins $name]
      set inst [get_cells -of_objects $pin]
      lassign [flavour [get_property $inst ref_name]] stem suffix
      if {![dict exists $slower $suffix] || [get_property $pin slack_max] < $setup_guard} continue
      set before [get_property $endpoint slack_min]
      swap $inst [dict get $slower $suffix]
      if {[get_property $pin slack_max] < $setup_margin || [get_property $endpoint slack_min] <= $before} {
        swap $inst $suffix
        continue
      }
      incr swaps
      break
    }
  }
  puts "ECO: hold pass $pass, [llength $endpoints] endpoints, $swaps cells swapped"
  incr hold_swaps $swaps
  if {$swaps == 0} break
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_slacks "after swaps"

# Changed cells
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts "ECO: [$inst getName] [dict get $masters [$inst getName]] -> $master"
    incr count
  }
}
puts "ECO: $count cells swapped"

source $::env(TOP_FLOW)/routed_nets.tcl

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
