# Clock balance on the global routes

# The balancing after the tree works on placement estimates, which put every
# group of the top's registers within 26 ps of the tiles' registers. On the
# routed top of run record "Top: clock gates cloned along the band" the same
# groups spread from -54 to +103 ps around their mean: the register trunk's taps
# west of the alignment gap came out about 25 ps earlier than estimated and
# those east of it up to 35 ps later, because their nets take longer ways than
# their Steiner trees. The global routes predict that spread (their group
# offsets are within 6 ps of the routed ones, against 17 ps for the estimate), so
# here the early taps, and then the early clock gates, get delay buffers in front
# of them until they meet the tiles' registers again.
set block [ord::get_db_block]
set rebalance_tolerance 12.0

foreach library $::env(SLOW_LIB_FILES) {
  if {[string match *rgf_tile* [file tail $library]]} {
    set view [open $library]
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> ::tile_insertion
    close $view
  }
}

# Trunk tap and clock gate above a clock pin
proc clock_parents {iterm} {
  set gate ""
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gate]
    }
    set source [$driver getInst]
    set name [$source getName]
    if {[string match clock_register_tap_* $name]} {
      return [list $name $gate]
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      if {$gate eq ""} {
        set gate $name
      }
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[$source findITerm A] getNet]
    }
  }
}

# Arrivals at the slow corner, grouped by tap and by gate
proc clock_groups {} {
  set taps {}
  set gates {}
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rgf_tile"} {
      lappend tiles [expr {[get_property [get_pins "[$inst getName]/clk"] arrival_max_rise] + $::tile_insertion}]
      continue
    }
    if {![string match SDFH* $master]} continue
    set iterm [$inst findITerm CLK]
    lassign [clock_parents $iterm] tap gate
    if {$tap eq ""} continue
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    dict lappend taps $tap $arrival
    if {$gate ne ""} {
      dict lappend gates $gate $arrival
    }
  }
  return [list $taps $gates $tiles]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc report_spread {label taps tiles} {
  set all [concat {*}[dict values $taps]]
  set all [lsort -real $all]
  puts [format "Clock balance on global routes, %s: registers %.0f to %.0f ps, mean %.0f, tiles %.0f" \
    $label [lindex $all 0] [lindex $all end] [mean_of $all] [mean_of $tiles]]
}

set ::rebalance_buffers 0
proc add_rebalance_delay {pin count} {
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name clock_rebalance_$::rebalance_buffers -net_name clock_rebalance_$::rebalance_buffers
    incr ::rebalance_buffers
  }
}

# The delay of one buffer in front of a tap or gate, from the tree stage
set rebalance_step 16.0

lassign [clock_groups] taps gates tiles
set ::tile_target [mean_of $tiles]
report_spread before $taps $tiles

foreach level {tap gate} {
  for {set round 0} {$round < 2} {incr round} {
    lassign [clock_groups] taps gates tiles
    set groups [expr {$level eq "tap" ? $taps : $gates}]
    set added 0
    global_route -start_incremental
    dict for {name arrivals} $groups {
      set early [expr {$::tile_target - [mean_of $arrivals]}]
      set count [expr {int($early / $rebalance_step)}]
      if {$early <= $rebalance_tolerance || $count == 0} continue
      set pin [expr {$level eq "tap" ? "$name/A" : "$name/CLK"}]
      puts [format "Clock balance on global routes: %s %s %.1f ps early, %d delay buffers" \
        $level $name $early [expr {min($count, 4)}]]
      add_rebalance_delay $pin [expr {min($count, 4)}]
      incr added [expr {min($count, 4)}]
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {$added == 0} break
  }
}

lassign [clock_groups] taps gates tiles
report_spread after $taps $tiles
puts "Clock balance on global routes: $::rebalance_buffers delay buffers"
