# ============================================================================
# cts.tcl : top clock trees, balanced against the partitions
# ============================================================================

# The clock ports feed the six controllers and the capture pipelines, and
# each controller's merge gate drives a partition's clk pin or a top
# register domain. The partitions cut the top sample registers apart into
# the south strip, the three channels and the two side columns, so each
# of these regions gets a tree of its own under one driver, and the
# drivers are balanced from the merge gate. The partitions' clk pins are
# then delayed until their registers, at the insertion that the view
# gives, meet the top registers that talk to them, and the fabric domain
# is delayed to meet the sample domain.

estimate_parasitics -placement

set block [ord::get_db_block]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# mean location of pins, in microns
proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [ord::dbu_to_microns [expr {$x / [llength $iterms]}]] [ord::dbu_to_microns [expr {$y / [llength $iterms]}]]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# ------------------------------------------------------------ channel regions
# The regions kept the channel flops and controllers in place through
# placement. They fill the channels, so legalization would push every
# clock and repair buffer out of them; they are dropped here.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ------------------------------------------------------------ SRAMs off the tree
# The tree builder would give the library SRAMs a macro tree of their own,
# clocked well before the registers around them. They leave the net while
# the trees are built and join the nearest register leaf of the same clock
# afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LIBRARY_SRAM)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![get_property $pin is_clock]} {
      continue
    }
    set neighbours {}
    foreach other [[$iterm getNet] getITerms] {
      if {[string match "$::env(SCAN_CELL)*" [[[$other getInst] getMaster] getName]]} {
        lappend neighbours $other
      }
    }
    lappend sram_clocks [list $iterm $neighbours]
  }
}
foreach sram_clock $sram_clocks {
  [lindex $sram_clock 0] disconnect
}

# ------------------------------------------------------------ controller outputs
set root_nets   {}
set domain_nets {}
foreach name $::env(CLOCK_PORTS) {
  lappend root_nets [[$block findBTerm $name] getNet]
}
foreach merge [get_cells $::env(CLOCK_MERGE_CELLS)] {
  set net [[[$block findInst [get_full_name $merge]] findITerm $::env(CLOCK_MERGE_OUTPUT)] getNet]
  set drives_partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION_CELL)} {
      set drives_partition 1
    }
  }
  if {!$drives_partition} {
    lappend domain_nets $net
  }
}

# register clock pins of each top domain, before the trees take them
set domain_registers [dict create]
foreach net $domain_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[string match "$::env(SCAN_CELL)*" [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [pin_of $iterm]
    }
  }
  dict set domain_registers [driver_of $net] $pins
}

# ------------------------------------------------------------ domain controllers
# The controllers of the top domains stand beside the clock ports, at the
# root of their trees, so that no top register waits for the wire from the
# ports to the strip's far end.
set port_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set root_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y   [[$block getCoreArea] yMin]
set step_x   [ord::microns_to_dbu $::env(CONTROLLER_SPACING)]
set offset   [expr {-[llength $domain_nets]}]
set root_cells {}
foreach net $domain_nets {
  set merge [driver_of $net]
  set cells [list $merge]
  foreach iterm [$merge getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells [driver_of [$iterm getNet]]
    }
  }
  foreach cell $cells {
    $cell setLocation [expr {$root_x + $offset * $step_x}] $root_y
    $cell setPlacementStatus PLACED
    incr offset
  }
  lappend root_cells {*}$cells
}

# The written cells are the smallest of their kind, and no tree above them
# sizes them, so they get the drive of a tree root here.
foreach cell $root_cells {
  set master [[$cell getMaster] getName]
  foreach {kind root} $::env(CONTROLLER_ROOT_CELLS) {
    if {[string match $kind $master]} {
      replace_cell [$cell getName] $root
    }
  }
}
detailed_placement

# ------------------------------------------------------------ regions
# A sink belongs to the strip below the first partition, to a side column
# beside partition k (with the channel under it), or to the channel under
# partition k between the columns.
proc region_of {x y} {
  set index 0
  foreach partition $::partitions {
    if {$y < [[$partition getBBox] yMax] || $index == [llength $::partitions] - 1} {
      break
    }
    incr index
  }
  set box [[lindex $::partitions $index] getBBox]
  if {$index == 0 && $y < [$box yMin]} {
    return strip
  }
  if {$x < [$box xMin]} {
    return west_$index
  }
  if {$x > [$box xMax]} {
    return east_$index
  }
  return channel_$index
}

