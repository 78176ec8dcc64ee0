# Before detailed routing of the top

# Supply shapes under the north tiles' pins
# An M8 strap straddles the pin edge of the north row, and the grid stacked
# vias from the band's M5 straps up to it in the 1.1 um between the last cell
# row and the tiles. Those stacks stand right under the tiles' M5 pins, and
# detailed routing kept about 130 spacing and short markers there
# (run record "Top: slices take the table bus, chains by clock group"). The M5
# straps now end just above the last rail's via, and the stacks go. Each
# strap still reaches the mesh at the other M8 straps that it crosses.
set block [ord::get_db_block]
set rows [$block getRows]
set trimmed 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "rgf_tile" || [$tile getOrient] ne "MX"} continue
  set edge [[$tile getBBox] yMin]
  set west [[$tile getBBox] xMin]
  set east [[$tile getBBox] xMax]
  set last_row 0
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMax] <= $west || [$box xMin] >= $east} continue
    if {[$box yMax] <= $edge && [$box yMax] > $last_row} {
      set last_row [$box yMax]
    }
  }
  set cut [expr {$last_row + 60}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $west || [$box xMax] > $east} continue
        if {[$box yMax] <= $cut || [$box yMax] > $edge} continue
        if {[$box yMin] < $cut} {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $cut STRIPE
        }
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
  }
}
puts "ECO: $trimmed supply shapes cut or removed under the north tiles"

