# Scan chain stitching by location

# One chain per scan_in port. The flops are cut into vertical stripes of
# equal count, one stripe a chain, and each chain runs down the west half of
# its stripe and back up the east half, so it starts and ends near the
# north edge where the scan ports are. SDFH has only QN, so every chain
# inverts at each flop.
set block [ord::get_db_block]
set longest_chain 600

# Removes the cells that drove a net which now has no load
proc remove_unloaded {net} {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

set chains [llength [get_ports -quiet {scan_in[*]}]]
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]
if {$per_chain > $longest_chain} {
  error "[llength $flops] scan flops need chains of $per_chain, over $longest_chain"
}

set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $stripe $half end]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop [concat $down $up] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low until now. A buffer at the last flop drives
  # the port, as one does at every other output.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  remove_unloaded $tie_net
  puts "Scan chain $chain: [llength $stripe] flops"
}
