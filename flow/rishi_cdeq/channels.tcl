# ============================================================================
# channels.tcl : partition channels, controllers and keep-outs
# ============================================================================

# The channel under each partition holds the cells that serve it alone:
# the flops that drive its south-edge inputs (bank, tap and configuration
# buses and reset) and its clock controller with the capture pipeline in
# front of it. Placement regions hold the controller in a short stretch
# of the channel under the partition's clk pin and the flops in the rest.
# The flops that take its status outputs stay free: they feed the
# loader's control in the strip, so the route belongs on the way in. No
# top cell may stand on a partition or an SRAM.

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return {}
}

proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc loads_of {iterm} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && [$other getInst] ne [$iterm getInst]} {
      lappend found [$other getInst]
    }
  }
  return $found
}

proc is_register {inst} {
  return [expr {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]}]
}

# a single-input cell (buffer or inverter) passes the search on
proc is_repeater {inst} {
  return [expr {![[$inst getMaster] isBlock] && ![is_register $inst] &&
                [llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1}]
}

proc register_before {iterm} {
  set inst [driver_of $iterm]
  while {$inst ne "" && [is_repeater $inst]} {
    set inst [driver_of [lindex [signal_pins $inst INPUT] 0]]
  }
  if {$inst ne "" && [is_register $inst]} {
    return $inst
  }
  return {}
}

# registers that a pin reaches through buffers and inverters
proc registers_after {iterm} {
  set found {}
  foreach inst [loads_of $iterm] {
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      lappend found {*}[registers_after [lindex [signal_pins $inst OUTPUT] 0]]
    }
  }
  return $found
}

# registers behind a pin through at most depth gates
proc registers_before {iterm depth} {
  set inst [driver_of $iterm]
  if {$inst eq "" || [[$inst getMaster] isBlock]} {
    return {}
  }
  if {[is_register $inst]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach input [signal_pins $inst INPUT] {
    lappend found {*}[registers_before $input [expr {$depth - 1}]]
  }
  return $found
}

set block       [ord::get_db_block]
set channel     [ord::microns_to_dbu $::env(CHANNEL_HEIGHT)]
set reach       [ord::microns_to_dbu $::env(CONTROLLER_REACH)]
set clock_net   [[$block findBTerm $::env(CLOCK_PORT)] getNet]

set partitions  {}
set macros      {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# ------------------------------------------------------------ channel members
# A channel reaches down to the partition below, or CHANNEL_HEIGHT into
# the strip under the first.
set floor {}
foreach partition $partitions {
  set box      [$partition getBBox]
  set members  {}
  set control  {}
  if {$floor eq ""} {
    set floor [expr {[$box yMin] - $channel}]
  }

  # flops on the south-edge inputs, clock and scan pins aside
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] > [$box yMin] || $pin eq $::env(PARTITION_CLOCK) ||
        [string match "$::env(SCAN_IN)*" $pin] || [$iterm getSigType] ne "SIGNAL" ||
        ![$iterm isInputSignal]} {
      continue
    }
    lappend members {*}[register_before $iterm]
  }

  # clock controller: the merge gate on clk and the two clock gates behind
  # it, then the capture pipeline in front of the functional gate, back to
  # the generator's flop that all pipelines share
  set clock_pin [$partition findITerm $::env(PARTITION_CLOCK)]
  set merge [driver_of $clock_pin]
  lappend control $merge
  foreach input [signal_pins $merge INPUT] {
    set gate [driver_of $input]
    lappend control $gate
    if {[[$gate findITerm $::env(CLOCK_GATE_CLOCK)] getNet] ne $clock_net} {
      continue
    }
    set flop [registers_before [$gate findITerm $::env(CLOCK_GATE_ENABLE)] 2]
    while {[llength $flop] == 1} {
      lappend control $flop
      set flop [register_before [$flop findITerm $::env(FLOP_DATA)]]
      if {$flop ne "" && [llength [registers_after [lindex [signal_pins $flop OUTPUT] 0]]] > 1} {
        break
      }
    }
  }
  set members [lsort -unique $members]

  # controller under the clk pin, flops in the rest of the channel
  lassign [list [$box xMin] $floor [$box xMax] [$box yMin]] x0 y0 x1 y1
  set floor [$box yMax]
  set clock_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
  set clock_x0 [expr {$clock_x - $reach}]
  set clock_x1 [expr {$clock_x + $reach}]

  set region [odb::dbRegion_create $block clock_[$partition getName]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $clock_x0 $y0 $clock_x1 $y1
  foreach inst $control {
    $region addInst $inst
  }

  set region [odb::dbRegion_create $block channel_[$partition getName]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $clock_x0 $y1
  odb::dbBox_create $region $clock_x1 $y0 $x1 $y1
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "channel %-10s %3d bus flops, controller %s and %d more cells within %.2f um of clk" \
    [$partition getName] [llength $members] [$merge getName] [expr {[llength $control] - 1}] \
    [ord::dbu_to_microns $reach]]
}

# ------------------------------------------------------------ keep-outs
foreach macro $macros {
  set box [$macro getBBox]
  create_blockage -region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts "keep-outs over [llength $macros] macros"
