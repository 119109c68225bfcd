# ============================================================================
# eco.tcl : functional ECO 1 on the routed top of release 1.0
# ============================================================================

# The patch (cone_patch.py) names the new registers and the gates of the
# changed fan-in cones, the base pins that feed them and the base register
# inputs that they drive. Every base cell keeps its place: new cells are
# legalized with the base locked, dead gates of the old cones are removed,
# and only the nets whose pins changed are routed again.

source $::env(FLOW_DIR)/rishi_cdeq/port_hold_margin.tcl
read_port_hold_margin $::env(RESULTS_DIR)/4_cts.port_hold_margin
source $::env(FLOW_DIR)/rishi_cdeq/modes.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------ base
remove_fillers
global_route -start_incremental

set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] 1
}
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc base_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the base"
  }
  return $inst
}

proc base_iterm {name pin} {
  set iterm [[base_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  return $iterm
}

# net of a reference: new NAME, pin CELL PIN, port NAME
proc eco_net {kind args} {
  switch $kind {
    new {
      set name [lindex $args 0]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
    }
    pin {
      set net [[base_iterm {*}$args] getNet]
      if {$net eq "NULL"} {
        error "eco: pin [join $args /] has no net"
      }
    }
    port {
      set bterm [$::block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $args 0]"
      }
      set net [$bterm getNet]
      # An input port drives only its kept buffer, whose output feeds the
      # logic.
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
        set outputs [lmap iterm [[[lindex $loads 0] getInst] getITerms] \
          { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          set net [[lindex $outputs 0] getNet]
        }
      }
    }
    default {
      error "eco: unknown reference $kind"
    }
  }
  return $net
}

# ------------------------------------------------------------ patch commands
proc eco_cell {name master_name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: $name exists in the base"
  }
  # Brackets inside a cell name stand escaped, as in the base's names, so
  # that the parasitics written for its pins are read back onto them.
  set inst [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $name]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_connect {name pin args} {
  set net [eco_net {*}$args]
  if {$::env(ECO_TAP_CELL) ne "" && [lindex $args 0] eq "pin"} {
    set net [tap_net $net [base_inst [lindex $args 1]]]
  }
  [base_iterm $name $pin] connect $net
  touch $net
}

# A level can give the patch's loads on a base register's net a buffer of
# their own beside the register, so that the base's paths on that net keep
# their load.
set taps [dict create]

proc tap_net {net driver} {
  if {[dict exists $::taps [$net getName]]} {
    return [dict get $::taps [$net getName]]
  }
  set name $::env(ECO_PREFIX)tap_[dict size $::taps]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::env(ECO_TAP_CELL)] $name]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  touch $net
  touch $output
  dict set ::taps [$net getName] $output
  return $output
}

# The old net of a rewired pin is kept for the sweep of dead gates.
proc eco_rewire {name pin args} {
  set iterm [base_iterm $name $pin]
  set old [$iterm getNet]
  lappend ::swept_nets [$old getName]
  $iterm disconnect
  set net [eco_net {*}$args]
  $iterm connect $net
  touch $net
  touch $old
}

# A new register joins the clock-tree leaf of its neighbour.
proc eco_clock {name neighbour} {
  set net [[base_iterm $neighbour CLK] getNet]
  [base_iterm $name CLK] connect $net
  touch $net
}