set region_nets    {}
set region_drivers {}
foreach net $domain_nets {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      dict lappend groups [region_of {*}[pin_center $iterm]] $iterm
    }
  }
  if {[dict size $groups] < 2} {
    lappend region_nets $net
    continue
  }
  dict for {region iterms} $groups {
    set location [centroid $iterms]
    set driver [insert_buffer -buffer_cell $::env(CTS_BUF_CELL) -load_pins [lmap iterm $iterms {pin_of $iterm}] \
      -location $location -buffer_name clkbuf_region_$region -net_name clknet_region_$region]
    lappend region_drivers $driver
    lappend region_nets [[[$block findInst [get_full_name $driver]] findITerm $::env(CTS_BUF_OUTPUT)] getNet]
    puts [format "cts: %s %-10s %4d sinks, driver at %.1f %.1f" [$net getName] $region [llength $iterms] {*}$location]
  }
}

# ------------------------------------------------------------ port roots
# A clock buffer at each pin drives the controllers and branch drivers,
# which the port's driving cell would reach with a slow edge.
set port_nets $root_nets
set root_nets {}
foreach net $port_nets {
  set box  [[lindex [$net getBTerms] 0] getBBox]
  set root [insert_buffer -buffer_cell $::env(CTS_ROOT_CELL) -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns $root_y]] \
    -buffer_name clkbuf_port_[$net getName] -net_name clknet_port_[$net getName]]
  set_dont_touch $root
  lappend root_nets [[[$block findInst [get_full_name $root]] findITerm $::env(CTS_BUF_OUTPUT)] getNet]
}

# ------------------------------------------------------------ port branches
# A balanced tree on a clock port would clock the domain controllers as
# late as the channel of the last partition, 200 um north, and every top
# register would carry that time. The domain controllers stay on the port
# alone. The other sinks of the strip and of each channel get a driver
# beside the port and a tree of their own, which is not balanced against
# the controllers.
set branch_nets {}
set port_location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
foreach net $root_nets {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $root_cells} {
      dict lappend groups [region_of {*}[pin_center $iterm]] $iterm
    }
  }
  dict for {region iterms} $groups {
    set location $port_location
    set driver [insert_buffer -buffer_cell $::env(CTS_BUF_CELL) -load_pins [lmap iterm $iterms {pin_of $iterm}] \
      -location $location -buffer_name clkbuf_branch_[$net getName]_$region \
      -net_name clknet_branch_[$net getName]_$region]
    set_dont_touch $driver
    lappend branch_nets [[[$block findInst [get_full_name $driver]] findITerm $::env(CTS_BUF_OUTPUT)] getNet]
    puts [format "cts: %s %-10s %4d sinks on a branch of their own" [$net getName] $region [llength $iterms]]
  }
}

# ------------------------------------------------------------ trees
# The platform estimates clock wires at 51 ohm/um; the trees run on M5,
# which has 19. The region trees come first and their drivers are then
# kept, so that the tree on each merge gate balances them with the time
# behind them. The trees on the merge gates and the port branches cross
# the die. With open runs of over 100 um a stage took up to 86 ps, so they
# get a buffer at least every CTS_BUF_DISTANCE.
# The branches balance the controllers and capture pipelines of a channel
# as plain sinks, since the partitions are balanced below.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

proc build_trees {nets args} {
  clock_tree_synthesis \
    -root_buf  $::env(CTS_BUF_CELL) \
    -buf_list  $::env(CTS_BUF_CELL) \
    -clk_nets  [lmap net $nets {$net getName}] \
    {*}$::env(CTS_ARGS) {*}$args
}

build_trees $region_nets
set_dont_touch $region_drivers
build_trees $domain_nets -distance_between_buffers $::env(CTS_BUF_DISTANCE)
build_trees $branch_nets -no_insertion_delay -distance_between_buffers $::env(CTS_BUF_DISTANCE)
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

set report $::env(REPORTS_DIR)/$::env(STAGE).clock.rpt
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
