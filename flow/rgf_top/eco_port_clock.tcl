# Port registers' clock

# Sign-off times the stream ports against the mean clock arrival of the top's
# registers and holds every register on a port path to within 45.5 ps (5% of
# the period) of that mean, at every corner. In run record "Top: clock nets
# split, chains by clock leaf" the routed tree left the clk reset
# synchronizer's output flop 49 ps late at SS. A port register more than 30 ps
# off the mean at SS moves to the leaf clock net within 60 um whose registers
# sit nearest the mean, if that leaf hangs below the same clock gate (or the
# same ungated trunk) and brings it at least 10 ps closer. Both nets are routed
# again with the ECO's other changes.
set ::eco_clock_nets {}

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

# Registers on stream port paths
set port_registers {}
foreach path [find_timing_paths -from [get_ports {s_axis_t* m_axis_tready}] -path_delay max \
    -group_path_count 2000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [get_ports {m_axis_t* s_axis_tready}] -path_delay max \
    -group_path_count 2000 -endpoint_path_count 200] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set moved 0
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set arrival [late_arrival [get_pins "$name/CLK"]]
  set off [expr {abs($arrival - $mean)}]
  if {$off <= 30.0} continue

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
  if {$best eq "NULL"} {
    puts [format "ECO: port register %s %+.1f ps off the mean, no nearer leaf" $name [expr {$arrival - $mean}]]
    continue
  }
  puts [format "ECO: port register %s %+.1f ps off the mean moves from %s to %s (about %+.1f ps)" \
    $name [expr {$arrival - $mean}] [$net getName] [$best getName] $best_off]
  lappend ::eco_clock_nets $net $best
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
}
puts [format "ECO: clk registers' mean arrival %.1f ps at SS, %d port registers moved" $mean $moved]
