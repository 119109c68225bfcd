# ============================================================================
# vt_swap.tcl : threshold-voltage swap on the routed database
# ============================================================================

# The kit's RVT, LVT and SLVT cells share footprint and pins, so a swap
# moves no cell and changes no wire. Each cell takes the slowest flavor
# that its paths allow, judged on sign-off's extracted wires in every mode
# at both corners.
#
# Candidates are the LVT and SLVT cells with a timing view. Clock-tree
# cells (an output on a clock network in any mode, or on a net of type
# CLOCK, and clock gates), dont-touch cells, the registers beside a port
# budget's reference register, macros and physical cells keep theirs.
#
# Rounds go down VT_SWAP_THRESHOLDS (ps). A round swaps to RVT every
# candidate whose worst setup slack over all scenes is at least its
# threshold. An end that then falls under its floor gets half of the
# round's swaps on its path back, the slowest first, or where the path has
# none, those on the loads of its nets, on the clock nets of its registers
# up to the root and among the drivers of its inputs, until no end is
# under. An SLVT cell put back from RVT tries LVT in later rounds.
#
# The floor of an end is VT_SWAP_SETUP_FLOOR or VT_SWAP_HOLD_FLOOR (ps) in
# this session, or its slack before the swap where that was lower. With
# VT_SWAP_KEEP_PORTS no port's setup or hold slack may fall. Slew,
# capacitance and fanout violations may not grow.
#
# With VT_SWAP_RECOVER, ends under the setup floor before the swap are
# first raised to it, since the floor is the slack that the level had at
# its last sign-off: the cells of the end's worst path that are not kept
# as above go one flavor faster (RVT to LVT, LVT to SLVT), the largest
# stage delay first, one cell at a time. A step that does not raise the
# end, or that puts a hold end under its floor, lowers a kept port's
# timing or adds an electrical violation, is undone. An end that no cell
# can raise keeps the slack that it reached as its floor.

set block   [ord::get_db_block]
set db      [ord::get_db]
set started [clock seconds]

# ------------------------------------------------------------ timing
if {[info exists ::env(PORT_HOLD_MARGIN_FILE)] && $::env(PORT_HOLD_MARGIN_FILE) ne ""} {
  source $::env(FLOW_DIR)/rishi_cdeq/port_hold_margin.tcl
  read_port_hold_margin $::env(PORT_HOLD_MARGIN_FILE)
}
source $::env(FLOW_DIR)/rishi_cdeq/modes.tcl

set scenes {ss ff}
foreach mode $::env(TEST_MODES) {
  lappend scenes ss_$mode ff_$mode
}
foreach scene $scenes {
  set corner [expr {[string match ss* $scene] ? "SS" : "FF"}]
  read_spef -corner $scene $::env(VT_SWAP_SPEF_DIR)/$corner.spef
}

set setup_floor $::env(VT_SWAP_SETUP_FLOOR)
set hold_floor  $::env(VT_SWAP_HOLD_FLOOR)

proc scene_report {label} {
  foreach scene $::scenes {
    puts [format "swap %-8s %-11s setup %7.1f ps, hold %7.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  puts [format "swap %-8s slew %d, capacitance %d, fanout %d violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# ends under a floor, with their slack, by check
proc ends_under {delay floor} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max $floor \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set key [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $key] || [dict get $ends $key] > $slack} {
      dict set ends $key $slack
    }
  }
  return $ends
}

# Cells that can move a path: its own, the loads of its nets, the
# registers that share a clock net with its cells, and the drivers of its
# cells' inputs to the given depth, since the timer carries the worst slew
# of every input arc to a cell's output.
proc clock_neighbours {inst names} {
  set seen [dict create]
  set stack [list $inst]
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "CLOCK"
          || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach other [$net getITerms] {
        dict set names [[$other getInst] getName] 1
        if {[$other getIoType] eq "OUTPUT"} {
          lappend stack [$other getInst]
        }
      }
    }
  }
  return $names
}

proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

# ------------------------------------------------------------ candidates
proc flavor_of {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    return $flavor
  }
  return ""
}

proc twin {name flavor} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name _ASAP7_75t_$flavor
}

