# Picture of the clock tree of a level: macros, clock buffers and clock gates

read_db $::env(PICTURE_ODB)

# The grid would cover everything, so the session drops its wires first
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# Highlight colours: tree builder buffers, clk trunk, pclk trunk, clock gates
proc clock_view {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true
  select -type Inst -name "clkbuf*" -highlight 0
  select -type Inst -name "clock_*" -highlight 1
  select -type Inst -name "pclk_*" -highlight 2
  select -type Inst -name "*u_icg" -highlight 3
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE)
}

# save_image with display controls needs the GUI, which runs offscreen here
gui::show clock_view false
