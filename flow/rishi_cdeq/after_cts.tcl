# ============================================================================
# after_cts.tcl : top clock leaves, latency balance, scan order, repair
# ============================================================================

# The stock step sources its hooks inside a procedure. This one runs again
# at global level, where its procedures find its variables.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

set block            [ord::get_db_block]
set partitions       $::partitions
set sram_clocks      $::sram_clocks
set domain_registers $::domain_registers

repair_clock_nets

# ------------------------------------------------------------ SRAMs on the leaves
foreach sram_clock $sram_clocks {
  lassign $sram_clock sram_pin neighbours
  lassign [pin_center $sram_pin] sram_x sram_y
  set nearest  ""
  set distance inf
  foreach iterm $neighbours {
    lassign [pin_center $iterm] x y
    set gap [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest  [$iterm getNet]
    }
  }

  # The SRAM's clock pin is a large load 25 um from the registers, and on
  # their leaf net it took the farthest register's clock slew to 61 ps at
  # TT against sign-off's 60 (run r16). It gets a clock buffer of its own
  # beside the pin, driven from the net ahead of that leaf's buffer, so it
  # is clocked one stage down like the registers.
  set leaf_buffer [driver_of $nearest]
  set parent      ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  set name   [string map {. _ / _} [get_full_name [pin_of $sram_pin]]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_CELL)] clkbuf_sram_$name]
  set net    [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($sram_x)}] [expr {int($sram_y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $sram_pin connect $net
  puts [format "cts: %s on its own buffer beside leaf %s, %.1f um from its nearest register" \
    [get_full_name [pin_of $sram_pin]] [$nearest getName] [ord::dbu_to_microns $distance]]
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------ partition latency
# The partition view gives the clock tree inside it as a table over the
# slew at its clk pin, and its registers are timed at the pin's arrival
# plus that insertion. Each clk pin is delayed by clock buffers beside
# its controller until the partition's registers come no earlier than the
# mean of the top registers that its pins reach, at the slow corner.
proc view_insertion {view slew kind} {
  set file [open $view]
  set text [read $file]
  close $file
  set at [string first ${kind}_clock_tree_path $text]
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text -> template values
  regexp [string cat {lu_table_template\(} $template {\)\s*\{[^\}]*index_1\("([^"]*)"}] $text -> index
  set index  [split $index ,]
  set values [split $values ,]
  set i 1
  while {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {
    incr i
  }
  lassign [lrange $index  [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}
}

# late arrival at the slow corner, early at the fast one
proc arrival {pin corner} {
  get_property $pin [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]
}

proc partition_latency {partition corner} {
  set pin   [get_pins [$partition getName]/$::env(PARTITION_CLOCK)]
  set files [expr {$corner eq "ss" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
  set view  [lsearch -inline $files *$::env(PARTITION_CELL)_$corner.lib]
  set kind  [expr {$corner eq "ss" ? "max" : "min"}]
  list [arrival $pin $corner] [view_insertion $view [get_property $pin slew_max_rise] $kind]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins]}
}

# clock pins of the top registers with a path to or from a partition
proc boundary_clock_pins {partition} {
  set cell  [get_cells [$partition getName]]
  set found [concat \
    [get_fanin  -to   [get_pins -of_objects $cell -filter "direction==input"]  -startpoints_only -only_cells] \
    [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only -only_cells]]
  set pins {}
  foreach cell [lsort -unique $found] {
    if {[get_property $cell ref_name] in [list $::env(PARTITION_CELL) $::env(LIBRARY_SRAM)]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# ------------------------------------------------------------ domain latency
# In shift both top domains run on the first phase, and the bridge's
# crossings and the AHB outputs are timed between them. The earlier domain
# is delayed behind its merge gate until its registers meet the later one.
set latest 0.0
dict for {merge pins} $domain_registers {
  set latest [expr {max($latest, [mean_arrival $pins ss])}]
}
dict for {merge pins} $domain_registers {
  set output   [$merge findITerm $::env(CLOCK_MERGE_OUTPUT)]
  set location [centroid [list $output]]
  set loads    [lmap iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {pin_of $iterm} else {continue}}]
  set latency  [mean_arrival $pins ss]
  set step     0.0
  set count    0
  while {$latency + $step / 2 < $latest} {
    set buffer [insert_buffer -buffer_cell $::env(CTS_BUF_CELL) -load_pins $loads -location $location \
      -buffer_name clkbuf_delay_[$merge getName] -net_name clknet_delay_[$merge getName]]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set later   [mean_arrival $pins ss]
    set step    [expr {$later - $latency}]
    set latency $later
    incr count
  }
  puts [format "cts: %s delayed by %d buffers to %.1f ps, against %.1f ps" [$merge getName] $count $latency $latest]
}

set boundary [dict create]
foreach partition $partitions {
  set clock_pin [get_pins [$partition getName]/$::env(PARTITION_CLOCK)]
  set pins      [boundary_clock_pins $partition]
  set target    [mean_arrival $pins ss]
  dict set boundary $partition $pins

  lassign [pin_center [$partition findITerm $::env(PARTITION_CLOCK)]] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [[$partition getBBox] yMin]]]
  set latency  [tcl::mathop::+ {*}[partition_latency $partition ss]]
  set step     0.0
  set count    0
  while {$latency + $step / 2 < $target} {
    set buffer [insert_buffer -buffer_cell $::env(CTS_BUF_CELL) -load_pins $clock_pin -location $location \
      -buffer_name clkbuf_delay_[$partition getName] -net_name clknet_delay_[$partition getName]]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set later   [tcl::mathop::+ {*}[partition_latency $partition ss]]
    set step    [expr {$later - $latency}]
    set latency $later
    incr count
  }

  # The partition's own tree scales with the corner unlike the buffers
  # ahead of its pin, so balanced at the slow corner its registers may
  # still come early at the fast one, where the top's hold repair then
  # pads every path out of it. Buffers are added while they do, as long as
  # the registers stay within PARTITION_LATE_LIMIT of the slow mean.
  set fast_target  [mean_arrival $pins ff]
  set fast_latency [tcl::mathop::+ {*}[partition_latency $partition ff]]
  set fast_step    0.0
  set added        0
  while {$fast_latency + $fast_step / 2 < $fast_target && $latency + $step < $target + $::env(PARTITION_LATE_LIMIT)} {
    set buffer [insert_buffer -buffer_cell $::env(CTS_BUF_CELL) -load_pins $clock_pin -location $location \
      -buffer_name clkbuf_delay_[$partition getName] -net_name clknet_delay_[$partition getName]]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set later        [tcl::mathop::+ {*}[partition_latency $partition ss]]
    set step         [expr {$later - $latency}]
    set latency      $later
    set fast_later   [tcl::mathop::+ {*}[partition_latency $partition ff]]
    set fast_step    [expr {$fast_later - $fast_latency}]
    set fast_latency $fast_later
    incr added
  }
  puts [format "cts: %s clk delayed by %d + %d buffers: %.1f ps against %.1f ps (SS), %.1f ps against %.1f ps (FF), the mean of %d top registers" \
    [$partition getName] $count $added $latency $target $fast_latency $fast_target [llength $pins]]
}

# ------------------------------------------------------------ port registers
# Sign-off holds every register on a port path within 5% of the period
# of its clock's mean arrival. The scan_phase register sits on the
# test_clk branch beside the port, 63 ps ahead of the test_clk registers
# in the channels (run r13). A port register more than PORT_REGISTER_WINDOW
# ahead of its clock's mean is delayed behind clock buffers of its own.
proc is_top_register {pin} {
  expr {[get_property [get_cells -of_objects $pin] ref_name] ni [list $::env(PARTITION_CELL) $::env(LIBRARY_SRAM)]}
}

# The functional constraints hold test_mode low, which cuts the scan_phase
# path, so the port registers are found with it high, as in shift and
# capture. The static test controls have no port budget.
set_case_analysis 1 [get_ports $::env(TEST_MODE_PORT)]
set budget_inputs [lmap port [all_inputs -no_clocks] {
  if {[get_name $port] in $::env(STATIC_TEST_PORTS)} {continue} else {set port}}]
set port_cells [lsort -unique [concat \
  [get_fanout -from $budget_inputs -endpoints_only -only_cells] \
  [get_fanin  -to   [all_outputs]  -startpoints_only -only_cells]]]
set port_names [lmap cell $port_cells {get_full_name $cell}]
set_case_analysis 0 [get_ports $::env(TEST_MODE_PORT)]

foreach clock [all_clocks] {
  set pins [lmap pin [all_registers -clock $clock -clock_pins] {
    if {[is_top_register $pin]} {set pin} else {continue}}]
  if {[llength $pins] == 0} {
    continue
  }
  set mean [mean_arrival $pins ss]
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell ni $port_names || [arrival $pin ss] > $mean - $::env(PORT_REGISTER_WINDOW)} {
      continue
    }
    set inst     [$block findInst $cell]
    set location [centroid [list [$inst findITerm [get_property $pin lib_pin_name]]]]
    set before   [arrival $pin ss]
    set latency  $before
    set step     0.0
    set count    0
    while {$latency + $step / 2 < $mean} {
      set buffer [insert_buffer -buffer_cell $::env(CTS_BUF_CELL) -load_pins $pin -location $location \
        -buffer_name clkbuf_port_register -net_name clknet_port_register]
      set_dont_touch $buffer
      estimate_parasitics -placement
      set later   [arrival $pin ss]
      set step    [expr {$later - $latency}]
      set latency $later
      incr count
    }
    puts [format "cts: %s port register %s delayed by %d buffers from %.1f to %.1f ps, mean %.1f ps" \
      [get_name $clock] $cell $count $before $latency $mean]
  }
}

# ------------------------------------------------------------ legalize
detailed_placement
check_placement -verbose

# ------------------------------------------------------------ report
# Latencies in ps, late at the slow corner and early at the fast one.
estimate_parasitics -placement
set sample_registers [lmap iterm [lindex $sram_clocks 0 1] {pin_of $iterm}]
set sram_pins        [lmap sram_clock $sram_clocks {pin_of [lindex $sram_clock 0]}]

set report $::env(REPORTS_DIR)/4_cts.clock.rpt
set file   [open $report w]
foreach corner {ss ff} {
  foreach partition $partitions {
    lassign [partition_latency $partition $corner] pin_arrival insertion
    puts $file [format "%s %-16s clk pin %6.1f  inside %6.1f  registers %6.1f  top registers %6.1f" \
      $corner [$partition getName] $pin_arrival $insertion [expr {$pin_arrival + $insertion}] \
      [mean_arrival [dict get $boundary $partition] $corner]]
  }
  set groups [list "sample registers" $sample_registers "library SRAMs" $sram_pins]
  dict for {merge pins} $domain_registers {
    lappend groups [lindex [split [$merge getName] .] end-1] $pins
  }
  foreach {group pins} $groups {
    set values [lmap pin $pins {arrival $pin $corner}]
    puts $file [format "%s %-16s %4d pins  min %6.1f  mean %6.1f  max %6.1f" $corner $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [mean_arrival $pins $corner] \
      [tcl::mathfunc::max {*}$values]]
  }
}
close $file
foreach corner {ss ff} {
  report_clock_skew    -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 -include_internal_latency >> $report
}
puts [exec cat $report]

# ------------------------------------------------------------ scan order
source $::env(FLOW_DIR)/common/scan_order.tcl

# ------------------------------------------------------------ modes
# The test modes are read once without the port hold margin, which is
# then derived from them and the partition's views, and shift is read
# again with it.
set ::clock_tree_built 1
unset -nocomplain ::port_hold_margin
source $::env(FLOW_DIR)/rishi_cdeq/modes.tcl

source $::env(FLOW_DIR)/rishi_cdeq/port_hold_margin.tcl
estimate_parasitics -placement
port_hold_margin
save_port_hold_margin $::env(RESULTS_DIR)/4_cts.port_hold_margin
set_mode shift
read_sdc [file dirname $::env(SDC_FILE)]/$::env(DESIGN_NAME).shift.sdc
set_propagated_clock [all_clocks]
set_mode func

# ------------------------------------------------------------ timing behind the tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------ electrical
repair_design

# ------------------------------------------------------------ setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# ------------------------------------------------------------ hold
# The platform bars the kit's delay cells, which give a string of buffers'
# delay in one cell. They are let in for hold repair alone, and only the
# ends that miss the margin are padded.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(HOLD_DELAY_CELLS)

# ------------------------------------------------------------ legalize
detailed_placement
check_placement -verbose

# ------------------------------------------------------------ report
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