# Port budgets count from a reference register's clock pin, so every
# register on the clock nets of a reference register keeps its flavor: a
# swap there would move the budget of every port of the mode.
set references [dict create]
foreach mode [concat func $::env(TEST_MODES)] {
  set_mode $mode
  set written $::env(RESULTS_DIR)/$::env(STAGE).$mode.sdc
  write_sdc -no_timestamp $written
  set channel [open $written]
  set pins [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]
        || [regexp {\-reference_pin \[get_pins ([^\]\s]+)\]} $line -> pin]} {
      dict set pins $pin 1
    } elseif {[string match *-reference_pin* $line]} {
      error "swap: unread reference pin in $written: $line"
    }
  }
  close $channel
  foreach pin [dict keys $pins] {
    set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
    if {$cell eq ""} {
      error "swap: reference pin $pin of mode $mode not found"
    }
    set references [clock_neighbours [sta::sta_to_db_inst $cell] $references]
  }
}
set_mode func

# Cells with an output on a clock network in any mode, as the timer sees
# it, besides those on nets of type CLOCK.
set clock_cells [dict create]
foreach mode [concat func $::env(TEST_MODES)] {
  set_mode $mode
  foreach pin [get_pins -hierarchical -quiet -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL"} {
        dict set clock_cells [$inst getName] 1
      }
    }
  }
}
set_mode func

# why a cell keeps its flavor whatever its slack: "" when it may change
proc kept_reason {inst} {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    return dont_touch
  }
  if {[dict exists $::references [$inst getName]]} {
    return reference
  }
  if {[get_property [lindex [get_lib_cells */$name] 0] is_clock_gate]
      || [dict exists $::clock_cells [$inst getName]]} {
    return clock
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return clock
    }
  }
  return ""
}

set candidates {}
set kept [dict create clock 0 dont_touch 0 no_twin 0 rvt 0 reference 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set flavor [flavor_of $name]
  if {$flavor eq "" || [$master getType] ne "CORE"} {
    continue
  }
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq "" || [get_lib_cells -quiet */$name] eq ""} {
    continue
  }
  if {$flavor eq "R"} {
    dict incr kept rvt
    continue
  }
  set reason [kept_reason $inst]
  if {$reason ne ""} {
    dict incr kept $reason
    continue
  }
  if {[$db findMaster [twin $name R]] eq "NULL"} {
    dict incr kept no_twin
    continue
  }
  lappend candidates $inst
}
puts [format "swap: %d candidates; kept %d clock-tree, %d dont-touch, %d beside a reference register, %d without an RVT twin, %d RVT already" \
  [llength $candidates] [dict get $kept clock] [dict get $kept dont_touch] [dict get $kept reference] \
  [dict get $kept no_twin] [dict get $kept rvt]]

# ------------------------------------------------------------ before
# the master of every cell before the swap
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}
scene_report before
set before_hold  [ends_under min $hold_floor]
set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                  [sta::max_fanout_violation_count]]

# A level whose views serve a level above keeps the timing of every port
# as it was, since the budgets above rest on the views' arcs rather than
# on this level's own budgets.
set port_slack [dict create]
if {$::env(VT_SWAP_KEEP_PORTS)} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    foreach delay {max min} {
      set slack [get_property $port slack_$delay]
      if {$slack ne "" && $slack < 1e20} {
        dict set port_slack [get_full_name $port],$delay $slack
      }
    }
  }
  puts [format "swap: timing of %d port checks kept" [dict size $port_slack]]
}

proc electrical_grew {} {
  set now [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
             [sta::max_fanout_violation_count]]
  foreach count $now limit $::electrical {
    if {$count > $limit} {
      return 1
    }
  }
  return 0
}

proc floor_of {ends key floor} {
  if {[dict exists $ends $key]} {
    return [expr {min($floor, [dict get $ends $key] - 0.01)}]
  }
  return $floor
}

