# Supply grid of rgf_top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and mesh
# M6 carries no supply, because over the SRAM row it is the only horizontal layer left
# for signals. The rails reach the M8 mesh through M5 straps and stacked vias instead.
# Those straps exist only in the band and the channels, since the tiles block M5, and
# they stand at half the tiles' pitch: at 5.4 um the single-cut stacks from the rails
# and the two-row stacks up to M8 took most of the drop in the pair channels.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# M8 offset
# Every M8 strap must stay clear of the 1.2 um of band in front of both tile rows' pin
# edges, or the grid stacks vias from the band's M5 straps right beside the tile pins.
# The straps of both nets repeat every 5 um, so we pick the offset that leaves the
# widest clearance at both edges.
set block [ord::get_db_block]
set south_edge 0
set north_edge [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rgf_tile"} continue
  if {[$inst getOrient] eq "R0"} {
    set south_edge [expr {max($south_edge, [[$inst getBBox] yMax])}]
  } else {
    set north_edge [expr {min($north_edge, [[$inst getBBox] yMin])}]
  }
}
set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set south_edge [ord::dbu_to_microns $south_edge]
set north_edge [ord::dbu_to_microns $north_edge]
set keep_clear 1.2
set ::m8_width 1.6
set ::m8_repeat 5.0
proc strap_clearance {low high first} {
  # distance from the span low..high to the nearest strap edge, negative on overlap
  set best 1e9
  set center [expr {$first + floor(($low - $first) / $::m8_repeat) * $::m8_repeat}]
  for {set k -1} {$k <= 2} {incr k} {
    set c [expr {$center + $k * $::m8_repeat}]
    set gap [expr {max($low - ($c + $::m8_width / 2), ($c - $::m8_width / 2) - $high)}]
    set best [expr {min($best, $gap)}]
  }
  return $best
}
set m8_offset 0
set m8_margin -1e9
for {set step 0} {$step < 500} {incr step} {
  set offset [expr {$step * 0.01}]
  set first [expr {$core_south + $offset}]
  set margin [expr {min([strap_clearance $south_edge [expr {$south_edge + $keep_clear}] $first],
                        [strap_clearance [expr {$north_edge - $keep_clear}] $north_edge $first])}]
  if {$margin > $m8_margin} {
    set m8_margin $margin
    set m8_offset $offset
  }
}
if {$m8_margin < 0} {
  error "no M8 offset keeps the tile pin edges clear"
}
puts [format "M8 offset %.2f um, %.2f um clear of the tile pin edges" $m8_offset $m8_margin]
add_pdn_stripe -grid top -layer M8 -width $::m8_width -spacing 3.4 -pitch 10.0 -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 0.86
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Two rows of cuts keep the M6 landing of each stack small, because M6 carries the
# band's horizontal signals. The deck wants 45 nm between V6 cuts, more than the
# technology file's 34 nm.
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
define_pdn_grid -name tiles -macro -cells rgf_tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMs
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
