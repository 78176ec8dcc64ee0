# Filter tile clock tree, before the tree builder

set block [ord::get_db_block]

# Clock gates
# The root gate drives the whole tree, so it gets a four times stronger cell.
source $::env(COMMON_FLOW)/clock_gates.tcl
[$block findInst u_root_gate.u_icg] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

# Root gate under the clock pin
# Every register but four hangs behind u_root_gate, so the gate stands in
# the top row under clk and the tree builder starts the tree at its output.
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set root_gate [$block findInst u_root_gate.u_icg]
set gate_width [[$root_gate getMaster] getWidth]

set top_row [lindex [lsort -command {apply {{a b} {
  expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
}}} [$block getRows]] end]
lassign [$top_row getOrigin] row_x row_y
set site_width [[$top_row getSite] getWidth]
set sites [expr {round(double($clock_x - $gate_width / 2 - $row_x) / $site_width)}]
set units [$block getDbUnitsPerMicron]
set gate_x [expr {double($row_x + $sites * $site_width) / $units}]
set gate_y [expr {double($row_y) / $units}]
place_inst -name u_root_gate.u_icg -location [list $gate_x $gate_y] \
  -orientation [$top_row getOrient] -status FIRM
detailed_placement
puts "Root clock gate at [$root_gate getLocation]"

# Clock wires
# The tree is routed on M4 to M6, so it is estimated with M5's resistance
# (19 ohm/um) and not the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
