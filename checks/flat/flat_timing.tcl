# Flat timing of rgf_top for one mode and corner, in OpenSTA

set figures [open $::env(FLAT_FIGURES) w]

proc figure {name args} {
  puts $::figures [join [concat $name $args] \t]
  flush $::figures
}

proc captured {command} {
  sta::redirect_string_begin
  uplevel #0 $command
  return [sta::redirect_string_end]
}

# Netlists
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rgf_top

set tiles [get_cells -hierarchical -filter "ref_name == rgf_tile"]
figure tile_copies [llength $tiles]
figure leaf_cells [llength [sta::network_leaf_instances]]

# Tile inputs that the top leaves open
set floating 0
foreach tile $tiles {
  set pins [$tile pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "input" && [$pin net] eq "NULL"} {
      incr floating
      puts "open tile input [get_full_name $pin]"
    }
  }
  $pins finish
}
figure floating_tile_inputs $floating

# Parasitics
# They are read before the SDC, so that its mean clock arrival sees the wires, and
# again after it, because the SDC's set_load reaches no net whose model was reduced.
proc read_parasitics {} {
  if {$::env(FLAT_TOP_SPEF) eq ""} return
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(FLAT_TOP_SPEF)] 1]
  read_spef $::env(FLAT_TOP_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(FLAT_TILE_SPEF)] 1]
  foreach tile $::tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
  sta::set_path_divider /
}

read_parasitics

# Mode
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::$name $::env($name)
}
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_parasitics

# Annotation
# An unannotated driver counts only where it has a load: unused address bits and the
# like have no wire to extract. With ideal clocks the clock nets' wires are not used,
# and placement estimates leave them out.
proc loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

if {$::env(FLAT_TOP_SPEF) ne ""} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set report [open $::env(FLAT_OUT)/annotation.rpt w]
  puts $report $text
  close $report

  # Drivers are indented by one space and the unannotated loads of a partly annotated driver by two
  set listed {}
  set names {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
      set kind [expr {$partly eq "" ? "unannotated" : "partially_unannotated"}]
      dict set listed $kind $count
      dict set names $kind {}
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend names $kind $name
    } elseif {[string trim $line] ne "" && ($kind eq "" || ![regexp {^  \S+$} $line])} {
      error "report_parasitic_annotation: cannot read the line '$line'"
    }
  }
  if {[dict size $listed] != 2} {
    error "report_parasitic_annotation: no driver counts in annotation.rpt"
  }

  set counts [dict create unannotated 0 partially_unannotated 0 unloaded 0 ideal_clock_drivers 0]
  dict for {kind count} $listed {
    if {[llength [dict get $names $kind]] != $count} {
      error "report_parasitic_annotation: $count $kind drivers, [llength [dict get $names $kind]] names"
    }
    foreach name [dict get $names $kind] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "report_parasitic_annotation: no pin $name"
      }
      if {![loads $pin]} {
        dict incr counts unloaded
      } elseif {!$::clock_tree_built && [sta::is_clock $pin]} {
        dict incr counts ideal_clock_drivers
      } else {
        dict incr counts $kind
        puts "$kind driver [get_full_name $pin]"
      }
    }
  }
  dict for {name count} $counts {
    figure $name $count
  }
}

# Slack
set side $::env(FLAT_CHECK)
set path_delay [dict get {setup max hold min} $side]
figure worst_slack [worst_slack -$path_delay]
figure total_negative_slack [total_negative_slack -$path_delay]
set worst [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
if {[llength $worst]} {
  set worst [lindex $worst 0]
  figure worst_path [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}
# Violating endpoints inside the tiles, which the top's sign-off does not see
set inside 0
set outside 0
set report [open $::env(FLAT_OUT)/tile_violations.rpt w]
foreach end [find_timing_paths -path_delay $path_delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $end endpoint]]
  if {[regexp {^g_tile\[\d+\]\.u_tile/} $endpoint]} {
    incr inside
    puts $report [format "%8.1f %s from %s" [get_property $end slack] $endpoint [get_full_name [get_property $end startpoint]]]
  } else {
    incr outside
  }
}
close $report
figure violations $inside $outside
report_checks -path_delay $path_delay -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $::env(FLAT_OUT)/$side.rpt

# Unconstrained endpoints
set text [captured {check_setup -verbose -unconstrained_endpoints}]
if {$text eq ""} {
  figure unconstrained 0
} elseif {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
  figure unconstrained $count
} else {
  error "check_setup: no endpoint count in\n$text"
}
set report [open $::env(FLAT_OUT)/unconstrained.rpt w]
puts $report $text
close $report

figure end
close $figures
