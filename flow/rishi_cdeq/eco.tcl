# ============================================================================
# eco.tcl : hold repair on the routed top, extracted wires
# ============================================================================

# Hold is repaired on global routes with a margin, and detailed routing
# still moved some ends below zero at the fast corner (-1.3 ps on
# scan_in[65], run r13). This stage times the routed top on extracted
# wires in every mode, pads only the ends under ECO_HOLD_MARGIN, and
# routes the changed nets again around the wiring in place. Fill is taken
# out for the repair and put back after routing.

source $::env(FLOW_DIR)/rishi_cdeq/port_hold_margin.tcl
read_port_hold_margin $::env(RESULTS_DIR)/4_cts.port_hold_margin
source $::env(FLOW_DIR)/rishi_cdeq/modes.tcl

set block  [ord::get_db_block]
set scenes {ss ff}
foreach mode $::env(TEST_MODES) {
  lappend scenes ss_$mode ff_$mode
}

# Extracted in a session of its own, since extraction drops the router's
# patches from the database that this stage saves.
proc annotate {spef} {
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

proc report_scenes {label} {
  set worst inf
  foreach scene $::scenes {
    set hold [sta::worst_slack -min -scene $scene]
    set worst [expr {min($worst, $hold)}]
    puts [format "eco %-6s %-10s setup %7.1f ps, hold %7.1f ps, hold tns %7.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] $hold [sta::total_negative_slack -min -scene $scene]]
  }
  return $worst
}

# ------------------------------------------------------------ routed timing
annotate $::env(ECO_SPEF)
set worst [report_scenes routed]
if {$worst >= $::env(ECO_HOLD_MARGIN)} {
  puts [format "eco: hold %.1f ps meets the margin of %s ps; nothing to repair" $worst $::env(ECO_HOLD_MARGIN)]
  return
}

# ------------------------------------------------------------ state before
# Cells in place are locked through legalization, so that only the new
# cells move; the nets of new cells are routed again.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# ------------------------------------------------------------ repair
global_route -start_incremental
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(HOLD_DELAY_CELLS)

set locked {}
set added  {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set rerouted [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts [format "eco: %d cells added, %d nets routed again" [llength $added] [dict size $rerouted]]
global_route -end_incremental

# ------------------------------------------------------------ route and fill
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $::env(REPORTS_DIR)/$::env(STAGE).drc.rpt \
  -verbose              1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------ repaired timing
# Timing on the new routes is reported from the saved database, extracted
# in a session of its own.