# A new register follows its neighbour in the neighbour's chain: it takes
# the neighbour's output on its scan input, and the scan loads of that
# output (the next scan input, through its hold buffers, or the scan
# port) move to its own output.
proc scan_only {net} {
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  if {[llength $ports] > 0} {
    return [expr {[llength [lsearch -all -inline -not -glob $ports scan_out*]] == 0}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      continue
    }
    set outputs [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
    set inputs  [lmap other [$inst getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
    if {[llength $outputs] != 1 || [llength $inputs] != 1} {
      return 0
    }
    set next [[lindex $outputs 0] getNet]
    if {$next eq "NULL" || ![scan_only $next]} {
      return 0
    }
  }
  return 1
}

proc eco_scan {name neighbour} {
  set previous [[base_iterm $neighbour QN] getNet]
  set moved {}
  foreach iterm [$previous getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend moved $iterm
      continue
    }
    set outputs [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
    set inputs  [lmap other [$inst getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
    if {[llength $outputs] == 1 && [llength $inputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL" \
          && [scan_only [[lindex $outputs 0] getNet]]} {
      lappend moved $iterm
    }
  }
  set ports [$previous getBTerms]
  if {[llength $moved] + [llength $ports] == 0} {
    error "eco: no scan load found behind $neighbour"
  }
  set output [[base_iterm $name QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $::block $::env(ECO_PREFIX)scan_[llength [$::block getNets]]]
    [base_iterm $name QN] connect $output
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  foreach bterm $ports {
    $bterm disconnect
    $bterm connect $output
  }
  [base_iterm $name SI] connect $previous
  [base_iterm $name SE] connect [[base_iterm $neighbour SE] getNet]
  touch $previous
  touch $output
  incr ::stitched
}

# ------------------------------------------------------------ apply
set swept_nets {}
set stitched   0
source $::env(ECO_PATCH)

# ------------------------------------------------------------ dead gates
# A gate of an old cone whose outputs no longer reach a load is removed,
# and its inputs are followed back. Registers, macros and the clock
# controllers' kept cells are never removed.
set removed {}
while {[llength $swept_nets] > 0} {
  set net [$block findNet [lindex $swept_nets 0]]
  set swept_nets [lrange $swept_nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [$net getBTerms]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$driver isDoNotTouch]
      || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[llength [$other getITerms]] + [llength [$other getBTerms]] > 1} {
        set busy 1
      }
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend swept_nets {*}$inputs
}

# ------------------------------------------------------------ cells added
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend added $inst
  }
}
global_connect
puts [format "eco: %d cells added, %d base cells removed, %d registers stitched into chains" \
  [llength $added] [llength $removed] $stitched]
set listing [open $::env(REPORTS_DIR)/$::env(STAGE).removed.txt w]
puts $listing [join [lsort $removed] \n]
close $listing

# ------------------------------------------------------------ place
# Base cells are held fixed, and checked after, while new cells are
# legalized and repaired: in a first run the repair moved a base buffer by
# one site although it was locked and marked dont-touch.
proc hold_base {} {
  set ::held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend ::held $inst [$inst getLocation]
    }
  }
}

proc release_base {} {
  foreach {inst location} $::held {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      error "eco: base cell [$inst getName] moved from $location to [$inst getLocation]"
    }
  }
}

hold_base
# A level can keep free sites beside each new cell, so that a large patch
# drawn to one place does not crowd the router there.
if {$::env(ECO_CELL_PADDING) > 0} {
  set_placement_padding -instances [lmap inst [$block getInsts] \
    { expr {[dict exists $base_cells [$inst getName]] ? [continue] : [$inst getName]} }] \
    -left $::env(ECO_CELL_PADDING) -right $::env(ECO_CELL_PADDING)
}
detailed_placement

# ------------------------------------------------------------ electrical
# Only new cells may be sized; base cells keep their masters. Buffers go
# on the new nets that need them, such as the frame taps' long wires.
# Setup and hold are repaired in the next stage on extracted wires, since
# on placement estimates the routed base reads other slack than it has.
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
detailed_placement
release_base

estimate_parasitics -placement
foreach scene $scenes {
  puts [format "eco placed %-10s setup %7.1f ps, hold %7.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_checks -path_delay max -scene [lindex $scenes 0] -fields {fanout cap slew} -digits 1

# ------------------------------------------------------------ route
# Every net with a new, moved or removed pin loses its wires and is
# routed again; the rest keep theirs.
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set added [lmap inst [$block getInsts] { expr {[dict exists $base_cells [$inst getName]] ? [continue] : [$inst getName]}}]
puts [format "eco: %d cells added in all, %d nets routed again" [llength $added] $rerouted]
set listing [open $::env(RESULTS_DIR)/$::env(STAGE).added.txt w]
puts $listing [join [lsort $added] \n]
close $listing
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $::env(REPORTS_DIR)/$::env(STAGE).drc.rpt \
  -verbose              1

# ------------------------------------------------------------ fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
