# ============================================================================
# close.tcl : setup and hold of the ECO logic on extracted wires
# ============================================================================

# The patched top is timed on extracted wires in every mode. Ends under
# ECO_SETUP_MARGIN or ECO_HOLD_MARGIN (ps) are repaired with the base cells
# untouched: only cells that the ECO added are sized, buffers go where the
# repair needs them, and the changed nets are routed again around the
# wiring in place. Fill is taken out for the repair and put back after.

source $::env(FLOW_DIR)/rishi_cdeq/port_hold_margin.tcl
read_port_hold_margin $::env(RESULTS_DIR)/4_cts.port_hold_margin
source $::env(FLOW_DIR)/rishi_cdeq/modes.tcl

set block  [ord::get_db_block]
set scenes {ss ff}
foreach mode $::env(TEST_MODES) {
  lappend scenes ss_$mode ff_$mode
}

proc report_scenes {label} {
  set setup inf
  set hold  inf
  foreach scene $::scenes {
    set scene_setup [sta::worst_slack -max -scene $scene]
    set scene_hold  [sta::worst_slack -min -scene $scene]
    set setup [expr {min($setup, $scene_setup)}]
    set hold  [expr {min($hold, $scene_hold)}]
    puts [format "eco %-6s %-10s setup %7.1f ps, hold %7.1f ps, setup tns %7.1f ps, hold tns %7.1f ps" \
      $label $scene $scene_setup $scene_hold \
      [sta::total_negative_slack -max -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  list $setup $hold
}

# ------------------------------------------------------------ routed timing
foreach scene $scenes {
  read_spef -corner $scene $::env(ECO_SPEF)
}
lassign [report_scenes routed] setup hold
if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} {
  puts [format "eco: setup %.1f ps and hold %.1f ps meet the margins; nothing to repair" $setup $hold]
  return
}

# ------------------------------------------------------------ state before
set ours [dict create]
set listing [open $::env(RESULTS_DIR)/$::env(ECO_INPUT_STAGE).added.txt]
foreach name [split [string trim [read $listing]] \n] {
  dict set ours $name 1
}
close $listing

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $ours [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ------------------------------------------------------------ repair
# Base cells are held fixed through repair and legalization, and checked
# after, since the repair can move a locked, dont-touch neighbour.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $ours [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst [$inst getLocation]
  }
}

global_route -start_incremental
# A net that a new cell drives is buffered first where its routed wire
# breaks the slew limit. Nets of base drivers are held, since buffers on
# them lengthen the base's paths. Where the level asks for it, they stay
# held through the timing repair too, so that a base path that the last
# release signed off is not buffered again.
if {$::env(ECO_REPAIR_DESIGN) || $::env(ECO_REPAIR_OWN_NETS)} {
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![dict exists $ours [[$iterm getInst] getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
        break
      }
    }
    if {[llength [$net getBTerms]] > 0 && [lsearch -exact $held_nets $net] < 0} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin 20
}
if {$::env(ECO_REPAIR_DESIGN) && !$::env(ECO_REPAIR_OWN_NETS)} {
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
if {$setup < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(HOLD_DELAY_CELLS)
if {$::env(ECO_REPAIR_OWN_NETS)} {
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
report_scenes repaired

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
detailed_placement
foreach {inst location} $held {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne $location} {
    error "eco: base cell [$inst getName] moved from $location to [$inst getLocation]"
  }
}

set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]
      || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# ------------------------------------------------------------ route
set rerouted [dict create]
foreach inst $changed {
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
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]]
puts [format "eco: %d cells added, %d nets routed again" $added [dict size $rerouted]]
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $::env(REPORTS_DIR)/$::env(STAGE).drc.rpt \
  -verbose              1

# Where faults are left, the nets in them lose their wires and are routed
# again, at most twice.
proc fault_nets {report} {
  set names {}
  set listing [open $report]
  foreach line [split [read $listing] \n] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
    }
  }
  close $listing
  return [dict keys $names]
}

for {set round 1} {$round <= 2} {incr round} {
  set faulted [fault_nets $::env(REPORTS_DIR)/$::env(STAGE).drc.rpt]
  if {[llength $faulted] == 0} {
    break
  }
  puts [format "eco: %d nets in faults, routed again (round %d)" [llength $faulted] $round]
  foreach name $faulted {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $::env(REPORTS_DIR)/$::env(STAGE).drc.rpt \
    -verbose              1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
