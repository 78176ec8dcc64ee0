# Global route of the placed top, its congestion and the load on the central cut

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TOP_FLOW)/route_settings.tcl

# The router writes the report only when some cell overflows
file delete -force $::env(REPORTS_DIR)/top_congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/top_congestion.rpt

# Central cut
# Every horizontal wire that crosses the middle of the alignment gap over the height of
# the SRAM row is counted once for each guide that spans the cut line. The SRAMs block
# M1 to M4, so the same wires continue to either side on M6 alone.
set block [ord::get_db_block]
set gap_west 0
set gap_east [$block getDieArea]
set gap_east [$gap_east xMax]
set row_south 0
set row_north 0
set center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $center} { set gap_west [expr {max($gap_west, [$box xMax])}] }
  if {[$box xMin] >= $center} { set gap_east [expr {min($gap_east, [$box xMin])}] }
  set row_south [$box yMin]
  set row_north [$box yMax]
}
set cut [expr {($gap_west + $gap_east) / 2}]

set crossings [dict create M2 0 M4 0 M6 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {![dict exists $crossings $layer]} continue
    if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] > $row_south && [$box yMin] < $row_north} {
      dict incr crossings $layer
    }
  }
}

set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set m6_tracks [expr {($row_north - $row_south) / $m6_pitch}]
set total [tcl::mathop::+ {*}[dict values $crossings]]
set report [open $::env(REPORTS_DIR)/top_central_cut.rpt w]
puts $report [format "cut at x = %.2f um, y = %.2f to %.2f um" [ord::dbu_to_microns $cut] \
  [ord::dbu_to_microns $row_south] [ord::dbu_to_microns $row_north]]
dict for {layer count} $crossings {
  puts $report [format "%s %d" $layer $count]
}
puts $report [format "total %d of %d M6 tracks over the SRAM edge (%.0f%%)" $total $m6_tracks \
  [expr {100.0 * $total / $m6_tracks}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/top_central_cut.rpt]

# Placed timing at both corners
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
