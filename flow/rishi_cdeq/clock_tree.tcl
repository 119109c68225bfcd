# ============================================================================
# clock_tree.tcl : top clock regions and trees ahead of the branches
# ============================================================================

# The stock step sources its hooks inside a procedure. This one runs again
# at global level, where its procedures find its variables.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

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

set base_args $::env(CTS_ARGS)

proc build_trees {nets args} {
  clock_tree_synthesis -clk_nets [lmap net $nets {$net getName}] {*}$::base_args {*}$args
}

build_trees $region_nets
set_dont_touch $region_drivers
build_trees $domain_nets -distance_between_buffers $::env(CTS_BUF_DISTANCE)

# The stage's own tree builder builds the port branches last.
set ::env(CTS_ARGS) [concat $base_args \
  [list -clk_nets [lmap net $branch_nets {$net getName}] -no_insertion_delay \
        -distance_between_buffers $::env(CTS_BUF_DISTANCE)]]

# The hook after the tree takes these up.
set ::partitions       $partitions
set ::sram_clocks      $sram_clocks
set ::domain_registers $domain_registers
