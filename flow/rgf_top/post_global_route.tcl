# After global route

# The stage repairs timing and then routes the changed nets again, and that last
# incremental route can take a far longer way than the repair had timed. In run record
# "Top: slices take the table bus, chains by clock group" the table-bus bit tbl_data[21]
# read -2.3 ps after repair and -468 ps on the final guides. One more round times the
# final guides, repairs what they broke and routes the changed nets once more.
estimate_parasitics -global_routing
puts "Global route, final guides before the second round"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 0

source $::env(TOP_FLOW)/clock_rebalance.tcl

global_route -start_incremental
source $::env(TOP_FLOW)/port_clock.tcl
detailed_placement
global_route -end_incremental

# The port constraints' reference register was picked when the constraints were
# read at the tree stage. On the global routes of run record "Top:
# threshold-voltage ECO on the padded route" it had moved 15 ps off the mean, so
# the repair below met hold against a reference that sign-off no longer picks
# and the scan inputs read up to 19 ps short there. They are read again here.
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The stage clears SETUP_SLACK_MARGIN, so its repair ran with none. This round takes
# the 20 ps of the clock tree stage.
#
# Slew is repaired to 25% under the limit. The eight pins that sign-off of run record
# "Top: threshold-voltage ECO on the padded route" found over 0.32 ns read 13 to 32%
# more routed than on these global routes (place11617/Y 256 ps here, 339 ps routed).
repair_design -slew_margin 25 -verbose
repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_second_round.rpt

estimate_parasitics -global_routing
puts "Global route, after the second round"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 0
