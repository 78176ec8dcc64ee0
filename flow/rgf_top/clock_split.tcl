# Long clock nets after the tree

# The tree builder left nets that its M5 estimate found fast enough but that
# route around the SRAM row at several times that delay. In the alignment's
# gated tree, level-two nets drove 11 to 15 leaf buffers over 120 x 50 um
# (178 ps of slew estimated, 406 ps routed), and some clock gates drove their
# first buffer over 130 um. A net whose pins spread over more than 80 um, or
# whose slowest pin sees more than 60 ps at the slow corner, is split in two
# halves along its wider side, each half behind a buffer at its centre, and
# any load still more than 80 um from its driver (20 um on a slow net) gets a
# repeater half-way, until the net passes. Sign-off holds register clock pins
# to 60 ps at the typical corner, where this estimate reads about the same as
# at the slow one.
set ::clock_split_count 0
set ::clock_split_reach 80000

proc clock_split_buffer {loads x y} {
  set name clock_split_$::clock_split_count
  set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name $name -net_name ${name}_net
  incr ::clock_split_count
  return [[[lindex $loads 0] getNet] getFirstOutput]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc split_clock_net {net depth} {
  set reach $::clock_split_reach
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_xy $iterm]]
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0 || $depth > 4} return
  lassign [pin_xy $driver] driver_x driver_y

  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  # Halves
  if {[llength $loads] > 1 && ($width + $height > $reach || [clock_net_slew $net] > 60.0)} {
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set middle [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]]
    foreach half $halves {
      if {[llength $half] < 2} continue
      set sum_x 0
      set sum_y 0
      foreach load $half {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set output [clock_split_buffer [lmap load $half {lindex $load 0}] \
        [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]]
      split_clock_net [$output getNet] [expr {$depth + 1}]
    }
  }

  # Repeaters
  set slow [expr {[clock_net_slew $net] > 60.0}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_xy $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $reach && !($slow && $distance > $reach / 4)} continue
    set output [clock_split_buffer [list $iterm] [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
    split_clock_net [$output getNet] [expr {$depth + 1}]
    set repeated 1
  }
  if {[info exists repeated]} {
    split_clock_net $net [expr {$depth + 1}]
  }
}

set long_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  # The trunks of clock.tcl are placed by design
  if {[string match clock_* [$driver getName]] || [string match pclk_* [$driver getName]]} continue
  lappend long_clock_nets $net
}
foreach net $long_clock_nets {
  split_clock_net $net 0
}
estimate_parasitics -placement
puts "Clock split: $::clock_split_count buffers on long or slow clock nets"