proc cell_slack {inst} {
  set worst inf
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ------------------------------------------------------------ recovery
proc swap_to {inst flavor} {
  $inst swapMaster [$::db findMaster [twin [[$inst getMaster] getName] $flavor]]
}

proc faster {flavor} {
  set order {R L L SL}
  if {[dict exists $order $flavor]} {
    return [dict get $order $flavor]
  }
  return ""
}

# 1 when a hold end lies under its floor, a kept port's timing fell or an
# electrical violation was added
proc hold_or_ports_worse {} {
  foreach path [find_timing_paths -path_delay min -slack_max $::hold_floor \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set key [get_full_name [get_property $path endpoint]]
    if {[get_property $path slack] < [floor_of $::before_hold $key $::hold_floor]} {
      return 1
    }
  }
  dict for {key before} $::port_slack {
    lassign [split $key ,] name delay
    if {[get_property [get_ports $name] slack_$delay] < $before - 0.01} {
      return 1
    }
  }
  electrical_grew
}

proc end_slack {pin} {
  set worst inf
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set recovered [dict create]
if {[info exists ::env(VT_SWAP_RECOVER)] && $::env(VT_SWAP_RECOVER)} {
  set tried    [dict create]
  set given_up [dict create]
  set undone   0
  for {set step 1} {$step <= 2000} {incr step} {
    set target ""
    set paths [find_timing_paths -path_delay max -slack_max [expr {$setup_floor - 0.01}] \
                 -group_path_count 1000000 -endpoint_path_count 1]
    foreach path [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] {
      if {![dict exists $given_up [get_full_name [get_property $path endpoint]]]} {
        set target $path
        break
      }
    }
    if {$target eq ""} {
      break
    }
    set pin   [get_property $target endpoint]
    set end   [get_full_name $pin]
    set slack [get_property $target slack]
    # the path's cells that may go faster, with their stage delay
    set options {}
    set last 0.0
    foreach point [get_property $target points] {
      set point_pin [get_property $point pin]
      set arrival   [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $point_pin]
      if {$cell ne "" && [get_property $point_pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [$inst getMaster] ne "NULL"} {
          set name [[$inst getMaster] getName]
          set up [faster [flavor_of $name]]
          if {$up ne "" && [$db findMaster [twin $name $up]] ne "NULL"
              && [get_lib_cells -quiet */[twin $name $up]] ne ""
              && [kept_reason $inst] eq "" && ![dict exists $tried $end,[$inst getName]]} {
            lappend options [list $inst [expr {$arrival - $last}] $up]
          }
        }
      }
      set last $arrival
    }
    if {[llength $options] == 0} {
      dict set given_up $end 1
      continue
    }
    lassign [lindex [lsort -real -decreasing -index 1 $options] 0] inst delay up
    dict set tried $end,[$inst getName] 1
    set from [[$inst getMaster] getName]
    swap_to $inst $up
    if {[end_slack $pin] <= $slack + 0.05 || [hold_or_ports_worse]} {
      $inst swapMaster [$db findMaster $from]
      incr undone
    } else {
      dict set recovered [$inst getName] 1
    }
  }
  if {$step > 2000} {
    error "swap: recovery did not end in 2000 steps"
  }
  puts [format "swap: recovery made %d cells faster, undid %d steps; %d ends kept under the setup floor" \
    [dict size $recovered] $undone [dict size $given_up]]
  scene_report recovered
}
set before_setup [ends_under max $setup_floor]
puts [format "swap: %d ends under the setup floor of %.1f ps and %d under the hold floor of %.1f ps before" \
  [dict size $before_setup] $setup_floor [dict size $before_hold] $hold_floor]

# ------------------------------------------------------------ rounds
set original [dict create]
foreach inst $candidates {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
# the flavor that each candidate tries next, or "" when done
set next [dict create]
foreach inst $candidates {
  dict set next [$inst getName] R
}

proc violations {} {
  set bad [dict create]
  dict for {key before} $::port_slack {
    lassign [split $key ,] name delay
    set port [get_ports $name]
    if {[get_property $port slack_$delay] >= $before - 0.01} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    foreach path $paths {
      dict lappend bad $delay $path
    }
  }
  foreach {delay floor ends} [list max $::setup_floor $::before_setup min $::hold_floor $::before_hold] {
    foreach path [find_timing_paths -path_delay $delay -slack_max $floor \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set key [get_full_name [get_property $path endpoint]]
      if {[get_property $path slack] < [floor_of $ends $key $floor]} {
        dict lappend bad $delay $path
      }
    }
  }
  return $bad
}

# swapped cells of a path with their delay on it
proc path_cells {path swapped} {
  set cells {}
  set last_inst ""
  set last_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [dict exists $swapped [$inst getName]]} {
        lappend cells [list [$inst getName] [expr {$arrival - $last_arrival}]]
      }
    }
    set last_arrival $arrival
  }
  return $cells
}

proc path_instances {path depth} {
  set names [dict create]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    set inst NULL
    if {$cell ne ""} {
      set inst [sta::sta_to_db_inst $cell]
    }
    if {$inst ne "NULL"} {
      lappend cells $inst
      dict set names [$inst getName] 1
      set names [clock_neighbours $inst $names]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        if {$load_inst ne "NULL"} {
          dict set names [$load_inst getName] 1
        }
      }
    }
  }
  for {set level 1} {$level <= $depth} {incr level} {
    set drivers {}
    foreach inst $cells {
      foreach driver [input_drivers $inst] {
        if {![dict exists $names [$driver getName]]} {
          dict set names [$driver getName] 1
          lappend drivers $driver
        }
      }
    }
    set cells $drivers
  }
  dict keys $names
}

