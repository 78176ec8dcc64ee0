# Global-route settings of the top

source $::env(PLATFORM_DIR)/fastroute.tcl

# M6 is the only horizontal layer over the SRAM row and M7 the only one of either
# direction over the tiles. Both carry little but straight wires there, with no cell
# pins below, so they keep 90% of their tracks instead of the platform's 75%.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
