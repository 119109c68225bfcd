# ============================================================================
# report_modes.tcl : placed timing of one mode and corner
# ============================================================================

# ------------------------------------------------------------ views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(MODE_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# ------------------------------------------------------------ timing
# No clock tree is built yet, so every clock stays ideal.
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
set sdc_messages [utl::teeStringEnd]
source $::env(SET_RC_TCL)
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns         -max -digits 1
report_worst_slack -min -digits 1
report_tns         -min -digits 1

set mode   $::env(MODE)
set corner $::env(CORNER)
set prefix $::env(MODES_DIR)/${mode}_$corner

# ------------------------------------------------------------ path helpers
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  get_name $clock
}

proc slack_text {paths} {
  if {[llength $paths] == 0} {
    return "-"
  }
  format "%.1f" [get_property [lindex $paths 0] slack]
}

# slack, launch and capture clock, start and end
proc path_line {path} {
  format "%9.1f  %-12s %-12s %s -> %s" [get_property $path slack] \
    [clock_name [get_property $path startpoint_clock]] \
    [clock_name [get_property $path endpoint_clock]] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# endpoints that fail, each counted once over all path groups
proc failing_endpoints {delay} {
  set failing {}
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} {
      dict set failing [get_full_name [get_property $path endpoint]] 1
    }
  }
  dict size $failing
}

# ------------------------------------------------------------ constraint gaps
# check_setup lists the ports without a delay and the endpoints without a
# clocked check. A port or endpoint that a set_max_delay bounds is timed
# all the same; only the others are gaps. Warnings of read_sdc and the
# other warnings of check_setup are listed as they stand.
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]

set listed {ports {} untimed {} other {}}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR) } $line]} {
    dict lappend listed other $line
  }
}

set kind other
foreach line [split $setup_messages "\n"] {
  if {[string match "Warning:*missing set_*_delay*" $line]} {
    set kind ports
  } elseif {[string match "Warning:*unconstrained endpoint*" $line]} {
    set kind untimed
  } elseif {[string match "Warning:*" $line]} {
    set kind other
    dict lappend listed other $line
  } elseif {[regexp {^\s+(\S+)} $line -> item] && $kind ne "other"} {
    dict lappend listed $kind $item
  }
}

set open_ports {}
set bounded_ports {}
foreach name [dict get $listed ports] {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay min_max]
  } else {
    set paths [find_timing_paths -to $port -path_delay min_max]
  }
  if {[llength $paths] > 0} {
    lappend bounded_ports $name
  } else {
    lappend open_ports $name
  }
}

set untimed_pins [dict get $listed untimed]
set bounded_pins 0
if {[llength $untimed_pins] > 0} {
  set timed {}
  foreach path [find_timing_paths -to [get_pins $untimed_pins] -path_delay min_max \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $path endpoint]] 1
  }
  set bounded_pins [dict size $timed]
  set untimed_pins [lmap pin $untimed_pins {
    if {[dict exists $timed $pin]} continue
    set pin
  }]
}

set paths [open $prefix.paths.rpt w]
puts $paths "mode $mode, corner $corner, ideal clocks, wires estimated from placement"
puts $paths "\nports without a delay, bounded by set_max_delay: [llength $bounded_ports] $bounded_ports"
puts $paths "ports without a delay or a bound: [llength $open_ports] $open_ports"
puts $paths "endpoints bounded by set_max_delay alone: $bounded_pins"
puts $paths "endpoints not timed: [llength $untimed_pins]"
foreach pin $untimed_pins {
  puts $paths "  $pin"
}
puts $paths "other warnings: [llength [dict get $listed other]]"
foreach warning [dict get $listed other] {
  puts $paths "  $warning"
}
puts $paths "\ncheck_setup\n$setup_messages"

# ------------------------------------------------------------ clock pairs
# Worst setup and hold slack between every pair of clocks that has paths,
# and from every port that starts paths without a clock.
puts $paths "worst slack by clock pair"
puts $paths [format "%-14s %-14s %10s %10s" launch capture setup hold]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    set setup [find_timing_paths -from $launch -to $capture -path_delay max -sort_by_slack]
    set hold  [find_timing_paths -from $launch -to $capture -path_delay min -sort_by_slack]
    if {[llength $setup] == 0 && [llength $hold] == 0} {
      continue
    }
    puts $paths [format "%-14s %-14s %10s %10s" [get_name $launch] [get_name $capture] \
      [slack_text $setup] [slack_text $hold]]
  }
}
foreach name $bounded_ports {
  set port [get_ports $name]
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set setup [find_timing_paths -from $port -path_delay max -sort_by_slack]
  set hold  [find_timing_paths -from $port -path_delay min -sort_by_slack]
  set capture [expr {[llength $setup] > 0 ? [clock_name [get_property [lindex $setup 0] endpoint_clock]] : "-"}]
  puts $paths [format "%-14s %-14s %10s %10s" $name $capture [slack_text $setup] [slack_text $hold]]
}
puts $paths ""
close $paths

# ------------------------------------------------------------ worst paths
report_checks -path_delay max -group_path_count 3 -digits 1 \
  -fields {slew cap input_pins fanout} >> $prefix.paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 \
  -fields {slew cap input_pins fanout} >> $prefix.paths.rpt

set worst [open $prefix.worst.rpt w]
foreach {check delay} {setup max hold min} {
  puts $worst "$check, the 20 worst paths"
  puts $worst [format "%9s  %-12s %-12s %s" slack_ps launch capture "start -> end"]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 20 -sort_by_slack] {
    puts $worst [path_line $path]
  }
  puts $worst ""
}
close $worst

# ------------------------------------------------------------ summary
set setup_path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set hold_path  [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]

set ends [open $prefix.ends w]
puts $ends [format "%-8s %-6s %-6s %s" $mode $corner setup [path_line $setup_path]]
puts $ends [format "%-8s %-6s %-6s %s" $mode $corner hold  [path_line $hold_path]]
close $ends

set row [open $prefix.row w]
puts $row [format "%-8s %-6s %10.1f %10.1f %6d %10.1f %10.1f %6d %6d %8d %6d" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [failing_endpoints max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [failing_endpoints min] \
  [llength $open_ports] [llength $untimed_pins] [llength [dict get $listed other]]]
close $row
