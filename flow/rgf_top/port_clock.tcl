# Port registers' clock on the global routes

# Sign-off times the ports against the mean clock arrival of the top's registers
# and holds every register on a port path to within 45.5 ps (5% of the period)
# of that mean, at every corner. The scan ports count as ports, so the first and
# last flop of every chain are port registers too. The routed top of run record
# "Top: threshold-voltage ECO on the padded route" left the clk reset
# synchronizer's output flop 52.0 ps late at SS, where the global routes had
# read it 46.6 ps late. A port register more than 35 ps off the mean on the global routes (whose group
# offsets were within 15 ps of the routed ones) moves to the leaf clock net
# within 60 um whose registers sit nearest the mean, if that leaf hangs below
# the same clock gate (or the same ungated trunk) and brings it at least 10 ps
# closer. Done here, the changed nets go through detailed routing once, with the
# rest; as an ECO on the routed top it cost a second detailed route of the
# whole die.
#
# A register far from the rest of its leaf gets a slow clock edge. On the same
# route, 14 clock pins read over 60 ps at TT, up to 91.5 ps at an alignment
# flop whose leaf's eleven flops read about 120 ps at SS on the global routes. A register whose clock
# pin reads over 65 ps at SS moves to the nearest leaf below the same gate that
# arrives within 15 ps of its own, or gets a buffer beside it.
#
# Every buffer goes in before the first move. The resizer stopped with EST-0104
# (inconsistent parasitics state) on a buffer inserted after a move, even with
# the estimate made again in between.
set block [ord::get_db_block]
set buffers {}
set moves {}
set handled {}

# Late arrival at the slow corner, the worst of the session's corners
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The clock gate above a clock net, or the port for an ungated one
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Mean of the top's clk registers
set pclk_registers [lmap cell [all_registers -clock pclk -cells] {get_full_name $cell}]
set sum 0.0
set count 0
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string map {\\ {}} [$inst getName]] in $pclk_registers} continue
  set pin [get_pins "[$inst getName]/CLK"]
  set arrival [late_arrival $pin]
  set sum [expr {$sum + $arrival}]
  incr count
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $arrival
}
set mean [expr {$sum / $count}]

# Registers on port paths
# Setup to scan_out is left out in this mode, so the last flops of the chains are
# found by their hold paths.
set port_registers {}
foreach path [find_timing_paths -from [get_ports {s_axis_t* m_axis_tready}] -path_delay max \
    -group_path_count 2000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -from [get_ports {scan_in[*]}] -path_delay min \
    -group_path_count 2000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach {ports delay} {{m_axis_t* s_axis_tready} max {scan_out[*]} min} {
  foreach path [find_timing_paths -to [get_ports $ports] -path_delay $delay \
      -group_path_count 2000 -endpoint_path_count 200] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

set moved 0
foreach name [dict keys $port_registers] {
  # The database keeps the netlist's escaped brackets
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string map {\\ {}} $name] in $pclk_registers} continue
  set clock_pin [$inst findITerm CLK]
  set arrival [late_arrival [get_pins "$name/CLK"]]
  set off [expr {abs($arrival - $mean)}]
  if {$off <= 35.0} continue

  lassign [$clock_pin getAvgXY] found x y
  set net [$clock_pin getNet]
  set root [clock_root $net]
  set best NULL
  set best_off $off
  dict for {leaf arrivals} $leaves {
    if {$leaf eq [$net getName]} continue
    set candidate [$block findNet $leaf]
    set leaf_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set leaf_off [expr {abs($leaf_arrival - $mean)}]
    if {$leaf_off > $best_off - 10.0} continue
    set near 0
    foreach iterm [$candidate getITerms] {
      lassign [$iterm getAvgXY] found other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) < 60000} {
        set near 1
        break
      }
    }
    if {!$near || [clock_root $candidate] ne $root} continue
    set best $candidate
    set best_off $leaf_off
  }
  # Without a nearer leaf, a late register takes its clock one buffer further up
  # its leaf, and an early one gets a buffer of its own in front of its clock pin.
  if {$best eq "NULL" && $arrival > $mean} {
    set leaf_driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
      set parent [[$leaf_driver findITerm A] getNet]
      set parent_arrival [late_arrival [get_pins "[$leaf_driver getName]/A"]]
      if {abs($parent_arrival - $mean) < $off - 10.0} {
        set best $parent
        set best_off [expr {abs($parent_arrival - $mean)}]
      }
    }
  }
  if {$best eq "NULL" && $arrival < $mean} {
    set count [expr {max(1, round(($off - 10.0) / 20.0))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      lappend buffers [list "$name/CLK" BUFx2_ASAP7_75t_R $x $y port_clock_delay]
    }
    puts [format "Port clock: port register %s %+.1f ps off the mean gets %d delay buffers" $name [expr {$arrival - $mean}] $count]
    dict set handled $inst 1
    incr moved
    continue
  }
  if {$best eq "NULL"} {
    puts [format "Port clock: port register %s %+.1f ps off the mean, no nearer leaf" $name [expr {$arrival - $mean}]]
    continue
  }
  puts [format "Port clock: port register %s %+.1f ps off the mean moves from %s to %s (about %+.1f ps)" \
    $name [expr {$arrival - $mean}] [$net getName] [$best getName] $best_off]
  lappend moves [list $clock_pin $best]
  dict set handled $inst 1
  incr moved
}
puts [format "Port clock: clk registers' mean arrival %.1f ps at SS, %d port registers moved" $mean $moved]

