# Floorplan and scan targets of a placed level

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set failures {}

proc expect {condition message} {
  upvar failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Placed utilization, with taps and macros as sign-off counts it
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]

# Pin edges and layers, as {name side layer x y} for every signal pin
set pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= [$die yMax] - [$box getDY]} {
        set side north
      } elseif {$y <= [$die yMin] + [$box getDY]} {
        set side south
      } elseif {$x <= [$die xMin] + [$box getDX]} {
        set side west
      } else {
        set side east
      }
      lappend pins [list [$bterm getName] $side $layer [microns $x] [microns $y]]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]

proc pin_x {name} {
  upvar pins pins
  return [lindex [lsearch -exact -inline -index 0 $pins $name] 3]
}

# Scan chains, traced from each scan_in port to the next SI pin, through
# any buffers that repair put in between
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return "NULL"
}

proc trace_chain {scan_in} {
  set flops {}
  set inst [next_scan_flop [$scan_in getNet]]
  while {$inst ne "NULL"} {
    if {$inst in $flops} {
      error "scan chain from [$scan_in getName] loops at [$inst getName]"
    }
    lappend flops $inst
    set inst [next_scan_flop [[$inst findITerm QN] getNet]]
  }
  return $flops
}

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
}

switch -- $level {
  rgf_tile {
    # Outline
    # The outline is sized for 58% in the routed tile. Scan is already in at
    # placement, and repair and the clock tree add 8 to 24% from here.
    set planned 58.0
    expect {$utilization <= $planned && $utilization >= $planned / 1.24} \
      [format "placed utilization %.1f%% lies between %.1f%% and %.1f%%" $utilization [expr {$planned / 1.24}] $planned]
    set aspect [expr {$die_height / $die_width}]
    expect {abs($aspect - 2.0) <= 0.05} [format "height is %.3f times the width, planned 2" $aspect]

    # Routing layers
    expect {$::env(MAX_ROUTING_LAYER) eq "M6"} "routing ends on $::env(MAX_ROUTING_LAYER), planned M6"
    expect {$supply_layers eq "M6"} "supply pins on $supply_layers, planned M6"

    # Pin sides and layers
    set stray {}
    foreach pin $pins {
      lassign $pin name side layer
      if {$side ne "north" || $layer ne "M5"} {
        lappend stray $name
      }
    }
    expect {[llength $stray] == 0} "every signal pin on M5 along the north edge [lrange $stray 0 4]"
    set middle [expr {$die_width / 2}]
    expect {abs([pin_x clk] - $middle) <= 0.5} [format "clk at %.2f um, the middle is %.2f um" [pin_x clk] $middle]

    # Pixel order
    # Pixel k of the window is bits 16k to 16k+15 of win_i and win_g, and
    # center_g belongs to pixel 2. Each pixel's pins must lie west of the next.
    set previous_east -1.0
    set in_order 1
    for {set pixel 0} {$pixel < 5} {incr pixel} {
      set xs {}
      for {set bit [expr {16 * $pixel}]} {$bit < 16 * ($pixel + 1)} {incr bit} {
        lappend xs [pin_x "win_i\[$bit\]"] [pin_x "win_g\[$bit\]"]
      }
      if {$pixel == 2} {
        for {set bit 0} {$bit < 16} {incr bit} {
          lappend xs [pin_x "center_g\[$bit\]"]
        }
      }
      set xs [lsort -real $xs]
      if {[lindex $xs 0] <= $previous_east} {
        set in_order 0
      }
      set previous_east [lindex $xs end]
    }
    expect {$in_order} "window pixels 0 to 4 from west to east"

    # Scan
    expect {$flops > 0 && $scan_flops == $flops} "$scan_flops of $flops flops are scan flops"
    set chained 0
    for {set chain 0} {$chain < 6} {incr chain} {
      set length [llength [trace_chain [$block findBTerm "scan_in\[$chain\]"]]]
      incr chained $length
      expect {$length <= 600} "chain $chain holds $length flops, at most 600"
    }
    expect {$chained == $scan_flops} "the chains hold $chained of $scan_flops scan flops"
  }
  default {
    error "no floorplan targets for $level"
  }
}

if {[llength $failures] > 0} {
  error "$level misses [llength $failures] floorplan targets"
}
