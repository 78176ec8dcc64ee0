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

# The stage clears SETUP_SLACK_MARGIN, so its repair ran with none. This round takes
# the 20 ps of the clock tree stage.
repair_design_helper
repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_second_round.rpt

estimate_parasitics -global_routing
puts "Global route, after the second round"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 0
