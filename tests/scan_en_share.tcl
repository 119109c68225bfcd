# ============================================================================
# scan_en_share.tcl : scan_en arrival at the partition pins
# ============================================================================

# ------------------------------------------------------------ views
read_lef $::env(SHARE_TECH_LEF)
foreach lef $::env(SHARE_LEFS) {
  read_lef $lef
}
foreach lib $::env(SHARE_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SHARE_NETLIST)
link_design  $::env(SHARE_DESIGN)
read_spef    $::env(SHARE_SPEF)

# ------------------------------------------------------------ constraints
# Budgets count from the mean clock arrival of the built tree, as in the
# flow's sessions behind the tree.
puts "check: read_sdc begin $::env(SHARE_SDC)"
set ::clock_tree_built 1
read_sdc $::env(SHARE_SDC)
set_propagated_clock [all_clocks]
puts "check: read_sdc end"

# Arrivals are only found on request, so the whole graph is timed first.
sta::worst_slack_cmd max

# A driver without parasitics counts only where its net reaches a load;
# sign-off's wires hold no net for an input port that drives nothing.
set result [open $::env(SHARE_RESULT) w]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp {Found (\d+) unannotated drivers} $annotation]} {
  set unannotated 0
  set spare_outputs 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    # An unused spare's output is on no net, so it drives nothing.
    if {[string match spare_g* $name] && [get_nets -quiet -of_objects [get_pins -quiet $name]] in {"" NULL}} {
      incr spare_outputs
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
      incr unannotated
      continue
    }
    if {[llength [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]] > 1} {
      incr unannotated
    }
  }
  puts $result "unannotated $unannotated"
  puts $result "spare_outputs $spare_outputs"
}

# ------------------------------------------------------------ arrivals
# The worst arrival of each edge at the pin, with the start and launching
# clock of its path. The partition's view has no arc at scan_en, so the
# path ends there. A path from the port to the pin is then reported as
# an internal endpoint of the port's set_max_delay, and its arrival and
# required time are written beside, to compare with the figure.
set port [get_ports $::env(SHARE_PORT)]
foreach pin [get_pins $::env(SHARE_PINS)] {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if {$path eq "NULL"} {
      puts $result "arrival $name $edge none"
      continue
    }
    set start [$path start_path]
    set start_name [expr {$start eq "NULL" ? "none" : [get_full_name [$start pin]]}]
    set clock [lindex [$path tag] 3]
    set launch [string map {^ rise v fall} [lindex [$path tag] 4]]
    puts $result [format "arrival %s %s %.4f %s %s %s" $name $edge \
                    [sta::time_sta_ui [$path arrival]] $start_name $clock $launch]

    set ends [find_timing_paths -from $port -${edge}_to $pin -path_delay max]
    if {[llength $ends] != 1 || ![[lindex $ends 0] is_path_delay]} {
      puts $result "report $name $edge none"
      continue
    }
    set end [lindex $ends 0]
    puts $result [format "report %s %s %.4f %.4f %.4f" $name $edge \
                    [sta::time_sta_ui [$end data_arrival_time]] \
                    [sta::time_sta_ui [$end data_required_time]] \
                    [sta::time_sta_ui [$end slack]]]
  }
}
close $result

# ------------------------------------------------------------ paths
foreach pin [get_pins $::env(SHARE_PINS)] {
  report_checks -from $port -to $pin -path_delay max -fields {fanout} -digits 3
}
puts "check: done"
