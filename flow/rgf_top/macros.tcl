# Tiles and SRAMs of rgf_top

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set core [[ord::get_db_block] getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Tile rows
# Names keep the netlist's escaped brackets, so the patterns allow a backslash.
# Tile t sits in column t/2, south in R0 when t is even and north mirrored when odd, so
# every tile's port edge faces the band. The end columns touch the core edges and the
# channels share what is left, with the column pitch rounded down to the M5 track pitch
# so that every tile's pins land on tracks.
set tiles [instances_of rgf_tile]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set columns [expr {[llength $tiles] / 2}]
set tile_pitch [expr {floor(($core_width - $tile_width - 0.1) / ($columns - 1) / 0.048) * 0.048}]

foreach tile $tiles {
  regexp {g_tile\\?\[(\d+)\\?\]} [$tile getName] -> t
  set x [expr {$core_west + ($t / 2) * $tile_pitch}]
  if {$t % 2 == 0} {
    place_macro -macro_name [$tile getName] -location [list $x $core_south] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list $x [expr {$core_south + $core_height - $tile_height}]] -orientation MX
  }
}

# SRAM pairs
# Pair I<l> holds lane l of buffers 0 and 1 west of the center, pair G<l> lane l of
# buffers 2 and 3 east of it. The even buffer's macro is mirrored, so both pin edges face
# the pair channel, and I2 and G0 flank the alignment gap.
# The read data pins sit in the lower half of the pin edge. The G pairs are also turned
# over (R180 and MX), so that their read data leaves into the north strip and the I
# pairs' into the south one, instead of all twelve read ports loading the south strip.
set pair_channel 12.0
set center_gap 24.0
set srams [instances_of fakeram_256x128]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set pair_width [expr {2 * $sram_width + $pair_channel}]
set center [expr {$core_west + $core_width / 2}]
set sram_y [expr {$core_south + ($core_height - $sram_height) / 2}]

foreach sram $srams {
  regexp {g_buffer\\?\[(\d)\\?\]\.g_lane\\?\[(\d)\\?\]} [$sram getName] -> b l
  if {$b < 2} {
    set pair_x [expr {$center - $center_gap / 2 - (3 - $l) * $pair_width}]
  } else {
    set pair_x [expr {$center + $center_gap / 2 + $l * $pair_width}]
  }
  set west_orient [expr {$b < 2 ? "MY" : "R180"}]
  set east_orient [expr {$b < 2 ? "R0" : "MX"}]
  if {$b % 2 == 0} {
    place_macro -macro_name [$sram getName] -location [list $pair_x $sram_y] -orientation $west_orient
  } else {
    place_macro -macro_name [$sram getName] -location [list [expr {$pair_x + $sram_width + $pair_channel}] $sram_y] -orientation $east_orient
  }
}

# Channel blockages
# Global placement would pull band logic down into the channels between tiles, where its
# wires leave only through the channel mouth. Soft blockages keep it in the band and still
# let repair and the clock tree put buffers there.
for {set c 0} {$c < $columns - 1} {incr c} {
  set left [expr {$core_west + $c * $tile_pitch + $tile_width}]
  set right [expr {$core_west + ($c + 1) * $tile_pitch}]
  set north [expr {$core_south + $core_height}]
  create_blockage -region [list $left $core_south $right [expr {$core_south + $tile_height}]] -soft
  create_blockage -region [list $left [expr {$north - $tile_height}] $right $north] -soft
}

# Die-edge strips
# The row's height between the die edge and each tile row holds a few horizontal tracks
# that the global router would fill with port wires running along the edge. Obstructions
# on M2 to M6 close them, so that south ports go straight north on M7. They stop 36 nm
# short of the core, clear of the first row's rail.
set tech [ord::get_db_tech]
set die [[ord::get_db_block] getDieArea]
set clearance 36
foreach layer {M2 M3 M4 M5 M6} {
  odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [expr {[$core yMin] - $clearance}]
  odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] \
    [$die xMin] [expr {[$core yMax] + $clearance}] [$die xMax] [$die yMax]
}
