# ============================================================================
# shift_ir.tcl : static IR drop of one level in scan shift
# ============================================================================

set prefix $::env(SHIFT_IR_PREFIX)

# ------------------------------------------------------------ views
foreach lef $::env(SHIFT_IR_LEFS) {
  read_lef $lef
}
foreach library $::env(SHIFT_IR_LIBERTY) {
  read_liberty $library
}
read_def $::env(SHIFT_IR_DEF)

# ------------------------------------------------------------ parasitics
# ASAP7 has one set of extraction rules, which serves every corner.
set spef $::env(SHIFT_IR_SPEF)
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SHIFT_IR_RCX_RULES)
  write_spef $spef.partial
  file rename -force $spef.partial $spef
}
read_spef $spef

# ------------------------------------------------------------ constraints
# The clock tree is built, so the clock pins see its slews.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_IR_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ activity
# Every chain shifts random data, so each scan flop output changes with
# probability 0.5 in each cycle of its shift phase. The timer propagates
# this through the logic behind the flops by the cells' functions. Data
# inputs come from flops or the tester that shift likewise. The test
# controls stay at their levels for the whole shift.
set shift_clock [get_clocks $::env(SHIFT_IR_CLOCK)]
set activity    $::env(SHIFT_IR_ACTIVITY)

set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops] == 0} {
  error "no scan flops"
}
set scan_outputs [get_pins -of_objects $scan_flops -filter "direction == output"]
set_power_activity -pins $scan_outputs -activity $activity -duty 0.5 -clock $shift_clock

set_power_activity -input -activity $activity -duty 0.5 -clock $shift_clock
set static_ports [get_ports -quiet $::env(SHIFT_IR_STATIC_PORTS)]
if {[llength $static_ports] != [llength $::env(SHIFT_IR_STATIC_PORTS)]} {
  error "not every port of $::env(SHIFT_IR_STATIC_PORTS) exists"
}
set_power_activity -input_ports $static_ports -activity 0 -duty 1

# In shift scan_en holds every clock gate open, so each passes its clock.
# The timer would instead derive the gated clock from the gate's enable,
# and the flops behind it would lose their clock power.
set shift_period [sta::time_ui_sta [get_property $shift_clock period]]
set open_gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set test_enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $test_enable] ne "1"} {
    continue
  }
  lassign [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] activity] density duty
  set gated [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set_power_activity -pins $gated -activity [expr {$density * $shift_period}] -duty $duty -clock $shift_clock
  incr open_gates
}

# Every scan flop must see two edges in each period of its shift clock.
set slow_clocks 0
foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == CLK"] {
  if {[lindex [get_property $pin activity] 0] * $shift_period < 1.98} {
    incr slow_clocks
  }
}
if {$slow_clocks > 0} {
  error "$slow_clocks scan flops see less than their shift clock"
}

# ------------------------------------------------------------ power
report_power > $prefix.power.rpt

# Each SRAM counts at no less than its IR floor, and each hardened block
# at its own shift power. Every figure is scaled before it is handed to
# the solver.
set scene  [lindex [sta::scenes] 0]
set scale  $::env(SHIFT_IR_SCALE)
set floors $::env(SHIFT_IR_FLOORS)
set blocks $::env(SHIFT_IR_BLOCKS)

set groups {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set power  [lindex [sta::instance_power $inst $scene] 3]
  if {[dict exists $blocks $master]} {
    set group  $master
    set counted [expr {[dict get $blocks $master] * 1e-3}]
  } elseif {[dict exists $floors $master]} {
    set group  $master
    set counted [expr {max($power, [dict get $floors $master] * 1e-3)}]
  } elseif {$power > 0.0} {
    set group  cells
    set counted $power
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$counted * $scale}]

  if {![dict exists $groups $group]} {
    dict set groups $group {0 0.0 0.0}
  }
  lassign [dict get $groups $group] count timed total
  dict set groups $group [list [incr count] [expr {$timed + $power}] [expr {$total + $counted}]]
}

set result [open $prefix.result w]
puts $result "scan_flops [llength $scan_flops]"
puts $result "open_gates $open_gates"
dict for {group figures} $groups {
  lassign $figures count timed total
  puts $result [format "power %s %d %.6f %.6f" $group $count [expr {$timed * 1e3}] [expr {$total * 1e3}]]
}
close $result

# ------------------------------------------------------------ grid resistance
# The platform's layer RC stops at M7, which would leave the M8 and M9
# straps without resistance, so they take the extraction rules' values.
# Capacitance plays no part in a static solve.
source $::env(SHIFT_IR_SET_RC)
foreach {layer resistance} $::env(SHIFT_IR_UPPER_RC) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}

# ------------------------------------------------------------ feed points
# A partition is fed over its supply pins, which the solver takes as its
# sources when it gets no source file. Pins on another layer, or none,
# would let it choose sources of its own. The top is fed at its bumps,
# which the solver places on the highest layer of each net.
set block      [ord::get_db_block]
set feed_layer $::env(SHIFT_IR_FEED_LAYER)
foreach net {VDD VSS} {
  set source_file $::env(SHIFT_IR_SOURCES_$net)
  set layers {}
  if {$source_file eq ""} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set sources {}
  } else {
    set highest 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          set highest [expr {max($highest, [[$wire getTechLayer] getRoutingLevel])}]
        }
      }
    }
    lappend layers [[[ord::get_db_tech] findRoutingLayer $highest] getName]
    set sources [list -vsrc $source_file]
  }
  if {[lsort -unique $layers] ne $feed_layer} {
    error "$net is fed on [lsort -unique $layers], not on $feed_layer"
  }
  analyze_power_grid -net $net {*}$sources -voltage_file $prefix.$net.voltage.csv
}
