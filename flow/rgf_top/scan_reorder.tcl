# Scan order by clock leaf

# The chains were stitched at placement, one clock gate's flops after another.
# The tree then splits each gate's flops over leaf nets whose arrivals differ,
# and a step from one leaf to another needs hold buffers on SI. Each run of one
# gate's flops in a chain is put in order again, leaf net by leaf net from west
# to east, so that a chain changes leaf only once per leaf. Chain membership
# and length stay as they were.
set block [ord::get_db_block]

proc leaf_order {flops} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    set sorted [lsort -integer -index 1 [lmap inst $members {list $inst {*}[$inst getLocation]}]]
    lappend keyed [list [expr {$sum / [llength $members]}] [lmap entry $sorted {lindex $entry 0}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[lindex $entry 1]
  }
  return $ordered
}

# The next pin of a chain after a net: an SI pin, or the scan-out buffer's input.
# Placement buffered some long QN nets, so the search goes through buffers.
proc scan_next {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

set leaf_changes_before 0
set leaf_changes_after 0
set removed_buffers 0
set port_buffers 0
for {set chain 96} {$chain <= 110} {incr chain} {
  set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out_buffer [$block findInst scan_out_buffer_$chain]
  set flops {}
  set net $scan_in_net
  while {1} {
    set iterm [scan_next $net]
    if {$iterm eq "NULL"} {
      error "Scan reorder: chain $chain breaks after [llength $flops] flops"
    }
    if {[$iterm getInst] eq $scan_out_buffer} break
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }

  # Runs of one clock group
  set ordered {}
  set run {}
  set run_group ""
  foreach inst $flops {
    set group [clock_group [$inst findITerm CLK]]
    if {$group ne $run_group && [llength $run] > 0} {
      lappend ordered {*}[leaf_order $run]
      set run {}
    }
    set run_group $group
    lappend run $inst
  }
  lappend ordered {*}[leaf_order $run]

  foreach {list counter} [list $flops leaf_changes_before $ordered leaf_changes_after] {
    set previous ""
    foreach inst $list {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }

  # Stitch again in the new order
  # Each SI connects straight to the QN net before it. Buffers left with no load
  # go, and the repair after balancing buffers again where a net needs it. The
  # first flop takes the net after the port's buffer: connected to the port
  # itself, chains 103 and 104 met their ports with no buffer between, which
  # sign-off fails (run record "Top: threshold-voltage ECO on the padded route").
  set head $scan_in_net
  set port_loads {}
  foreach iterm [$scan_in_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads $iterm
    }
  }
  if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
      set head [[$port_buffer findITerm Y] getNet]
    }
  }
  set old_nets {}
  foreach iterm [concat [lmap inst $flops {$inst findITerm SI}] [list [$scan_out_buffer findITerm A]]] {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  set previous $head
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$scan_out_buffer findITerm A] connect $previous

  foreach name $old_nets {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed_buffers
      set net $input
    }
  }
}

# A port with no buffer of its own gets one beside its pin. The resizer needs
# the estimate again after the edits above (EST-0104 otherwise).
estimate_parasitics -placement
for {set chain 96} {$chain <= 110} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getMaster]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[lindex $loads 0] getName]]} continue
  lassign [$port getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets "scan_in\[$chain\]"] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
  incr port_buffers
}
puts "Scan reorder: leaf changes along the clk chains $leaf_changes_before before,\
  $leaf_changes_after after, $removed_buffers buffers left without load removed,\
  $port_buffers scan-in ports buffered"
