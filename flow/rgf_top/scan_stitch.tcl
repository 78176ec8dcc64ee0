# Scan chains at the top

# The RTL ties every scan_out bit low. Bits 0 to 95 now take the tiles' own chains,
# bits 96 to 111 the chains of the top's flops.
set block [ord::get_db_block]

# Moves scan_out[index] from its tie cell to a buffer, placed at the chain's last pin,
# that the net of that pin drives
proc connect_scan_out {block index net} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  set box [[$net getFirstOutput] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}

# Tile chains
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rgf_tile"} continue
  regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> t
  for {set k 0} {$k < 6} {incr k} {
    set pin [$inst findITerm "scan_out\[$k\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "tile${t}_scan_out\[$k\]"]
      $pin connect $net
    }
    connect_scan_out $block [expr {6 * $t + $k}] $net
  }
}

# Top chains
# The pclk flops form chain 111 and the clk flops share chains 96 to 110, so no chain
# mixes clocks. The clk flops are taken group by group, a group being the flops on one
# clock net (a gate's output or the ungated trunk), since the tree balances a group's
# flops among themselves but leaves up to 130 ps between groups. Ordered by location
# only, the chains joined groups at almost every step, and the worst hold misses after
# global route were on SI pins. Groups follow each other from west to east by their centre, flops
# inside a group by x and then y, and the list is cut into chains of equal count.
# SDFH has only QN, so every chain inverts at each flop. A synchronizer's first stage
# stays out of every chain, so that no chain ends on it and it feeds nothing but the
# second stage.
set longest_chain 600
set pclk_flops [lmap cell [all_registers -clock pclk -cells] {get_full_name $cell}]
set clk_groups {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match *meta_q* $name]} continue
  lassign [$inst getLocation] x y
  if {[string map {\\ {}} $name] in $pclk_flops} {
    lappend apb_flops [list $inst $x $y]
  } else {
    dict lappend clk_groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }
}

set ordered_groups {}
dict for {net flops} $clk_groups {
  set sum 0
  foreach flop $flops {
    incr sum [lindex $flop 1]
  }
  set flops [lsort -integer -index 2 $flops]
  lappend ordered_groups [list [expr {$sum / [llength $flops]}] [lsort -integer -index 1 $flops]]
}
set clk_flops {}
foreach group [lsort -integer -index 0 $ordered_groups] {
  lappend clk_flops {*}[lindex $group 1]
}
puts "Top clk flops: [llength $clk_flops] in [dict size $clk_groups] clock groups"

set chains {}
set stripes 15
set per_chain [expr {([llength $clk_flops] + $stripes - 1) / $stripes}]
for {set i 0} {$i < $stripes} {incr i} {
  lappend chains [expr {96 + $i}] [lrange $clk_flops [expr {$i * $per_chain}] [expr {($i + 1) * $per_chain - 1}]]
}
lappend chains 111 [lsort -integer -index 1 $apb_flops]

foreach {chain flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  connect_scan_out $block $chain $previous
  if {[llength $flops] > $longest_chain} {
    puts "Warning: scan chain $chain holds [llength $flops] flops, over $longest_chain"
  } else {
    puts "Scan chain $chain: [llength $flops] flops"
  }
}
