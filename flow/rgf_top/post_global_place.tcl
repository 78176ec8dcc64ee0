# After global placement

source $::env(TOP_FLOW)/scan_stitch.tcl

# South port buffers
# Legalized next to their pins, the port buffers of the south edge landed in the channel
# rows at the die edge, and their nets then ran along the edge over the tiles, where the
# top has no horizontal layer (335 overflows in the first global route). Each buffer now
# stands at the bottom of the band straight north of its pin, which its wire reaches on M7.
set block [ord::get_db_block]
set band_south 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rgf_tile" && [$inst getOrient] eq "R0"} {
    set band_south [expr {max($band_south, [[$inst getBBox] yMax])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] > 0 || [$bterm getName] in {clk rst_n pclk presetn}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation [$box xMin] [expr {$band_south + 2 * $row_height}]
      incr moved
    }
  }
}
puts "South port buffers moved into the band: $moved"

# Port and placement buffers come without supply connections
global_connect

source $::env(COMMON_FLOW)/check_placed.tcl
