# ============================================================================
# scan_order.tcl : orders each scan chain by clock-tree leaf
# ============================================================================

# The chains were cut by location after global placement (scan_stitch.tcl),
# before any clock tree stood. Once the tree is built, each chain keeps its
# members, its scan ports and its last flop, and its other flops are
# ordered so that the flops of one leaf of the tree follow each other:
# leaves in nearest-neighbour order from the chain's head, the leaf of the
# last flop last, and the flops of a leaf in nearest-neighbour order. A
# shift path then leaves a leaf only once, so that most shift hold paths
# lie between registers of one leaf net, with no skew between them.
#
# A chain is traced from its scan input through buffers, which placement
# repair may have put on a scan net. Only the SI pins are reconnected: the
# head's net feeds the new first flop, and each flop's QN net the SI pin
# of the next. Buffers that fed an SI pin alone are removed. Chains that
# pass a hardened block are the block's own and are left as they are.

set block [ord::get_db_block]

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::buffer_master($master)]} {
    set cell [sta::find_liberty_cell $master]
    set ::buffer_master($master) [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
  }
  return $::buffer_master($master)
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# sum of the distances between consecutive flops, in um
proc span {flops} {
  set total 0
  set here [center [lindex $flops 0]]
  foreach flop [lrange $flops 1 end] {
    set next [center $flop]
    set total [expr {$total + [distance $here $next]}]
    set here $next
  }
  ord::dbu_to_microns $total
}

# next chain element behind a net: a scan flop's SI pin, a scan output
# port, a hardened block, reached through buffers
proc chain_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match "$::env(SCAN_CELL)*" [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {[$master isBlock]} {
      if {[string match "$::env(SCAN_IN)\\\[*" [[$iterm getMTerm] getName]]} {
        lappend found [list block $inst]
      }
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [chain_sinks [$output getNet]]]
        }
      }
    }
  }
  return $found
}

# flops of the chain on a scan input, or {} for a block's chain
proc trace_chain {bterm} {
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set found [chain_sinks $net]
    if {[llength $found] != 1} {
      error "chain on [$bterm getName] has [llength $found] successors at net [$net getName]"
    }
    lassign [lindex $found 0] kind item
    switch $kind {
      port   { return $flops }
      block  { return {} }
      flop   {
        lappend flops $item
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
          error "chain on [$bterm getName] ends on [$item getName], whose QN is open"
        }
      }
    }
  }
}

# nearest-neighbour order of items {point payload} from a start point
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_gap inf
    set index 0
    foreach item $items {
      set gap [distance [lindex $item 0] $here]
      if {$gap < $best_gap} {
        set best_gap $gap
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 1]
    set here [lindex $item 0]
  }
  return $order
}

# buffers left driving nothing, back to the first cell that is no buffer
proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  if {[llength $drivers] != 1 || ![is_buffer [lindex $drivers 0]]} {
    return 0
  }
  set buffer [lindex $drivers 0]
  set inputs {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $buffer
  set removed 1
  foreach input $inputs {
    incr removed [remove_unloaded_buffers $input]
  }
  return $removed
}

# ------------------------------------------------------------ chains
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp "^$::env(SCAN_IN)\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
    lappend scan_inputs [list $index $bterm]
  }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]

set report [open $::env(REPORTS_DIR)/scan_order.txt w]
puts $report "chain  length  leaves  runs_before  runs_after  span_before_um  span_after_um  first -> last"
set old_nets {}
set chains [dict create]
set ordered 0
set removed 0
foreach entry $scan_inputs {
  lassign $entry index bterm
  set flops [trace_chain $bterm]
  if {[llength $flops] == 0} {
    continue
  }
  if {[llength $flops] < 3} {
    error "chain $index holds [llength $flops] flops"
  }

  # leaf net of every flop, and runs of one leaf along the chain
  set leaf_of [dict create]
  set runs_before 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      error "[$flop getName] has no clock net"
    }
    dict set leaf_of $flop [$leaf getName]
    if {[$leaf getName] ne $previous} {
      incr runs_before
    }
    set previous [$leaf getName]
  }

  # the head's net, the fixed last flop, and the flops to order
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set last     [lindex $flops end]
  set start    [center [lindex $flops 0]]
  set members  [lrange $flops 0 end-1]

  set groups [dict create]
  foreach flop $members {
    dict lappend groups [dict get $leaf_of $flop] $flop
  }
  set last_leaf [dict get $leaf_of $last]

  # leaves by their centres, the last flop's leaf at the end
  set items {}
  dict for {leaf group} $groups {
    if {$leaf eq $last_leaf} {
      continue
    }
    set x 0
    set y 0
    foreach flop $group {
      lassign [center $flop] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    set n [llength $group]
    lappend items [list [list [expr {$x / $n}] [expr {$y / $n}]] $leaf]
  }
  set leaf_order [nearest_order $items $start]
  if {[dict exists $groups $last_leaf]} {
    lappend leaf_order $last_leaf
  }

  set order {}
  set here $start
  foreach leaf $leaf_order {
    set items [lmap flop [dict get $groups $leaf] {list [center $flop] $flop}]
    foreach flop [nearest_order $items $here] {
      lappend order $flop
      set here [center $flop]
    }
  }
  lappend order $last
  if {[llength $order] != [llength $flops]} {
    error "chain $index: [llength $order] flops ordered of [llength $flops]"
  }

  # reconnect the SI pins
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  set previous $head_net
  set runs_after 0
  set previous_leaf ""
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {[dict get $leaf_of $flop] ne $previous_leaf} {
      incr runs_after
    }
    set previous_leaf [dict get $leaf_of $flop]
  }
  set leaves [llength [lsort -unique [dict values $leaf_of]]]
  if {$runs_after != $leaves} {
    error "chain $index: $runs_after runs of one leaf for $leaves leaves"
  }
  dict set chains $index [list [lsort [lmap flop $flops {$flop getName}]] [$last getName]]
  puts $report [format "%5d  %6d  %6d  %11d  %10d  %14.0f  %13.0f  %s -> %s" $index [llength $flops] \
    $leaves $runs_before $runs_after [span $flops] [span $order] \
    [[lindex $order 0] getName] [$last getName]]
  incr ordered
}

# ------------------------------------------------------------ clean-up
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [remove_unloaded_buffers $net]
  }
}
close $report

# the chains again from their ports: same members and ends, one run a leaf
dict for {index expected} $chains {
  set bterm [$block findBTerm "$::env(SCAN_IN)\[$index\]"]
  set flops [trace_chain $bterm]
  set found [list [lsort [lmap flop $flops {$flop getName}]] [[lindex $flops end] getName]]
  if {$found ne $expected} {
    error "chain $index changed its members or its last flop in reordering"
  }
}

puts [exec cat $::env(REPORTS_DIR)/scan_order.txt]
puts "scan order: $ordered chains ordered by clock-tree leaf, $removed buffers removed"
