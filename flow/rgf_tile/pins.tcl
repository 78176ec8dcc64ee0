# Filter tile pins

# Every signal pin sits on M5 along the north edge, which faces the band.
# From west to east: table bus, window control, the five pixels with the
# center guidance after pixel 2, the result, and the scan ports. The clock
# takes the middle slot.
proc bus_bits {name} {
  set bits {}
  set width [llength [get_ports -quiet "$name\[*\]"]]
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set order [list tbl_we tbl_copy {*}[bus_bits tbl_addr] {*}[bus_bits tbl_data]]
lappend order rst_n win_wake win_valid {*}[bus_bits win_pass] {*}[bus_bits win_row]

set intensity [bus_bits win_i]
set guidance [bus_bits win_g]
for {set pixel 0} {$pixel < 5} {incr pixel} {
  set first [expr {16 * $pixel}]
  set last [expr {$first + 15}]
  lappend order {*}[lrange $intensity $first $last] {*}[lrange $guidance $first $last]
  if {$pixel == 2} {
    lappend order {*}[bus_bits center_g]
  }
}

lappend order pix_valid {*}[bus_bits pix_pass] {*}[bus_bits pix_data]
lappend order scan_en test_mode {*}[bus_bits scan_in] {*}[bus_bits scan_out]
set order [linsert $order [expr {[llength $order] / 2}] clk]

# Every signal port must be in the list
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $order} {
    error "port [$bterm getName] has no place on the north edge"
  }
}

# Slots on the M5 tracks over the core width
set core [$block getCoreArea]
set die [$block getDieArea]
set track_pitch 0.048
set track_offset 0.012
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set north [ord::dbu_to_microns [$die yMax]]
set tracks [expr {int(($east - $west) / $track_pitch)}]
set pitch_in_tracks [expr {$tracks / [llength $order]}]
set spread [expr {([llength $order] - 1) * $pitch_in_tracks}]
set first_track [expr {int(ceil(($west - $track_offset) / $track_pitch)) + ($tracks - $spread) / 2}]

set slot 0
foreach name $order {
  set x [expr {$track_offset + ($first_track + $slot * $pitch_in_tracks) * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $north] -pin_size {0.024 0.192} -force_to_die_boundary
  incr slot
}
