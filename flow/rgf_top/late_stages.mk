# rgf_top, OpenROAD-flow-scripts settings from the clock tree on

# Clock tree
# flow/rgf_top/clock.tcl builds the trunks and gives the tree builder the nets
# below them, and flow/rgf_top/post_cts.tcl balances the groups of sinks to
# the tiles' registers before timing repair.
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Repair after the tree and at global route leaves 20 ps of setup in hand. On the
# databases of run record "Top: slices take the table bus, chains by clock group", a
# tenth of the endpoints within 100 ps of failing read 17 ps or more worse routed than
# at global route, though the median moved 5.7 ps the other way.
export SETUP_SLACK_MARGIN = 20

# Global route
export FASTROUTE_TCL = $(TOP_FLOW)/route_settings.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
