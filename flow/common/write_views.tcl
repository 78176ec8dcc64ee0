# Timing and abstract views of a level, for one corner

set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}

# The platform's typical set holds standard cells only, so the macros' typical
# views come in by name.
if {$corner eq "typical" && [info exists ::env(VIEW_TYPICAL_MACROS)]} {
  foreach library $::env(VIEW_TYPICAL_MACROS) {
    read_liberty $library
  }
}
read_db $::env(VIEW_ODB)

# The views are written without port drivers, because write_timing_model
# would add the clock driver's delay to every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# The arcs must carry the level's own clock tree, which the insertion delay in
# the view also states. With ideal clocks the fast view gave 55 ps from clk to
# pix_data against 166 ps of insertion, and the top, balanced to the tiles'
# registers, missed hold on every tile output by some 200 ps.
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
