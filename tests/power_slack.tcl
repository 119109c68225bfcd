# ============================================================================
# power_slack.tcl : cell slack or leakage of one routed level
# ============================================================================

set prefix $::env(POWER_SLACK_PREFIX)
set task   $::env(POWER_SLACK_TASK)

# ------------------------------------------------------------ views
foreach lef $::env(POWER_SLACK_LEFS) {
  read_lef $lef
}
foreach library $::env(POWER_SLACK_LIBERTY) {
  read_liberty $library
}
read_def $::env(POWER_SLACK_DEF)

# ------------------------------------------------------------ leakage
# Leakage alone needs no wires and no constraints. The timer weighs each
# state of a cell by the pin activity that it defaults to, since no
# workload is read here.
if {$task eq "leakage"} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set scene [sta::cmd_scene]
  set file  [open $prefix.cells.tsv.partial w]
  foreach cell [get_cells *] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$cell liberty_cell] eq "NULL"} {
      set leakage -
    } else {
      set leakage [lindex [sta::instance_power $cell $scene] 2]
    }
    puts $file [join [list [get_full_name $cell] [$master getName] [$master getType] \
                        [format %.6f $area] $leakage] \t]
  }
  close $file
  file rename -force $prefix.cells.tsv.partial $prefix.cells.tsv
  puts "power_slack: done"
  exit
}

# ------------------------------------------------------------ parasitics
read_spef $::env(POWER_SLACK_SPEF)
report_parasitic_annotation > $prefix.annotation.rpt

# ------------------------------------------------------------ constraints
# A clock gate whose enable case analysis holds at 1 passes no rising edge
# in this timer, which leaves the registers behind it untimed. Such an
# enable is set to X so that the gate passes the clock. The constraints
# are read first with ideal clocks to find those enables, and again with
# the tree built so that the port budgets count from the mean arrival.
# The shift constraints of the top are read without ::port_hold_margin,
# as sign-off reads them, since that margin is for the router's hold
# repair alone.
set sdc $::env(POWER_SLACK_SDC)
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

# ------------------------------------------------------------ worst slack
set result [open $prefix.result w]
puts $result "setup_wns [sta::worst_slack -max]"
puts $result "hold_wns [sta::worst_slack -min]"
puts $result "released [llength $released]"

# ------------------------------------------------------------ setup endpoints
# The worst setup path to every endpoint, with its capture clock's period,
# in ps.
set endpoints 0
set unclocked 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    incr unclocked
    continue
  }
  puts $result [join [list endpoint [get_full_name [get_property $path endpoint]] \
                        [get_name $clock] [get_property $clock period] \
                        [get_property $path slack]] \t]
  incr endpoints
}
puts $result "endpoints $endpoints"
puts $result "unclocked $unclocked"
close $result

# ------------------------------------------------------------ cell slack
# Worst setup slack over the pins of each cell, and whether an output of
# the cell lies on a clock network.
if {$::env(POWER_SLACK_CELLS)} {
  set file [open $prefix.cells.tsv.partial w]
  foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} {
      continue
    }
    set worst untimed
    set clock 0
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e20
          && ($worst eq "untimed" || $slack < $worst)} {
        set worst $slack
      }
      if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
        set clock 1
      }
    }
    puts $file [join [list [get_full_name $cell] $worst $clock] \t]
  }
  close $file
  file rename -force $prefix.cells.tsv.partial $prefix.cells.tsv
}
puts "power_slack: done"
