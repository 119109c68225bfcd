# ============================================================================
# port_hold_margin.tcl : hold margin of the ports on the mean arrival
# ============================================================================

# The shift constraints time rx_*, the AHB inputs and scan_in[69:64] from
# the mean clock arrival of clk_shift0's registers, which at the top are
# the top's own. In the flat design the registers of the partition on the
# same phase join that mean and move it, and the hold at these ports moves
# with it. The margin is that move at the fast corner, with the partition's
# registers at its clk pin arrival plus the insertion of its view. It is
# taken once the test modes are read behind the tree.

# early and late arrival of the clock's rising edge at a pin, in ps
proc rising_arrival {pin clock scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
                    %f:%f early late] != 2} {
    error "port hold margin: no rising $head arrival at [get_full_name $pin] in $scene"
  }
  list $early $late
}

# one table of the view's clk pin, interpolated at a slew
proc view_table {text kind slew} {
  set at [string first "timing_type : ${kind}_clock_tree_path" $text]
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text -> template values]} {
    error "port hold margin: the view has no ${kind}_clock_tree_path table"
  }
  if {![regexp [string cat {lu_table_template\(} $template {\)\s*\{[^\}]*index_1\("([^"]*)"}] $text -> index]} {
    error "port hold margin: the view has no index for template $template"
  }
  set index  [split $index ,]
  set values [split $values ,]
  set i 1
  while {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {
    incr i
  }
  lassign [lrange $index  [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}
}

# fill, taps and decaps have a LEF view with supply pins alone
proc physical_only {master} {
  set view [[ord::get_db] findMaster $master]
  if {$view eq "NULL"} {
    return 0
  }
  foreach term [$view getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# rising-edge registers of a partition netlist
proc netlist_registers {netlist cell skipped} {
  if {![file readable $netlist]} {
    error "port hold margin: no netlist $netlist"
  }
  set file [open $netlist]
  set text [read $file]
  close $file
  set start [string first "module $cell " $text]
  set end   [string first "endmodule" $text $start]
  if {$start < 0 || $end < 0} {
    error "port hold margin: no module $cell in $netlist"
  }
  set counts [dict create]
  foreach {line master} [regexp -all -inline -line {^\s+(\w+)\s+(?:\\\S+|\w+)\s*\(} \
                           [string range $text $start $end]] {
    dict incr counts $master
  }
  set registers 0
  dict for {master count} $counts {
    if {$master in $skipped} {
      continue
    }
    set library_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$library_cell eq "" && [physical_only $master]} {
      continue
    }
    if {$library_cell eq ""} {
      error "port hold margin: no library cell $master ($count in $netlist)"
    }
    if {[get_property $library_cell is_sequential] && ![get_property $library_cell is_clock_gate]
        && ![get_property $library_cell is_macro] && ![get_property $library_cell is_memory]} {
      incr registers $count
    }
  }
  if {$registers == 0} {
    error "port hold margin: no register in $netlist"
  }
  return $registers
}

# ------------------------------------------------------------ margin
proc port_hold_margin {{mode shift} {clock_name clk_shift0}} {
  set_mode $mode
  set clock     [get_clocks $clock_name]
  set cell      $::env(PARTITION_CELL)
  set clock_pin $::env(PARTITION_CLOCK)

  # top registers, as the mean counts them: rising edge, no macro, no divider
  set top_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_macro]} {
      continue
    }
    set divider 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set divider 1
      }
    }
    if {!$divider} {
      lappend top_pins $pin
    }
  }
  if {[llength $top_pins] == 0} {
    error "port hold margin: $clock_name reaches no top register in $mode"
  }

  # partitions clocked on the same phase
  set partitions {}
  foreach pin [get_pins -quiet */$clock_pin] {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance ref_name] eq $cell && $clock_name in [lmap item [get_property $pin clocks] {get_name $item}]} {
      lappend partitions $pin
    }
  }
  if {[llength $partitions] == 0} {
    error "port hold margin: $clock_name reaches no $cell in $mode"
  }

  # registers of the partition, from the netlist beside its views
  set slow_view [lsearch -inline $::env(LIB_FILES) *${cell}_ss.lib]
  if {$slow_view eq ""} {
    error "port hold margin: no ss view of $cell in LIB_FILES"
  }
  set sram [expr {[info exists ::env(PARTITION_SRAM)] ? $::env(PARTITION_SRAM) : {}}]
  set registers [netlist_registers [file join [file dirname $slow_view] $cell.v] $cell $sram]

  set margins [dict create]
  foreach corner {ss ff} files [list $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
    set scene ${corner}_$mode
    set view  [lsearch -inline $files *${cell}_$corner.lib]
    if {$view eq "" || ![file readable $view]} {
      error "port hold margin: no $corner view of $cell"
    }
    set file [open $view]
    set view_text [read $file]
    close $file

    set sum 0.0
    foreach pin $top_pins {
      lassign [rising_arrival $pin $clock $scene] early late
      set sum [expr {$sum + ($early + $late) / 2}]
    }
    set top_count [llength $top_pins]
    set top_mean  [expr {$sum / $top_count}]

    # Each partition register counts at the pin's arrival plus the middle
    # of the view's earliest and latest insertion, at the pin's own slew.
    set total    $sum
    set count    $top_count
    set details  {}
    foreach pin $partitions {
      lassign [rising_arrival $pin $clock $scene] early late
      with_output_to_variable slews {
        report_slews -scenes $scene -digits 3 $pin
      }
      if {![regexp {\^\s+([-\d.]+):([-\d.]+)} $slews -> least_slew greatest_slew]} {
        error "port hold margin: no rising slew at [get_full_name $pin] in $scene"
      }
      set insertion [expr {([view_table $view_text min $least_slew] + [view_table $view_text max $greatest_slew]) / 2}]
      set arrival   [expr {($early + $late) / 2 + $insertion}]
      set total     [expr {$total + $registers * $arrival}]
      incr count $registers
      lappend details [format "%s %d registers at %.1f + %.1f = %.1f ps" \
        [get_full_name $pin] $registers [expr {($early + $late) / 2}] $insertion $arrival]
    }
    set flat_mean [expr {$total / $count}]
    set move      [expr {$flat_mean - $top_mean}]
    dict set margins $corner [expr {max(0.0, -$move)}]
    puts [format "port hold margin %s: %d top registers at %.1f ps, %s; flat mean %.1f ps, moved %+.1f ps" \
      $scene $top_count $top_mean [join $details ", "] $flat_mean $move]
  }

  set ::port_hold_margin [format %.1f [dict get $margins ff]]
  puts "port hold margin: $::port_hold_margin ps at ff_$mode, against $clock_name's mean at the top"
  return $::port_hold_margin
}

# ------------------------------------------------------------ saved margin
# The margin is taken once, behind the tree on placement wires, and the
# later stages read it back: on global routes the top's clock tree reads
# about 17 ps late at FF against extraction, and the margin with it (run
# r18b).
proc save_port_hold_margin {file} {
  set channel [open $file w]
  puts $channel $::port_hold_margin
  close $channel
}

proc read_port_hold_margin {file} {
  if {![file readable $file]} {
    error "port hold margin: no saved margin in $file"
  }
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  if {![string is double -strict $value]} {
    error "port hold margin: $file holds no number"
  }
  set ::port_hold_margin $value
}
