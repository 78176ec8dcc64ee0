# Port sides of rgf_top

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set center [expr {$die_width / 2}]

# Band and channel edges from the placed macros
set band_bottom 0
set band_top $die_height
set channel_west 0
set channel_east $die_width
set sram_west $die_width
set sram_east 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set xlo [ord::dbu_to_microns [$box xMin]]
  set xhi [ord::dbu_to_microns [$box xMax]]
  set ylo [ord::dbu_to_microns [$box yMin]]
  set yhi [ord::dbu_to_microns [$box yMax]]
  switch [[$inst getMaster] getName] {
    rgf_tile {
      if {$ylo < $die_height / 2} {
        set band_bottom [expr {max($band_bottom, $yhi)}]
        if {$xhi <= $center} { set channel_west [expr {max($channel_west, $xhi)}] }
        if {$xlo >= $center} { set channel_east [expr {min($channel_east, $xlo)}] }
      } else {
        set band_top [expr {min($band_top, $ylo)}]
      }
    }
    fakeram_256x128 {
      set sram_west [expr {min($sram_west, $xlo)}]
      set sram_east [expr {max($sram_east, $xhi)}]
    }
  }
}

# Slots under the tiles' M7 straps
# A south pin runs north over its tile on M7, so none may sit in a global-routing cell
# that a strap fills. Each strap over the south row closes the edge 0.6 um to either side.
set excluded {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[ord::dbu_to_microns [$box yMin]] > $band_bottom} continue
      set west [expr {[ord::dbu_to_microns [$box xMin]] - 0.6}]
      set east [expr {[ord::dbu_to_microns [$box xMax]] + 0.6}]
      lappend excluded -exclude [format "bottom:%.2f-%.2f" $west $east]
    }
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excluded]

# Input stream, APB and interrupt under the band's west end
# They run north over the south tiles on M7 into the input packer and the APB bridge.
set west_end [format "bottom:%.2f-%.2f" 2.0 [expr {$sram_west - 2.0}]]
set_io_pin_constraint -region $west_end -pin_names {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}
set_io_pin_constraint -region $west_end -pin_names {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
set_io_pin_constraint -region $west_end -pin_names {apb_prdata[*] apb_pready apb_pslverr irq}

# Output stream under the band's east end
set east_end [format "bottom:%.2f-%.2f" [expr {$sram_east + 2.0}] [expr {$die_width - 2.0}]]
set_io_pin_constraint -region $east_end -pin_names {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready}

# Clocks and resets up the middle channel
set middle [format "bottom:%.2f-%.2f" [expr {$channel_west + 1.0}] [expr {$channel_east - 1.0}]]
set_io_pin_constraint -region $middle -pin_names {clk rst_n pclk presetn}

# Scan ports on the band's west and east edges
set band_west [format "left:%.2f-%.2f" [expr {$band_bottom + 2.0}] [expr {$band_top - 2.0}]]
set band_east [format "right:%.2f-%.2f" [expr {$band_bottom + 2.0}] [expr {$band_top - 2.0}]]
set_io_pin_constraint -region $band_west -pin_names {scan_in[*] scan_en test_mode}
set_io_pin_constraint -region $band_east -pin_names {scan_out[*]}
