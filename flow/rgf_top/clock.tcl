# Top clock tree, before the tree builder

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set ::buffer_master [$db findMaster BUFx16f_ASAP7_75t_L]

source $::env(COMMON_FLOW)/clock_gates.tcl
source $::env(TOP_FLOW)/clock_gate_clone.tcl

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Adds a clock buffer at x, y (dbu) driving a new net, and returns the net
proc add_clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  $inst setLocation [expr {int($x - [$::buffer_master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

# Band
# The band lies between the tiles' pin edges. Its middle row holds the SRAMs
# in pairs, with a channel inside each pair and the alignment gap at the
# center.
set tiles [macros_of rgf_tile]
set band_south 0
set band_north [[$block getDieArea] yMax]
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$tile getOrient] eq "R0"} {
    set band_south [expr {max($band_south, [$box yMax])}]
  } else {
    set band_north [expr {min($band_north, [$box yMin])}]
  }
}
set band_middle [expr {($band_south + $band_north) / 2}]

set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [macros_of fakeram_256x128]]
set ::sram_spans {}
foreach sram $srams {
  lappend ::sram_spans [list [[$sram getBBox] xMin] [[$sram getBBox] xMax]]
}
set pair_channels {}
foreach {west east} $::sram_spans {
  lappend pair_channels [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}

proc over_sram {x} {
  foreach span $::sram_spans {
    if {$x > [lindex $span 0] - 2000 && $x < [lindex $span 1] + 2000} {
      return 1
    }
  }
  return 0
}

proc nearest {x candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $x) < abs($best - $x)} {
      set best $candidate
    }
  }
  return $best
}

# Clock entry and root
# clk enters at the middle of the south edge and climbs the channel between
# the middle tile columns. The root buffer stands in the alignment gap.
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
lassign [pin_center [lindex [[$block findBTerm clk] getBPins] 0]] entry_x entry_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set entry_net [add_clock_buffer clock_entry $entry_x [expr {$entry_y + 2 * $row_height}] $clock_net]
set root_net [add_clock_buffer clock_root $entry_x $band_middle $entry_net]

# Tile trunk
# One tap per tile column, in the south strip under the column's clock pins,
# drives the clock pins of its two tiles. The tiles' registers sit some
# 300 ps behind their pins, so this trunk has no other load and leads the
# register trunk.
set columns {}
foreach iterm $sinks {
  if {[[$iterm getInst] getMaster] ne [[lindex $tiles 0] getMaster]} continue
  lassign [pin_center $iterm] x y
  dict lappend columns $x $iterm
}
set column_xs [lsort -integer [dict keys $columns]]
set middle [expr {[llength $column_xs] / 2}]
set spine_y [expr {$band_south + 2 * $row_height}]
foreach side {west east} half [list [lrange $column_xs 0 $middle-1] [lrange $column_xs $middle end]] {
  set spine_x [nearest [expr {([lindex $half 0] + [lindex $half end]) / 2}] $pair_channels]
  set spine_net [add_clock_buffer clock_tile_spine_$side $spine_x $band_middle $root_net]
  foreach x $half {
    set tap_net [add_clock_buffer clock_tile_tap_[lsearch $column_xs $x] $x $spine_y $spine_net]
    foreach iterm [dict get $columns $x] {
      $iterm connect $tap_net
    }
  }
}

# Register trunk
# The top's own registers, clock gates and SRAM gates hang on taps along the
# middle of the band: one at every tile column that is clear of the SRAMs,
# and one in every pair channel, which also serves a column above it. The
# trunk starts at clock_register_root, where the balancing after the tree
# adds delay until the registers meet the tiles' registers.
set tap_xs {}
foreach x $column_xs {
  if {[over_sram $x]} {
    set x [nearest $x $pair_channels]
  }
  if {$x ni $tap_xs} {
    lappend tap_xs $x
  }
}
foreach x $pair_channels {
  if {$x ni $tap_xs} {
    lappend tap_xs $x
  }
}
set tap_xs [lsort -integer $tap_xs]

