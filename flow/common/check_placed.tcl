# Failure checks after global placement

set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
# The flow only keeps the constraints that found an object, so the project
# SDC is read again and every timer warning while reading it counts.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_unchecked $id $message
}
read_sdc $::env(PROJECT_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
foreach warning $::sdc_warnings {
  lappend failures "[file tail $::env(PROJECT_SDC)]: $warning"
}

# Unconstrained endpoints, unclocked registers, ports without a delay
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend failures "[lindex $problem 0] [join [lrange $problem 1 5] { }]"
}

# Illegal macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Unconnected supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[llength [$net getBTerms]] == 0} {
    lappend failures "supply net [$net getName] has no pin"
  }
  if {[llength [$net getSWires]] == 0} {
    lappend failures "supply net [$net getName] has no grid"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "Check failed: $failure"
  }
  error "[llength $failures] placement checks failed"
}
puts "Placement checks passed"
