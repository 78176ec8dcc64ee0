# Timing ECO on the routed top

# The route stage keeps its own result as 5_route_routed.odb, and every ECO run
# starts from it, so the stage gives the same database whenever it is repeated.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Routed parasitics, extracted by eco_extract.tcl
read_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef

proc report_slacks {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 0
}
report_slacks before

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# Slew and capacitance first: nets that global route had rebuilt after its
# own repair came back from the router far longer than estimated (1.4 ns of
# slew on one table-bus bit). Then setup, and hold with the margin of the
# clock tree stage. Hold buffers go on the side branches of each net, so they
# do not touch the setup paths that were just repaired.
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement

# Wires of every net whose pins were added, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
# Nets with a marker left by detailed routing
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  foreach source [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
close $report
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

# Detailed route of the changed nets, then fill and supplies
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Slack after the reroute
# Extraction comes after the database is written, for the reason given in
# eco_extract.tcl.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_slacks after
