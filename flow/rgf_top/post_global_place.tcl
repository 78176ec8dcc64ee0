# After global placement

source $::env(TOP_FLOW)/scan_stitch.tcl

# Port and placement buffers come without supply connections
global_connect

source $::env(COMMON_FLOW)/check_placed.tcl
