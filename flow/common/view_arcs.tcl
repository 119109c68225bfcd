# ============================================================================
# view_arcs.tcl : Liberty view of one mode with measured check arcs
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# ------------------------------------------------------------ delay model
# The router's timer shortens the early delays of a gate whose inputs
# carry one signal (6 ps at SS on the partition's tap_load hold path),
# where sign-off's timer and flat timing take each input alone. The
# setting that turns this off is the tool's own and stands in tools/, so
# a session without it fails.
if {![info exists ::env(VIEW_TIMING_TCL)]} {
  error "VIEW_TIMING_TCL is not set, so the session's delay model would not be sign-off's"
}
source $::env(VIEW_TIMING_TCL)

# ------------------------------------------------------------ corner
# Libraries that name a corner must name this one (run r18b); the SRAMs'
# typical models serve every corner.
set corner $::env(VIEW_CORNER)
foreach lib [get_libs *] {
  foreach token [split [string tolower [get_name $lib]] _] {
    if {$token in {ss ff tt} && $token ne $corner} {
      error "library [get_name $lib] belongs to corner $token, not $corner"
    }
  }
}

# ------------------------------------------------------------ timing
set name $::env(DESIGN_NAME)
read_spef $::env(VIEW_SPEF_DIR)/[string toupper $corner].spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ models
# The plain model gives the delay arcs, which the level above derates
# once. The derated model gives pulse width and period.
set view ${name}_$corner.lib
foreach folder {plain derated tables} {
  file mkdir $::env(VIEW_DIR)/$folder
}
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/plain/$view
puts [format "view %-22s %-8s setup %.1f ps, hold %.1f ps inside, no derate" \
  $view $::env(VIEW_MODE) [sta::worst_slack -max] [sta::worst_slack -min]]

read_sdc $::env(VIEW_DERATED_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/derated/$view
puts [format "view %-22s %-8s setup %.1f ps, hold %.1f ps inside, derated" \
  $view $::env(VIEW_MODE) [sta::worst_slack -max] [sta::worst_slack -min]]

# ------------------------------------------------------------ tables to measure
set tables $::env(VIEW_DIR)/tables/${name}_$corner.tables
exec $::env(PYTHON_EXE) $::env(VIEW_ARCS_PY) list --model $::env(VIEW_DIR)/derated/$view --output $tables

set channel [open $tables]
set entries {}
set data_index [dict create]
set clock_values {}
foreach line [split [string trim [read $channel]] \n] {
  lassign $line word pin related kind edge clock data
  set clock [expr {$clock eq "-" ? {} : [split $clock ,]}]
  set data [split $data ,]
  if {[dict exists $data_index $pin] && [dict get $data_index $pin] ne $data} {
    error "tables of $pin have different data transition indexes"
  }
  dict set data_index $pin $data
  lappend entries [list $pin $related $kind $edge $clock]
  lappend clock_values {*}$clock
}
close $channel
set clock_values [lsort -real -unique $clock_values]
if {$clock_values eq ""} {
  set clock_values {{}}
}
set data_count [tcl::mathfunc::max {*}[lmap data [dict values $data_index] {llength $data}]]

# ------------------------------------------------------------ measured arcs
# Each check arc is the worst over the pin's endpoints of the data delay
# from the pin, less (setup) or plus (hold) the capture clock insertion,
# plus the library check, as the mode's derates give them. Uncertainty is
# left to the level above. A path under set_max_delay -ignore_clock_latency
# is bounded at the level above in the same way, so its arc is the data
# delay and the check alone.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# The level above loads its clock driver with the clk pin's capacitance
# as one lump, where flat timing sees it spread along the partition's own
# clock wire, so every clock of the partition arrives late on the view.
# Over the four instances, three modes and both edges the driver alone is
# up to 1.35 ps late at SS and 1.09 ps at FF, and the lumped wire and the
# slew at the pin add about 0.4 ps. The guard, rounded up to 0.5 ps, is
# added to the setup arcs and taken off the early clock-to-output arcs,
# and TT takes the SS value. A lower clk pin capacitance would move the
# same delay but make the slew and capacitance checks above optimistic.
set clock_guard [dict get {ss 2.0 ff 1.5 tt 2.0} $corner]

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

proc measure {pin edge kind} {
  set delay [expr {[string match setup* $kind] ? "max" : "min"}]
  set arc ""
  foreach end [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $delay \
                 -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [$end is_output_delay]} {
      continue
    }
    set start [lindex [$end points] 0]
    set data [picoseconds [expr {[$end data_arrival_time] - [$start arrival]}]]
    set required [picoseconds [$end data_required_time]]
    set edge_time [picoseconds [$end target_clk_time]]
    if {[$end is_path_delay]} {
      if {$delay eq "min"} {
        continue
      }
      set value [expr {$data + [picoseconds [$end margin]]}]
    } elseif {$delay eq "max"} {
      set value [expr {$data + $edge_time - $required + $::clock_guard}]
    } else {
      set value [expr {$required - $edge_time - $data}]
    }
    if {$arc eq "" || $value > $arc} {
      set arc $value
    }
  }
  return $arc
}

set arcs [open $::env(VIEW_DIR)/tables/${name}_$corner.arcs w]
puts $arcs [format "guard clock_to_output_early %.2f" $clock_guard]
set unmeasured {}
foreach clock_value $clock_values {
  foreach related [lsort -unique [lmap entry $entries {lindex $entry 1}]] {
    if {$clock_value ne ""} {
      set_input_transition $clock_value [get_ports $related]
    }
  }
  for {set position 0} {$position < $data_count} {incr position} {
    dict for {pin data} $data_index {
      set_input_transition [lindex $data [expr {min($position, [llength $data] - 1)}]] [get_ports $pin]
    }
    foreach entry $entries {
      lassign $entry pin related kind edge clock
      if {$position >= [llength [dict get $data_index $pin]]} {
        continue
      }
      set clock_position [expr {$clock_value eq "" ? 0 : [lsearch -real $clock $clock_value]}]
      if {$clock_position < 0} {
        continue
      }
      set arc [measure $pin $edge $kind]
      if {$arc eq ""} {
        lappend unmeasured "$pin $kind $edge"
        continue
      }
      puts $arcs [format "arc %s %s %s %d %d %.4f" $pin $kind $edge $clock_position $position $arc]
    }
  }
}
close $arcs

if {$unmeasured ne ""} {
  error "no timed path for the arcs: [join [lsort -unique $unmeasured] {, }]"
}
puts [format "view %-22s %-8s %d setup and hold tables measured at %d clock and %d data transitions" \
  $view $::env(VIEW_MODE) [llength $entries] [llength $clock_values] $data_count]
