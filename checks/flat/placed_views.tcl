# Netlist and placement-estimated parasitics of a level before routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb $::env(VIEW_STAGE).sdc

estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_NETLIST)
