# ============================================================================
# handoff_sdc.tcl : port and worst slack of one mode and corner
# ============================================================================

# ------------------------------------------------------------ views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design  $::env(DESIGN_NAME)
read_spef    $::env(CHECK_SPEF)

# ------------------------------------------------------------ constraints
# The project constraints take their budgets from the built tree and are
# timed with every clock propagated, as in the flow's sessions. The
# hand-off file is read alone, as an integrator reads it. With the kit's
# Liberty a clock gate whose enable is held at 1 by case analysis passes
# no rising edge in this timer, while sign-off times the registers behind
# it, so such an enable is set to X. The project constraints are read a
# first time with ideal clocks to find them, so that their mean arrivals
# count those registers.
proc release_gates {} {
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
  return $released
}

puts "check: read_sdc begin $::env(CHECK_SDC)"
if {$::env(CHECK_PROJECT)} {
  set ::clock_tree_built 0
  read_sdc $::env(CHECK_SDC)
  set released [release_gates]
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(CHECK_SDC)
  set released [release_gates]
}
puts "check: read_sdc end"

# ------------------------------------------------------------ slack
set result [open $::env(CHECK_RESULT) w]
puts $result [format "setup_wns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $result [format "hold_wns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $result "released [llength $released]"
foreach pin $released {
  puts $result "released_pin $pin"
}

# worst path from each input and to each output
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set side -from
  } else {
    set side -to
  }
  foreach delay {max min} {
    set paths [find_timing_paths $side $port -path_delay $delay -sort_by_slack]
    if {[llength $paths]} {
      set slack [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    } else {
      set slack none
    }
    puts $result "port $name $delay $slack"
  }
}
close $result
puts "check: done"
