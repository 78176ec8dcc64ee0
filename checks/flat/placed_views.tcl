# Netlist and placement-estimated parasitics of a placed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_NETLIST)
