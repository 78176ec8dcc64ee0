# Detailed route of the buffer ECO (eco_split.tcl)

# Every signal net is routed again from its guides, as in the route stage. A
# route that keeps the untouched nets' wires costs as much, since the router
# assigns tracks to every guide either way, and it has stopped on DRT-1231 (a
# pin without access) at pins that no ECO had touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
set block [ord::get_db_block]

set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO route: $cleared net wires cleared"

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(TOP_FLOW)/routed_nets.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Timing and slew after the reroute. Extraction comes after the database is
# written, for the reason given in eco_extract.tcl.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "ECO after split"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 0
puts "max slew violations [sta::max_slew_violation_count]"
report_check_types -max_slew -violators