foreach threshold $::env(VT_SWAP_THRESHOLDS) {
  set round {}
  foreach inst $candidates {
    set flavor [dict get $next [$inst getName]]
    if {$flavor eq "" || [flavor_of [[$inst getMaster] getName]] eq $flavor} {
      continue
    }
    set slack [cell_slack $inst]
    if {$slack >= $threshold} {
      lappend round [list $inst $slack $flavor]
    }
  }
  set round [lsort -real -decreasing -index 1 $round]
  set swapped [dict create]
  foreach entry $round {
    lassign $entry inst slack flavor
    swap_to $inst $flavor
    dict set swapped [$inst getName] $inst
  }

  set restored 0
  for {set pass 1} {$pass <= 40} {incr pass} {
    set bad [violations]
    set electrical_now [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                          [sta::max_fanout_violation_count]]
    set grew [expr {[lindex $electrical_now 0] > [lindex $electrical 0]
                    || [lindex $electrical_now 1] > [lindex $electrical 1]
                    || [lindex $electrical_now 2] > [lindex $electrical 2]}]
    if {[dict size $bad] == 0 && !$grew} {
      break
    }
    if {$grew} {
      # An electrical violation names no path: the whole round goes back.
      puts "swap: round $threshold raised electrical violations $electrical_now; the round is put back"
      dict for {name inst} $swapped {
        $inst swapMaster [$db findMaster [dict get $original $name]]
        dict set next $name ""
        incr restored
      }
      set swapped [dict create]
      continue
    }
    # Half of a path's own swapped cells go back, the slowest first, so
    # that the rest can stay; a path with none of its own looks wider.
    set back [dict create]
    set wide {}
    dict for {delay paths} $bad {
      foreach path $paths {
        set own [lsort -real -decreasing -index 1 [path_cells $path $swapped]]
        if {[llength $own] == 0} {
          lappend wide $path
          continue
        }
        foreach entry [lrange $own 0 [expr {([llength $own] - 1) / 2}]] {
          dict set back [lindex $entry 0] 1
        }
      }
    }
    for {set depth 1} {$depth <= 4 && [llength $wide] > 0} {incr depth} {
      set left {}
      foreach path $wide {
        set found 0
        foreach name [path_instances $path $depth] {
          if {[dict exists $swapped $name]} {
            dict set back $name 1
            set found 1
          }
        }
        if {!$found} {
          lappend left $path
        }
      }
      set wide $left
    }
    if {[llength $wide] > 0} {
      foreach path $wide {
        puts [format "swap: end %s slack %.2f ps, start %s" [get_full_name [get_property $path endpoint]] \
          [get_property $path slack] [get_full_name [get_property $path startpoint]]]
      }
      error "swap: ends under their floor after round $threshold with no swapped cell on their paths"
    }
    foreach name [dict keys $back] {
      set inst [dict get $swapped $name]
      set flavor [flavor_of [[$inst getMaster] getName]]
      set start [flavor_of [dict get $original $name]]
      if {$flavor eq "R" && $start eq "SL"} {
        swap_to $inst SL
        dict set next $name L
      } else {
        $inst swapMaster [$db findMaster [dict get $original $name]]
        dict set next $name ""
      }
      dict unset swapped $name
      incr restored
    }
  }
  if {$pass > 40} {
    error "swap: round $threshold did not settle in 40 passes"
  }
  puts [format "swap: round %5.1f ps, %5d cells tried, %5d put back, %5d kept" \
    $threshold [llength $round] $restored [dict size $swapped]]
}

# ------------------------------------------------------------ after
scene_report after
# every cell that may change, against its master before the swap
set changeable $candidates
foreach name [dict keys $recovered] {
  if {[flavor_of [dict get $start_master $name]] eq "R"} {
    lappend changeable [$block findInst $name]
  }
}
set counts [dict create]
foreach inst $changeable {
  set from [flavor_of [dict get $start_master [$inst getName]]]
  set to   [flavor_of [[$inst getMaster] getName]]
  dict incr counts "$from>$to"
}
dict for {change count} [lsort -stride 2 $counts] {
  puts [format "swap: %-6s %6d cells" $change $count]
}

set listing [open $::env(RESULTS_DIR)/$::env(STAGE).swapped.txt w]
foreach inst $changeable {
  set name [$inst getName]
  if {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
    puts $listing "$name [dict get $start_master $name] [[$inst getMaster] getName]"
  }
}
close $listing
puts [format "swap: done in %d s" [expr {[clock seconds] - $started}]]
