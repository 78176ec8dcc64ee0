# Clock insertion delay and skew of a routed level, one corner a session

set corner $::env(CLOCK_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CLOCK_SPEF)

# Register clock pins by clock
# A hardened block counts with its clock pin's arrival plus the insertion
# delay that its timing view gives for this corner.
proc view_insertion {cell} {
  set view [open [get_property [get_lib_cells */$cell] filename]]
  set text [read $view]
  close $view
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion
  return $insertion
}

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match SDF* $cell] && ![string match DFF* $cell]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
  }
}
foreach pin [get_pins -quiet -hierarchical */clk] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell ne "rgf_tile"} continue
  dict lappend arrivals clk [expr {[get_property $pin arrival_max_rise] + [view_insertion $cell]}]
}

dict for {clock times} $arrivals {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "CLOCK %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $corner $clock [llength $times] [lindex $times 0] [lindex $times end] $mean \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}