# Registers far from their leaf
set strays 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string map {\\ {}} [$inst getName]] in $pclk_registers || [dict exists $handled $inst]} continue
  set pin [get_pins "[$inst getName]/CLK"]
  if {[get_property $pin slew_max_rise] <= 65.0} continue

  set clock_pin [$inst findITerm CLK]
  lassign [$clock_pin getAvgXY] found x y
  set net [$clock_pin getNet]
  set root [clock_root $net]
  set arrival [late_arrival $pin]
  set best NULL
  set best_distance 20000
  dict for {leaf arrivals} $leaves {
    if {$leaf eq [$net getName]} continue
    set leaf_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {abs($leaf_arrival - $arrival) > 15.0} continue
    set candidate [$block findNet $leaf]
    if {[clock_root $candidate] ne $root} continue
    foreach iterm [$candidate getITerms] {
      lassign [$iterm getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  # Without a leaf near it, the register gets a buffer beside it, which drives
  # its short wire from the end of the long one.
  if {$best eq "NULL"} {
    puts [format "Port clock: register %s reads %.1f ps of clock slew, gets a buffer" [$inst getName] [get_property $pin slew_max_rise]]
    lappend buffers [list [get_full_name $pin] BUFx4_ASAP7_75t_R $x $y port_clock_repeater]
    incr strays
    continue
  }
  puts [format "Port clock: register %s reads %.1f ps of clock slew, moves from %s to %s %.1f um away" \
    [$inst getName] [get_property $pin slew_max_rise] [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
  lappend moves [list $clock_pin $best]
  incr strays
}
puts "Port clock: $strays registers moved to a nearer leaf"

# Buffers, then moves
set count 0
foreach buffer $buffers {
  lassign $buffer pin cell x y prefix
  set load [get_pins $pin]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load] -load_pins $load \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
  incr count
}
set clock_net_names {}
foreach move $moves {
  lassign $move clock_pin net
  lappend clock_net_names [[$clock_pin getNet] getName] [$net getName]
  $clock_pin disconnect
  $clock_pin connect $net
}

# Leaf buffers left without a register
# When every register of a leaf moves, its buffer drives a net that global route
# gives no guide, and detailed routing stops on DRT-0222 at that buffer's output
# (run record "Top: ECO route on the cloned top"). Such buffers are removed, up
# the tree while a net is left with its driver alone.
set removed 0
foreach name [lsort -unique $clock_net_names] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set parent [[$driver findITerm A] getNet]
    puts "Port clock: clock buffer [$driver getName] drives no register after the moves and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend clock_net_names [$parent getName]
    incr removed
    set net $parent
  }
}
puts "Port clock: $removed clock buffers removed"
