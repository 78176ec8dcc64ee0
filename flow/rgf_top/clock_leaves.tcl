# Leaf clock buffers onto their registers

# The tree builder puts the buffers of a small gated tree near the gate, not
# near the registers. On run record "Top: threshold-voltage ECO on the padded
# route", 26 leaf buffers sat 24 to 52 um from the centre of their registers,
# and one alignment leaf drove its eleven flops, all within 15 um of each other,
# from 40 um away. The estimate read that net fast, but routed it gave 91.5 ps
# of clock slew at TT against 60. A leaf buffer that drives registers only, and
# sits more than 10 um from their centre, is moved onto it. The balancing below
# then times the longer net above it.
set block [ord::get_db_block]
set leaf_moves 0

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  # The trunks of clock.tcl are placed by design
  if {[string match clock_* [$inst getName]] || [string match pclk_* [$inst getName]]} continue

  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set loads 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {$loads == 0} continue

  set center_x [expr {$sum_x / $loads}]
  set center_y [expr {$sum_y / $loads}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y)}]
  if {$distance <= 10000} continue

  set box [$inst getBBox]
  $inst setLocation [expr {$center_x - [$box getDX] / 2}] [expr {$center_y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  puts [format "Clock leaves: %s moves %.1f um onto its %d registers" [$inst getName] [expr {$distance / 1000.0}] $loads]
  incr leaf_moves
}
detailed_placement
estimate_parasitics -placement
puts "Clock leaves: $leaf_moves leaf buffers moved"
