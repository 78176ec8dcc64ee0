# Parasitics of the routed top for the timing ECO

# Extraction runs in a session of its own. In the ECO's session it left the
# wires in a form that detailed routing no longer read as routed: its first
# iteration then counted 1.1 million markers against about 200 without it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
