# Filter tile, OpenROAD-flow-scripts settings from the clock tree on

# Clock tree
# The tree starts at the root gate that flow/rgf_tile/clock.tcl places under
# the clock pin, and is built of large LVT buffers.
export PRE_CTS_TCL = $(TILE_FLOW)/clock.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
