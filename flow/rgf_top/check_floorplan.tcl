# Floorplan and scan targets of the placed top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(PROJECT_SDC)
set block [ord::get_db_block]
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
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set center [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

# Macros by kind, as {index orientation west south east north}
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set place [list [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    rgf_tile {
      regexp {g_tile\\?\[(\d+)\\?\]} $name -> t
      lappend tiles [list $t {*}$place]
    }
    fakeram_256x128 {
      regexp {g_buffer\\?\[(\d)\\?\]\.g_lane\\?\[(\d)\\?\]} $name -> b l
      lappend srams [list "$b$l" {*}$place]
    }
  }
}
set tiles [lsort -integer -index 0 $tiles]

# Tile rows
# Tile t sits in column t/2, south in R0 when t is even, north in MX when odd.
expect {[llength $tiles] == 16} "[llength $tiles] tiles, planned 16"
set misplaced {}
foreach tile $tiles {
  lassign $tile t orient west south east north
  set row [expr {$t % 2 == 0 ? "south" : "north"}]
  if {$row eq "south" && ($orient ne "R0" || abs($south - $core_south) > 0.01)} { lappend misplaced $t }
  if {$row eq "north" && ($orient ne "MX" || abs($north - $core_north) > 0.01)} { lappend misplaced $t }
}
expect {[llength $misplaced] == 0} "even tiles south in R0, odd tiles north in MX (wrong: $misplaced)"

set widest 0.0
set out_of_order {}
for {set t 2} {$t < [llength $tiles]} {incr t} {
  set west_neighbour [lindex $tiles [expr {$t - 2}]]
  set channel [expr {[lindex $tiles $t 2] - [lindex $west_neighbour 4]}]
  if {$channel <= 0} { lappend out_of_order $t }
  set widest [expr {max($widest, $channel)}]
}
expect {[llength $out_of_order] == 0} "tile columns in order t/2 from the west (wrong: $out_of_order)"
expect {$widest <= 12.0} [format "widest channel between tiles %.3f um, at most 12" $widest]

# Band
set band_south 0.0
set band_north $core_north
foreach tile $tiles {
  lassign $tile t orient west south east north
  if {$t % 2 == 0} { set band_south [expr {max($band_south, $north)}] } else { set band_north [expr {min($band_north, $south)}] }
}
set band [expr {$band_north - $band_south}]
expect {$band >= 95.0 && $band <= 110.0} [format "band %.2f um tall, planned about 100" $band]

# SRAM pairs
# Pair I<l> holds lane l of buffers 0 and 1 west of the center, pair G<l> lane l of
# buffers 2 and 3 east of it. The even buffer's macro is on the west, the odd one on the
# east, so both pin edges face the channel between them: MY and R0 in the I pairs, and
# R180 and MX in the G pairs, which are turned over so their read pins face north.
expect {[llength $srams] == 12} "[llength $srams] SRAMs, planned 12"
set sram_west $center
set sram_east $center
set wrong {}
foreach role {I G} buffers {{0 1} {2 3}} {
  set previous_east [expr {$role eq "I" ? 0.0 : $center}]
  for {set l 0} {$l < 3} {incr l} {
    lassign $buffers even odd
    set left [lsearch -inline -index 0 $srams "$even$l"]
    set right [lsearch -inline -index 0 $srams "$odd$l"]
    lassign $left - left_orient left_west left_south left_east left_north
    lassign $right - right_orient right_west right_south right_east right_north
    set channel [expr {$right_west - $left_east}]
    set expected [expr {$role eq "I" ? {MY R0} : {R180 MX}}]
    if {[list $left_orient $right_orient] ne $expected || $channel <= 0 || abs($left_south - $right_south) > 0.01} {
      lappend wrong "$role$l"
    }
    if {$left_south < $band_south || $left_north > $band_north || $right_south < $band_south || $right_north > $band_north} {
      lappend wrong "$role$l outside the band"
    }
    if {$left_west < $previous_east || ($role eq "I" && $right_east > $center) || ($role eq "G" && $left_west < $center)} {
      lappend wrong "$role$l out of order"
    }
    set previous_east $right_east
    set sram_west [expr {min($sram_west, $left_west)}]
    set sram_east [expr {max($sram_east, $right_east)}]
  }
}
expect {[llength $wrong] == 0} "pairs I0 I1 I2 west (MY facing R0) and G0 G1 G2 east (R180 facing MX) of the center (wrong: $wrong)"

# Middle channel
set channel_west 0.0
set channel_east [microns [$die xMax]]
foreach tile $tiles {
  lassign $tile t orient west south east north
  if {$t % 2 != 0} continue
  if {$east <= $center} { set channel_west [expr {max($channel_west, $east)}] }
  if {$west >= $center} { set channel_east [expr {min($channel_east, $west)}] }
}

# Ports
# Each group of ports must lie on its edge within its span, on the layer given.
set groups [list \
  {s_axis_* apb_* irq} south M7 [microns [$die xMin]] $sram_west \
  {m_axis_*} south M7 $sram_east [microns [$die xMax]] \
  {clk rst_n pclk presetn} south M7 $channel_west $channel_east \
  {scan_in* scan_en test_mode} west M4 $band_south $band_north \
  {scan_out*} east M4 $band_south $band_north]
set stray {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group ""
  foreach {patterns side layer low high} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set group [list $side $layer $low $high] }
    }
  }
  if {$group eq ""} {
    lappend stray $name
    continue
  }
  lassign $group side layer low high
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $side {
        south { set ok [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}] }
        west { set ok [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}] }
        east { set ok [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}] }
      }
      if {!$ok || [[$box getTechLayer] getName] ne $layer} {
        lappend stray $name
      }
    }
  }
  incr counted
}
expect {[llength $stray] == 0} "$counted ports on their planned edge, span and layer (wrong: [lrange $stray 0 5])"

