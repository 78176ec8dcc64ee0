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
  # go, and the repair after balancing buffers again where a net needs it.
  set old_nets {}
  foreach iterm [concat [lmap inst $flops {$inst findITerm SI}] [list [$scan_out_buffer findITerm A]]] {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  set previous $scan_in_net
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
puts "Scan reorder: leaf changes along the clk chains $leaf_changes_before before,\
  $leaf_changes_after after, $removed_buffers buffers left without load removed"
