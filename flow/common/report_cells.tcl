# Cell counts by kind and threshold voltage

read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set square_micron [expr {double([$block getDbUnitsPerMicron]) ** 2}]

set counts [dict create cells 0 area 0.0 flops 0 scan_flops 0 clock_gates 0 buffers 0 L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue

  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / $square_micron}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr counts $flavor
  }
  if {[string match DFF* $name]} {
    dict incr counts flops
  }
  if {[string match SDF* $name]} {
    dict incr counts flops
    dict incr counts scan_flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    dict incr counts buffers
  }
}

set cells [dict get $counts cells]
puts [format "%-12s %8s" cells $cells]
puts [format "%-12s %8.1f um2" area [dict get $counts area]]
foreach kind {flops scan_flops clock_gates buffers} {
  puts [format "%-12s %8d" $kind [dict get $counts $kind]]
}
foreach {flavor label} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $flavor]
  puts [format "%-12s %8d  %5.1f%%" $label $count [expr {100.0 * $count / $cells}]]
}
