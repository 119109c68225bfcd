# ============================================================================
# scan_stitch.tcl : top scan chains by location
# ============================================================================

# The top's chains take the scan ports above those of the partitions. Its
# scan flops are sorted west to east and cut into chains of equal length;
# each runs north through the western half of its group and back south
# through the eastern half, so both ends lie near the south edge. A chain
# never ends on a synchronizer's first stage, whose output would then
# reach a port, nor on a register of another clock than the one that
# times the scan outputs in the functional and capture modes (a fabric
# register there reached scan_out[66] and [67] across domains in run r13).
# The chain's latest member that meets both takes the last place. The scan
# outputs were tied low in the netlist; their constant drivers are removed.

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

set block  [ord::get_db_block]
set db     [ord::get_db]

# ------------------------------------------------------------ ports
# The partitions' chains come first on the block's scan ports.
set partition_chains 0
foreach mterm [[$db findMaster $::env(PARTITION_CELL)] getMTerms] {
  if {[string match "$::env(SCAN_IN)\\\[*" [$mterm getName]]} {
    incr partition_chains
  }
}
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    incr partitions
  }
}
set first_port [expr {$partitions * $partition_chains}]
set chains 0
while {[$block findBTerm "$::env(SCAN_IN)\[[expr {$first_port + $chains}]\]"] ne "NULL"} {
  incr chains
}

# ------------------------------------------------------------ order
set flops {}
foreach inst [$block getInsts] {
  if {[string match "$::env(SCAN_CELL)*" [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops  [lsort -integer -index 0 $flops]
set count  [llength $flops]
if {$chains == 0 || $count < $chains} {
  error "$count scan flops for $chains chains"
}

# ------------------------------------------------------------ chain ends
set port_clock_registers [dict create]
foreach cell [all_registers -clock [get_clocks $::env(SCAN_PORT_CLOCK)] -cells] {
  dict set port_clock_registers [[sta::sta_to_db_inst $cell] getName] 1
}

# ------------------------------------------------------------ stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set first  0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port    [expr {$first_port + $chain}]
  set length  [expr {$count / $chains + ($chain < $count % $chains)}]
  set members [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set half    [expr {($length + 1) / 2}]
  set north   [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set south   [lsort -integer -index 1 -decreasing [lrange $members $half end]]
  set order   [lmap member [concat $north $south] {lindex $member 2}]

  # last place to the latest flop of the port clock that is no
  # synchronizer's first stage
  for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
    # the database escapes the brackets of bus bits in its names
    set name [[lindex $order $last] getName]
    set bare [string map {\\ {}} $name]
    if {![regexp $::env(SYNC_FIRST_STAGE) $bare] && [dict exists $port_clock_registers $name]} {
      break
    }
  }
  if {$last < 0} {
    error "chain $chain holds no register of $::env(SCAN_PORT_CLOCK) that may end it"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set scan_in  [$block findBTerm "$::env(SCAN_IN)\[$port\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::env(SCAN_IN)\[$port\]"]
    $scan_in connect $previous
  }

  puts $report "chain $port length $length"
  foreach inst $order {
    set scan_data [$inst findITerm SI]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous

    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $report "  [$inst getName]"
  }

  set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$port\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    # Buffer removal can merge the tie of the scan outputs with the tie of
    # the clock gates' test enables, under the port's name, which the
    # equivalence check then takes for the port (run r19a). The enables
    # keep the net under the name of its tie cell.
    set tied_name [$tied getName]
    remove_unloaded $tied
    if {[$block findNet $tied_name] ne "NULL" && [string match *$::env(SCAN_OUT)* $tied_name]} {
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          $tied rename "[[$iterm getInst] getName]_out"
        }
      }
    }
  }
  puts [format "scan chain %d: %d flops, ends on %s" $port $length [[lindex $order end] getName]]
}
close $report

puts "scan stitch: $count flops in $chains chains on $::env(SCAN_IN)\[$first_port\] and above"