set register_root_net [add_clock_buffer clock_register_root $entry_x $band_middle $root_net]
set tap_nets {}
set middle [expr {[llength $tap_xs] / 2}]
foreach side {west east} half [list [lrange $tap_xs 0 $middle-1] [lrange $tap_xs $middle end]] {
  set spine_x [nearest [expr {([lindex $half 0] + [lindex $half end]) / 2}] $pair_channels]
  set spine_net [add_clock_buffer clock_register_spine_$side $spine_x $band_middle $register_root_net]
  foreach x $half {
    dict set tap_nets $x [add_clock_buffer clock_register_tap_[lsearch $tap_xs $x] $x $band_middle $spine_net]
  }
}

foreach iterm $sinks {
  if {[$iterm getNet] ne "NULL"} continue
  lassign [pin_center $iterm] x y
  $iterm connect [dict get $tap_nets [nearest $x $tap_xs]]
}
puts "Clock trunk: [llength $column_xs] tile taps, [llength $tap_xs] register taps,\
  [llength $sinks] sinks moved"

# pclk trunk
# pclk enters beside clk at the south middle, while most of its registers sit in the
# band's west end with the APB bridge. Left to the tree builder, one net of nine of them
# spanned 174 um and broke the clock slew limit. The trunk climbs to the alignment gap
# and runs west (or east) from pair channel to pair channel. Every 40 um square that
# holds pclk sinks gets a tap beside its sink nearest to the square's centroid, fed from
# the last trunk stop before it.
set pclk_port [$block findBTerm pclk]
set pclk_net [$pclk_port getNet]
set pclk_sinks [$pclk_net getITerms]
foreach iterm $pclk_sinks {
  $iterm disconnect
}
lassign [pin_center [lindex [$pclk_port getBPins] 0]] pclk_x pclk_y
set pclk_entry_net [add_clock_buffer pclk_entry $pclk_x [expr {$pclk_y + 2 * $row_height}] $pclk_net]
set pclk_root_net [add_clock_buffer pclk_root $pclk_x $band_middle $pclk_entry_net]

set square [expr {40 * $units}]
set groups {}
foreach iterm $pclk_sinks {
  lassign [pin_center $iterm] x y
  dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" $iterm
}

set west_end [lindex $::sram_spans 0 0]
set east_end [lindex $::sram_spans end 1]
set west_stops {}
set east_stops {}
foreach x $pair_channels {
  if {$x < $pclk_x} {
    lappend west_stops $x
  } else {
    lappend east_stops $x
  }
}
set west_stops [lsort -integer -decreasing $west_stops]
set east_stops [lsort -integer $east_stops]
lappend west_stops [expr {$west_end / 2}]
lappend east_stops [expr {($east_end + [[$block getDieArea] xMax]) / 2}]
set stop_nets [dict create]

# Net of the last trunk stop on the way from the root to x
proc pclk_stop_net {x} {
  upvar 1 west_stops west_stops east_stops east_stops stop_nets stop_nets
  upvar 1 pclk_x pclk_x band_middle band_middle pclk_root_net pclk_root_net
  if {$x < $pclk_x} {
    set stops $west_stops
    set side west
  } else {
    set stops $east_stops
    set side east
  }
  set net $pclk_root_net
  foreach stop $stops {
    if {($side eq "west" && $stop < $x) || ($side eq "east" && $stop > $x)} break
    if {![dict exists $stop_nets $stop]} {
      dict set stop_nets $stop [add_clock_buffer pclk_trunk_[dict size $stop_nets] $stop $band_middle $net]
    }
    set net [dict get $stop_nets $stop]
  }
  return $net
}

set pclk_taps 0
dict for {key members} $groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $members]}]
  set center_y [expr {$sum_y / [llength $members]}]
  set best [lindex $members 0]
  set best_distance 1e12
  foreach iterm $members {
    lassign [pin_center $iterm] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  lassign [pin_center $best] tap_x tap_y
  set tap_net [add_clock_buffer pclk_tap_$pclk_taps $tap_x $tap_y [pclk_stop_net $center_x]]
  foreach iterm $members {
    $iterm connect $tap_net
  }
  incr pclk_taps
}
puts "pclk trunk: [dict size $stop_nets] stops, $pclk_taps taps, [llength $pclk_sinks] sinks moved"

# Tree builder
# It builds below every trunk tap and clock gate, and balances the whole
# tree at once, the tiles counted with the insertion delay in their timing
# views. Given the tap nets alone (-clk_nets) it balanced each tap and gate
# on its own, and the top's register groups spread over 260 ps.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L]

detailed_placement
set_wire_rc -clock -layer M5
