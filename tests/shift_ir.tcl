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
# Switching activity of every cell pin comes from the scan shift
# simulation of the final netlist, over a window in which all chains shift
# random patterns. Clock pins keep the activity of their clock.
set shift_clock [get_clocks $::env(SHIFT_IR_CLOCK)]
read_saif -scope $::env(SHIFT_IR_SCOPE) $::env(SHIFT_IR_SAIF)

# An unused spare flop (spare_*, its clock on its group's tie net) shifts
# nothing, so it is left out of the flops that must see their shift clock;
# its power still counts.
set scan_flops {}
set spare_flops 0
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
  set clock_net [get_nets -quiet -of_objects [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]]
  if {[string match spare_* [get_name $flop]] && [string match spare_g*_low* [get_name $clock_net]]} {
    incr spare_flops
  } else {
    lappend scan_flops $flop
  }
}
if {[llength $scan_flops] == 0} {
  error "no scan flops"
}
puts "unused spare flops left out of the shift clock check: $spare_flops"

# Share of nets whose driver took its activity from the simulation. Each
# net has one driver, an input port or a cell output. The timer carries
# activity forward from ports and registers only, so the outputs of SRAMs
# and partitions, and cells fed by nothing else, get none even where the
# simulation gives it. The switching of a macro's output nets is in the
# SRAM's floor or in the partition's own figure, which loads every output
# port. The cells behind them are counted apart below.
set floors $::env(SHIFT_IR_FLOORS)
set blocks $::env(SHIFT_IR_BLOCKS)
set driven_nets 0
set annotated_nets 0
set clock_nets 0
set macro_nets 0
set unreached_cells {}
set unannotated {}
foreach port [all_inputs] {
  incr driven_nets
  set origin [lindex [get_property $port activity] 2]
  if {$origin eq "saif"} {
    incr annotated_nets
  } elseif {$origin eq "clock"} {
    incr clock_nets
  } else {
    lappend unannotated "[get_full_name $port] ($origin)"
  }
}
foreach driver [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  incr driven_nets
  set origin [lindex [get_property $driver activity] 2]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  if {$origin eq "saif"} {
    incr annotated_nets
  } elseif {$origin eq "clock"} {
    incr clock_nets
  } elseif {[dict exists $floors $master] || [dict exists $blocks $master]} {
    incr macro_nets
  } elseif {$origin eq "unknown"} {
    set cell [get_cells -of_objects $driver]
    dict set unreached_cells [get_full_name $cell] $cell
  } else {
    lappend unannotated "[get_full_name $driver] ($origin)"
  }
}
set unreached_nets [expr {$driven_nets - $annotated_nets - $clock_nets - $macro_nets - [llength $unannotated]}]
foreach driver [lrange $unannotated 0 9] {
  puts "unannotated driver $driver"
}

# Every scan flop must see two edges in each period of its shift clock.
set shift_period [sta::time_ui_sta [get_property $shift_clock period]]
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
# the solver, and every instance gets one, so that the solver takes none
# from the timer.
set scene  [lindex [sta::scenes] 0]
set scale  $::env(SHIFT_IR_SCALE)

set result [open $prefix.result w]
puts $result "scan_flops [llength $scan_flops]"
puts $result "nets $driven_nets $annotated_nets $clock_nets $macro_nets $unreached_nets"

set cells_count     0
set cells_power     0.0
set unreached_power {}
foreach inst [get_cells *] {
  set name   [get_full_name $inst]
  set master [get_property $inst ref_name]
  set power  [lindex [sta::instance_power $inst $scene] 3]
  if {[dict exists $blocks $master]} {
    set counted [expr {[dict get $blocks $master] * 1e-3}]
    puts $result [format "block %s %s %.6f %.6f" $name $master [expr {$power * 1e3}] [expr {$counted * 1e3}]]
  } elseif {[dict exists $floors $master]} {
    set counted [expr {max($power, [dict get $floors $master] * 1e-3)}]
    puts $result [format "sram %s %s %.6f %.6f" $name $master [expr {$power * 1e3}] [expr {$counted * 1e3}]]
  } elseif {[dict exists $unreached_cells $name]} {
    dict set unreached_power $name $power
    continue
  } else {
    set counted $power
    if {$power > 0.0} {
      incr cells_count
    }
    set cells_power [expr {$cells_power + $power}]
  }
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$counted * $scale}]
}
puts $result [format "cells %d %.6f" $cells_count [expr {$cells_power * 1e3}]]

# Cells behind SRAMs and partitions count as if every pin changed once in
# each cycle of the step clock, the most that a net makes in a zero-delay
# shift. The activity is set for the whole design at this point, so it
# comes after every other figure.
set_power_activity -global -activity 1.0 -duty 0.5 -clock [get_clocks $::env(SHIFT_IR_STEP_CLOCK)]
set unreached_total 0.0
dict for {name inst} $unreached_cells {
  set counted [expr {max([dict get $unreached_power $name], [lindex [sta::instance_power $inst $scene] 3])}]
  set unreached_total [expr {$unreached_total + $counted}]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$counted * $scale}]
}
puts $result [format "unreached %d %.6f" [dict size $unreached_cells] [expr {$unreached_total * 1e3}]]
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