# Routing layers
# Signals route on M2 to M7. M8 and M9 carry only the supply mesh, whose M9 straps are
# the supply pins. The rails also get pins where they meet the die edge.
expect {$::env(MAX_ROUTING_LAYER) eq "M7"} "routing ends on $::env(MAX_ROUTING_LAYER), planned M7"
set high_signals {}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { lappend high_signals [$net getName] }
    }
  }
  foreach sbox [concat {*}[lmap swire [$net getSWires] {$swire getWires}]] {
    if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getRoutingLevel] > 7} { lappend high_signals [$net getName] }
  }
}
set high_signals [lsort -unique $high_signals]
expect {[llength $high_signals] == 0} "no signal wire above M7 ([llength $high_signals] nets: [lrange $high_signals 0 3])"
expect {"M9" in $supply_layers} "supply pins on [lsort -unique $supply_layers], the M9 straps among them"

# Scan
# Every flop is a scan flop, and the top's own chains (scan_in 96 to 111) hold at most
# 600 flops each and never mix clocks.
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

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
  if {[string match SDF* $name]} { incr scan_flops }
}
expect {$flops > 0 && $scan_flops == $flops} "$scan_flops of $flops flops are scan flops"

set pclk_flops [lmap cell [all_registers -clock pclk -cells] {get_full_name $cell}]
for {set chain 96} {$chain <= 111} {incr chain} {
  set length 0
  set clock_nets {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inst [next_scan_flop $net]
  while {$inst ne "NULL" && $length <= 10000} {
    incr length
    lappend clock_nets [expr {[string map {\\ {}} [$inst getName]] in $pclk_flops ? "pclk" : "clk"}]
    set inst [next_scan_flop [[$inst findITerm QN] getNet]]
  }
  set clocks [lsort -unique $clock_nets]
  expect {$length > 0 && $length <= 600 && [llength $clocks] == 1} "chain $chain holds $length flops on $clocks, at most 600 on one clock"
}

if {[llength $failures] > 0} {
  error "rgf_top misses [llength $failures] floorplan targets"
}
