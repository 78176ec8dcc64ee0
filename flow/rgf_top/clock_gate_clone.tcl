# Clock gates over wide groups

# A gate whose registers spread along the band got a tree of nine levels
# below it, and the tree builder balanced the whole clock to those
# registers. Such a gate is cloned, one copy for every 60 um of spread,
# each copy placed at the centroid of its share of the registers and fed
# from the nearest register tap like any other gate.
set block [ord::get_db_block]
set spread_limit 80000
set share_width 60000
set clones 0

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue

  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set span [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
  if {$span <= $spread_limit} continue

  set count [expr {int(ceil(double($span) / $share_width))}]
  set size [expr {int(ceil(double([llength $sinks]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {[llength $members] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]

    if {$part == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$part"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gclk getName]_clone_$part"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
  }
  puts [format "Clock gate %s: %d registers over %.0f um, %d copies" [$gate getName] \
    [llength $sinks] [expr {$span / 1000.0}] $count]
}
puts "Clock gate clones: $clones"
