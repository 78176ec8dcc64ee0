# rgf_top, OpenROAD-flow-scripts settings from the clock tree on

# Clock tree
# flow/rgf_top/clock.tcl builds the trunks and gives the tree builder the nets
# below them, and flow/rgf_top/post_cts.tcl balances the groups of sinks to
# the tiles' registers before timing repair.
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Global route
export FASTROUTE_TCL = $(TOP_FLOW)/route_settings.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
