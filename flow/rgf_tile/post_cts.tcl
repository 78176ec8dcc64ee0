# After the clock tree

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Free-running registers
# reset_q, wake_q and the two strobe registers see every clock edge, so they
# hang on clk ahead of the root gate, some 250 ps before the registers behind
# it. Their D inputs come from ports, whose budgets count from the mean
# register arrival, so their clock is delayed by a buffer chain to about
# 40 ps short of that mean.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return gate
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return port
}

set free_pins {}
set gated_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin "[$inst getName]/CLK"
  if {[clock_source [$inst findITerm CLK]] eq "port"} {
    lappend free_pins $pin
  } else {
    lappend gated_arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$gated_arrivals] / [llength $gated_arrivals]}]
set target [expr {$mean_arrival - 40}]

proc free_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set stage 0
while {[free_arrival $free_pins] < $target && $stage < 24} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $free_pins] \
    -buffer_name free_clock_delay_$stage -net_name free_clock_$stage
  estimate_parasitics -placement
  incr stage
}
puts "Free-running registers: [llength $free_pins], clock delayed by $stage buffers\
  to [format %.0f [free_arrival $free_pins]] ps against a mean of [format %.0f $mean_arrival] ps"
detailed_placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
