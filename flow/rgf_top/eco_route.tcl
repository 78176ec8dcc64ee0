# Detailed route of the slew ECO (eco_split.tcl)

# Every attempt starts from the split database in a session of its own: after
# DRT-1231 (a pin without access) the router did not recover in the same
# session in earlier ECO routes (run record "Top: the 58% outline"). The make
# rule starts the list of such pins from flow/rgf_top/eco_route_clear.txt
# (those that stopped earlier runs) and adds the pin that stops an attempt;
# every attempt also routes again the nets of every cell within 1 um of a
# listed pin. The fourth attempt routes every signal net again from its guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
set block [ord::get_db_block]

proc destroy_wire {net} {
  if {[$net getSigType] in {POWER GROUND}} return
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set unreachable_file $::env(RESULTS_DIR)/5_4_eco_unreachable.txt
set unreachable {}
if {[file exists $unreachable_file]} {
  set file [open $unreachable_file]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend unreachable $line
    }
  }
  close $file
}

set cleared 0
foreach pin $unreachable {
  set name [string range $pin 0 [string last / $pin]-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO route: no instance for pin $pin"
  }
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - 1000 || [$other_box xMin] > [$box xMax] + 1000} continue
    if {[$other_box yMax] < [$box yMin] - 1000 || [$other_box yMin] > [$box yMax] + 1000} continue
    if {[[$other getMaster] isBlock]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        destroy_wire $net
        incr cleared
      }
    }
  }
}
puts "ECO route: attempt $::env(ECO_ATTEMPT), [llength $unreachable] unreachable pins so far, $cleared net wires cleared"

if {$::env(ECO_ATTEMPT) >= 4} {
  puts "ECO route: every signal net is routed again from its guides"
  foreach net [$block getNets] {
    destroy_wire $net
  }
}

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
