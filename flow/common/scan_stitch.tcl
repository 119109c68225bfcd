# ============================================================================
# scan_stitch.tcl : stitches the scan chains by location
# ============================================================================

# The scan flops are sorted west to east and cut into chains of equal
# length, each a strip of the core. A chain runs north through the western
# half of its strip and back south through the eastern half, so that both
# of its ends lie near its pins on the south edge. The scan outputs were
# tied low in the netlist; their constant drivers are removed.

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

set block   [ord::get_db_block]
set chains  $::env(SCAN_CHAINS)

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
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# ------------------------------------------------------------ stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length  [expr {$count / $chains + ($chain < $count % $chains)}]
  set members [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set half    [expr {($length + 1) / 2}]
  set north   [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set south   [lsort -integer -index 1 -decreasing [lrange $members $half end]]

  set scan_in [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::env(SCAN_IN)\[$chain\]"]
    $scan_in connect $previous
  }

  puts $report "chain $chain length $length"
  foreach member [concat $north $south] {
    set inst [lindex $member 2]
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

  set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
}
close $report

puts "scan stitch: $count flops in $chains chains"
