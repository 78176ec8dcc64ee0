# A copy of the placed top with four planted floorplan faults

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Tile 3 turned upright, tile 2 moved 1 um east (a 13 um channel), the buffer 0 macro of
# pair I1 unmirrored, and scan_out[0] moved to the west edge.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  switch -exact $name {
    {g_tile[3].u_tile} {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
    }
    {g_tile[2].u_tile} {
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 1000}] $y
    }
    {u_buffers.g_buffer[0].g_lane[1].u_sram.u_macro} {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
    }
  }
}

set pin [lindex [[$block findBTerm {scan_out[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box getDY]
set width [$box getDX]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {150000 - $height / 2}] $width [expr {150000 + $height / 2}]

write_db $::env(BAD_ODB)
