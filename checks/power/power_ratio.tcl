# Idle and full-load standard-cell power from the bench's activity

foreach library $::env(CELL_LIBERTY) {
  read_liberty $library
}

# The tile's netlist is read in place of its abstract to count every copy
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rgf_top
read_sdc $::env(POWER_SDC)

set tiles [get_cells -filter "ref_name == rgf_tile"]
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
puts "[llength $tiles] tiles, [llength $srams] SRAMs"
if {[llength $tiles] == 0} {
  error "no rgf_tile instance in the top"
}

# Parasitics of the routed levels, the tile's once for every copy
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
if {$::env(TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}
puts "parasitics: top [expr {$::env(TOP_SPEF) eq "" ? "none" : $::env(TOP_SPEF)}],\
  tile [expr {$::env(TILE_SPEF) eq "" ? "none" : $::env(TILE_SPEF)}]"
report_parasitic_annotation

# Every cell pin is traced, and nearly all pins must be annotated because a
# pin left out gets the tool's default activity. A trial that lost 10% of them
# (the top's own cells) read 21.7 mW idle instead of 0.95 mW.
set annotated_limit 99.5
set ratio_limit 15.0

# Standard-cell power in mW and the annotated share of pins, for the activity
# of one SAIF file. design_power gives four figures for each of the groups
# total, sequential, combinational, clock, macro and pad. Only sequential,
# combinational and clock are summed, to leave the SRAMs (macro) out.
proc window_power {run saif} {
  read_saif -scope TOP/rgf_top_tb/dut $saif

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set pins [dict create]
  foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    dict set pins $source $count
  }
  if {![dict exists $pins saif] || ![dict exists $pins unannotated]} {
    error "$run: no SAIF counts in the annotation report:\n$annotation"
  }
  set annotated [expr {100.0 * [dict get $pins saif] / [tcl::mathop::+ {*}[dict values $pins]]}]

  set power [sta::design_power [sta::cmd_scene]]
  set standard_cell [expr {1e3 * ([lindex $power 7] + [lindex $power 11] + [lindex $power 15])}]
  puts [format "%-8s %.3f mW standard cells (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW" \
          $run $standard_cell {*}[lmap index {7 11 15 19} {expr {1e3 * [lindex $power $index]}}]]
  puts [format "%-8s %d of %d pins annotated from the SAIF" $run [dict get $pins saif] [tcl::mathop::+ {*}[dict values $pins]]]
  return [list $standard_cell $annotated]
}

proc report {name figure unit relation limit} {
  set pass [expr "$figure $relation $limit"]
  puts [format "CHECK %s %.3f%s %s%s%s %s" $name $figure $unit $relation $limit $unit [expr {$pass ? "PASS" : "FAIL"}]]
  return $pass
}

lassign [window_power idle $::env(IDLE_SAIF)] idle idle_annotated
lassign [window_power workload $::env(WORKLOAD_SAIF)] full full_annotated

set passed 1
set passed [expr {[report annotated_idle $idle_annotated % >= $annotated_limit] && $passed}]
set passed [expr {[report annotated_workload $full_annotated % >= $annotated_limit] && $passed}]
set passed [expr {[report idle_power $idle mW > 0] && $passed}]
set passed [expr {[report full_load_power $full mW > 0] && $passed}]
if {$full > 0} {
  set passed [expr {[report idle_power_ratio [expr {100.0 * $idle / $full}] % <= $ratio_limit] && $passed}]
} else {
  set passed 0
}
exit [expr {$passed ? 0 : 1}]
