# Tile netlist with its clock gates bypassed and every cell made SLVT

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Move the loads of each gated clock to the gate's clock net
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  incr bypassed
}

# SLVT swap
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(\w+_ASAP7_75t_)(L|R)$} $name -> base]} {
    set slvt [$db findMaster ${base}SL]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
      incr swapped
    }
  }
}

write_verilog $::env(NETLIST)
puts "$bypassed clock gates bypassed, $swapped cells made SLVT"
