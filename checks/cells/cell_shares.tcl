# SLVT share and gated-flop share of the whole design

foreach library $::env(CELL_LIBERTY) {
  read_liberty $library
}

set slvt_limit 32.0
set gated_limit 95.0

# Walks back from a flop's clock pin through buffers, inverters and clock
# gates. Gives gated or ungated when a port is reached, or the cell that
# stopped the walk. The result is kept for each net passed, because flops
# share their nets. A net above a gate is not gated by it.
proc clock_source {pin} {
  global net_sources
  set visited {}
  set gates 0

  while 1 {
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[dict exists $net_sources $net_name]} {
      set source [dict get $net_sources $net_name]
      break
    }
    lappend visited $net_name $gates

    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      set source ungated
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set source "no single driver on $net_name"
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set library_cell [get_lib_cells -quiet */$master]

    if {[string match ICGx*_ASAP7_75t_* $master]} {
      incr gates
      set pin [get_pins [get_full_name $cell]/CLK]
    } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      set source "driven by $master"
      break
    }
  }

  foreach {net_name gates_below} $visited {
    set result $source
    if {$gates > $gates_below && $source in {gated ungated}} {
      set result gated
    }
    dict set net_sources $net_name $result
  }
  if {$gates > 0 && $source in {gated ungated}} {
    return gated
  }
  return $source
}

# Counts the level's standard cells, SLVT cells and flops by clock source
proc count_level {level} {
  global net_sources
  set net_sources [dict create]
  set counts [dict create cells 0 slvt 0 physical 0 flops 0 gated 0 tiles 0]

  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq "rgf_tile"} {
      dict incr counts tiles
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $master]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
      dict incr counts cells
      if {$flavor eq "SL"} {
        dict incr counts slvt
      }
    }
  }

  set other {}
  foreach flop [all_registers -edge_triggered -cells] {
    set library_cell [get_lib_cells */[get_property $flop ref_name]]
    if {[get_property $library_cell is_memory]} {
      continue
    }
    dict incr counts flops
    set clock_pin [get_pins -of_objects $flop -filter "is_register_clock"]
    set source [clock_source $clock_pin]
    if {$source eq "gated"} {
      dict incr counts gated
    } elseif {$source ne "ungated"} {
      lappend other "[get_full_name $flop] ($source)"
    }
  }

  if {[dict get $counts cells] == 0 || [dict get $counts flops] == 0} {
    error "$level: no standard cells or no flops found"
  }
  dict with counts {
    puts [format "%-6s %7d cells, %6d SLVT, %5d physical-only left out, %5d flops, %5d gated, %2d tiles" \
            $level $cells $slvt $physical $flops $gated $tiles]
  }
  foreach line [lrange $other 0 9] {
    puts "$level: clock not from a port: $line"
  }
  return $counts
}

proc percent {part whole} {
  return [expr {100.0 * $part / $whole}]
}

proc report {name figure relation limit} {
  set pass [expr "$figure $relation $limit"]
  puts [format "CHECK %s %.2f%% %s%.0f%% %s" $name $figure $relation $limit [expr {$pass ? "PASS" : "FAIL"}]]
  return $pass
}

# Top first, with the tile a black box
read_verilog $::env(TOP_NETLIST)
link_design rgf_top
set top [count_level rgf_top]

read_verilog $::env(TILE_NETLIST)
link_design rgf_tile
set tile [count_level rgf_tile]

# Whole design from the top and its placed tiles
set tiles [dict get $top tiles]
if {$tiles == 0} {
  error "rgf_top places no rgf_tile"
}
foreach key {cells slvt flops gated} {
  set design_$key [expr {[dict get $top $key] + $tiles * [dict get $tile $key]}]
}
puts [format "design %7d cells, %6d SLVT, %5d flops, %5d gated, from the top and %d tiles" \
        $design_cells $design_slvt $design_flops $design_gated $tiles]

set passed 1
set passed [expr {[report slvt_share [percent $design_slvt $design_cells] <= $slvt_limit] && $passed}]
set passed [expr {[report gated_flops_tile [percent [dict get $tile gated] [dict get $tile flops]] >= $gated_limit] && $passed}]
set passed [expr {[report gated_flops_top [percent [dict get $top gated] [dict get $top flops]] >= $gated_limit] && $passed}]
set passed [expr {[report gated_flops_design [percent $design_gated $design_flops] >= $gated_limit] && $passed}]
exit [expr {$passed ? 0 : 1}]
