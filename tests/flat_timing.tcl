# ============================================================================
# flat_timing.tcl : one mode and corner across both levels
# ============================================================================

set mode   $::env(FLAT_MODE)
set prefix $::env(FLAT_PREFIX)

# ------------------------------------------------------------ netlists
# The partitions are linked as their routed netlists, so no Liberty view of
# the partition is read.
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_STREAM_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rishi_cdeq

set streams {u_stream0 u_stream1 u_stream2 u_stream3}
foreach stream $streams {
  if {[llength [get_cells $stream/*]] == 0} {
    error "$stream is not linked to the partition's netlist"
  }
}

# Cells listed in FLAT_THROUGH, one name a line, are found among the top's
# cells by name, since the DEF writes a bracket of a name with a backslash.
set through_cells {}
if {[info exists ::env(FLAT_THROUGH)] && $::env(FLAT_THROUGH) ne ""} {
  set top_cells [dict create]
  foreach cell [get_cells *] {
    dict set top_cells [string map {\\ {}} [get_full_name $cell]] $cell
  }
  set file [open $::env(FLAT_THROUGH)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set name [string map {\\ {}} [string trim $name]]
    if {![dict exists $top_cells $name]} {
      error "listed cell $name is not in the top netlist"
    }
    lappend through_cells [dict get $top_cells $name]
  }
  if {[llength $through_cells] == 0} {
    error "no cells in $::env(FLAT_THROUGH)"
  }
}

# ------------------------------------------------------------ parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach stream $streams {
  read_spef -path $stream $::env(FLAT_STREAM_SPEF)
}
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt

# A driver without parasitics counts only where its net reaches a load;
# unread ports and unused adder outputs have no wire.
set annotation_file [open $prefix.annotation.rpt]
set unannotated {}
foreach line [split [read $annotation_file] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set connected [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
  if {[llength $connected] > 1} {
    lappend unannotated $name
  }
}
close $annotation_file

# ------------------------------------------------------------ constraints
# The shift constraints name the partitions' clk pins as the reference of
# their late-phase scan ports. Linked as netlists, those are hierarchical
# pins, on which the timer has no vertex and ended with a segmentation
# fault (run r14). A copy of the constraints beside the reports names the
# leaf pin inside each partition that its clk drives.
set constraints [file join [file dirname $prefix] constraints]
file mkdir [file join $constraints common]
file copy -force {*}[glob [file join [file dirname $::env(FLAT_SDC)] common *.sdc]] [file join $constraints common]
set file [open $::env(FLAT_SDC)]
set text [read $file]
close $file
foreach stream $streams {
  set inside {}
  foreach pin [get_pins -quiet -of_objects [get_nets $stream/clk] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical] && [string match $stream/* [get_full_name $pin]]} {
      lappend inside [get_full_name $pin]
    }
  }
  if {[llength $inside] == 0} {
    error "$stream/clk drives no leaf pin inside the partition"
  }
  set text [regsub -all "\\m$stream/clk\\M" $text [lindex [lsort $inside] 0]]
}
set sdc [file join $constraints [file tail $::env(FLAT_SDC)]]
set file [open $sdc w]
puts -nonewline $file $text
close $file

# A clock gate whose enable is held at 1 by case analysis passes no rising
# edge in OpenSTA, which leaves every register behind it untimed. Such an
# enable is set to X, so that the gate passes the clock as an open gate
# does; a gate held closed keeps its value. The SDC is read first with
# ideal clocks to find these enables, and again with the tree built, so
# that the port budgets count from the mean arrival of all registers.
set ::clock_tree_built 0
read_sdc $sdc

set released {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_logic_dc $pin
      lappend released [get_full_name $pin]
    }
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partition's own SDC, which is not read here, gives its bank SRAMs
# the derate of a typical-only view.
set bank_sram [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $bank_sram
set_timing_derate -late  1.10 -cell_delay $bank_sram
set_timing_derate -late  1.10 -cell_check $bank_sram

# ------------------------------------------------------------ untimed endpoints
# check_setup lists endpoints with no clocked check. A released enable is
# driven by a constant, so no path reaches it; it is listed apart. Ports
# without a delay count as timed only where a set_max_delay bounds them.
check_setup -verbose > $prefix.check_setup.rpt
set setup_file [open $prefix.check_setup.rpt]
set setup_lines [split [read $setup_file] "\n"]
close $setup_file

set listed {ports {} untimed {} other {}}
set kind other
foreach line $setup_lines {
  if {[string match "Warning:*missing set_*_delay*" $line]} {
    set kind ports
  } elseif {[string match "Warning:*unconstrained endpoint*" $line]} {
    set kind untimed
  } elseif {[string match "Warning:*" $line]} {
    set kind other
    dict lappend listed other $line
  } elseif {[regexp {^\s+(\S+)} $line -> item]} {
    dict lappend listed $kind $item
  }
}

set unbounded_ports {}
foreach name [dict get $listed ports] {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay min_max]
  } else {
    set paths [find_timing_paths -to $port -path_delay min_max]
  }
  if {[llength $paths] == 0} {
    lappend unbounded_ports $name
  }
}

set untimed {}
set released_untimed {}
foreach pin [dict get $listed untimed] {
  if {$pin in $released} {
    lappend released_untimed $pin
  } else {
    lappend untimed $pin
  }
}

# ------------------------------------------------------------ worst paths
report_checks -path_delay max -group_path_count 5 -digits 1 \
  -fields {slew cap input_pins fanout} > $prefix.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 \
  -fields {slew cap input_pins fanout} >> $prefix.paths.rpt

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  get_name $clock
}

proc path_line {path} {
  format "%9.1f  %-12s %-12s %s -> %s" [get_property $path slack] \
    [clock_name [get_property $path startpoint_clock]] \
    [clock_name [get_property $path endpoint_clock]] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

proc failing_endpoints {delay} {
  set failing {}
  foreach path [find_timing_paths -path_delay $delay -slack_max -0.001 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set failing [get_full_name [get_property $path endpoint]] 1
  }
  dict size $failing
}

set worst [open $prefix.worst.rpt w]
foreach {check delay} {setup max hold min} {
  puts $worst "$check, the 10 worst paths of each group"
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -sort_by_slack] {
    puts $worst [path_line $path]
  }
  puts $worst ""
}

# ------------------------------------------------------------ shift phases
# Phase k clocks partition k and phase 0 the top, so the paths between
# them cross a quarter of the shift period.
set phase_pairs {}
if {$mode eq "shift"} {
  foreach k {1 2 3} {
    lappend phase_pairs clk_shift0 clk_shift$k clk_shift$k clk_shift0
  }
}
puts $worst "between shift phases, worst setup and hold"
foreach {launch capture} $phase_pairs {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                 -path_delay $delay -sort_by_slack]
    if {[llength $paths] == 0} {
      dict set phases $launch,$capture,$delay none
      puts $worst "$delay  no path"
    } else {
      dict set phases $launch,$capture,$delay [get_property [lindex $paths 0] slack]
      puts $worst "$delay [path_line [lindex $paths 0]]"
    }
  }
}
close $worst

# ------------------------------------------------------------ result
set result [open $prefix.result w]
puts $result "setup_wns        [sta::worst_slack -max]"
puts $result "setup_tns        [sta::total_negative_slack -max]"
puts $result "setup_failing    [failing_endpoints max]"
puts $result "hold_wns         [sta::worst_slack -min]"
puts $result "hold_tns         [sta::total_negative_slack -min]"
puts $result "hold_failing     [failing_endpoints min]"
puts $result "untimed          [llength $untimed]"
puts $result "released_gates   [llength $released]"
puts $result "released_untimed [llength $released_untimed]"
puts $result "unbounded_ports  [llength $unbounded_ports]"
puts $result "unannotated      [llength $unannotated]"
puts $result "setup_warnings   [llength [dict get $listed other]]"
foreach {launch capture} $phase_pairs {
  foreach delay {max min} {
    puts $result "phase $launch $capture $delay [dict get $phases $launch,$capture,$delay]"
  }
}
close $result

set lists [open $prefix.untimed.rpt w]
puts $lists "released gate enables: [llength $released]"
foreach pin $released {
  puts $lists "  $pin"
}
puts $lists "ports without a delay or a bound: [llength $unbounded_ports]"
foreach name $unbounded_ports {
  puts $lists "  $name"
}
puts $lists "other check_setup warnings: [llength [dict get $listed other]]"
foreach line [dict get $listed other] {
  puts $lists "  $line"
}
puts $lists "loaded nets without parasitics: [llength $unannotated]"
foreach name $unannotated {
  puts $lists "  $name"
}
puts $lists "untimed endpoints: [llength $untimed]"
foreach pin $untimed {
  puts $lists "  $pin"
}
close $lists

# ------------------------------------------------------------ paths through listed cells
# The worst paths through any pin of the listed top cells, those that start
# or end on them included, for the run record. They are written in ns to
# four places, as sign-off writes its path reports.
if {[llength $through_cells] > 0} {
  set through [get_pins -of_objects $through_cells]
  set_cmd_units -time ns
  foreach {check delay} {setup max hold min} {
    report_checks -through $through -path_delay $delay -group_path_count 5 -digits 4 \
      -fields {slew cap input_pins fanout} > $prefix.through_$check.rpt
  }
}

# ------------------------------------------------------------ worst paths by group
# The five worst endpoints of every path group, in ns to four places as
# sign-off writes them, from which the worst paths of a mode are listed.
set_cmd_units -time ns
report_checks -path_delay max -group_path_count 5 -digits 4 \
  -fields {slew cap input_pins fanout} > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 4 \
  -fields {slew cap input_pins fanout} > $prefix.hold.rpt
