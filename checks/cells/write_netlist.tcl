# Netlist of a database without its physical-only cells

read_db $::env(ODB)

# Taps, fillers and decaps have no signal pin, no Liberty and no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "[file tail $::env(NETLIST)]: $left_out physical-only instances left out"
