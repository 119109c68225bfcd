# ============================================================================
# view_check.tcl : slack through partition pins, on views or flat
# ============================================================================

set kind    $::env(CHECK_KIND)
set mode    $::env(CHECK_MODE)
set prefix  $::env(CHECK_PREFIX)
set streams $::env(CHECK_STREAMS)
set clock_pin $::env(CHECK_CLOCK_PIN)
set path_count $::env(CHECK_PATHS)

# ------------------------------------------------------------ design
# On views the partitions are Liberty cells of the top netlist. Flat, they
# are linked as their routed netlists, and their wires are read into each
# instance.
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
if {$kind eq "flat"} {
  read_verilog $::env(CHECK_STREAM_NETLIST)
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design rishi_cdeq

foreach stream $streams {
  set cell [get_cells -quiet $stream]
  if {$cell eq ""} {
    error "no instance $stream"
  }
  set hierarchical [get_property $cell is_hierarchical]
  if {($kind eq "flat") != $hierarchical} {
    error "$stream is [expr {$hierarchical ? {a netlist} : {a Liberty cell}}] in a $kind session"
  }
}

read_spef $::env(CHECK_TOP_SPEF)
if {$kind eq "flat"} {
  foreach stream $streams {
    read_spef -path $stream $::env(CHECK_STREAM_SPEF)
  }
}

# A driver without parasitics counts only where its net reaches a load;
# unread ports and unused adder outputs have no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "parasitic annotation report not parsed"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]] > 1} {
    lappend unannotated $name
  }
}

# ------------------------------------------------------------ constraints
# Both sessions read a copy of the constraints in which the port budgets
# take their reference pin from port_reference. On the views it returns
# what at_mean_arrival chooses and records it; flat timing takes the
# recorded pins, because a mean over the partitions' registers as well
# moves every budget at the top's ports (15.6 ps in run r18), which is no
# fault of the views.
set references [dict create]
if {$kind eq "flat"} {
  set file [open $::env(CHECK_REFERENCES)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "reference"} {
      dict set references [lindex $line 1] [lindex $line 2]
    }
  }
  close $file
  if {[dict size $references] == 0} {
    error "no reference pin in $::env(CHECK_REFERENCES)"
  }
}

proc port_reference {clock} {
  global kind references
  if {$kind eq "views"} {
    set found [at_mean_arrival $clock]
    set index [lsearch -exact $found -reference_pin]
    set pin [expr {$index < 0 ? "none" : [get_full_name [lindex $found [expr {$index + 1}]]]}]
    dict set references $clock $pin
    return $found
  }
  if {![dict exists $references $clock]} {
    error "the views session recorded no reference of $clock"
  }
  set pin [dict get $references $clock]
  if {$pin eq "none"} {
    return [list -clock $clock]
  }
  return [list -clock $clock -reference_pin [get_pins $pin]]
}

# Flat, the shift constraints' references to the partitions' clk pins are
# hierarchical pins, on which the timer has no vertex (run r14), so the
# copy names the leaf pin that each clk drives inside its partition, and
# the budgets that count from it are moved back to the clk pin below.
set sdc $::env(CHECK_SDC)
set substituted [dict create]
set constraints $prefix.constraints
file mkdir [file join $constraints common]
set sources [glob [file join [file dirname $sdc] common *.sdc]]
foreach source [concat [list $sdc] $sources] {
  set file [open $source]
  set text [regsub -all {\mat_mean_arrival\M} [read $file] port_reference]
  close $file
  if {$kind eq "flat" && $source eq $sdc} {
    foreach stream $streams {
      set inside {}
      foreach pin [get_pins -quiet -of_objects [get_nets $stream/$clock_pin] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical] && [string match $stream/* [get_full_name $pin]]} {
          lappend inside [get_full_name $pin]
        }
      }
      if {[llength $inside] == 0} {
        error "$stream/$clock_pin drives no leaf pin inside the partition"
      }
      set leaf [lindex [lsort $inside] 0]
      if {[regsub -all "\\m$stream/$clock_pin\\M" $text $leaf text] > 0} {
        dict set substituted $leaf $stream
      }
    }
  }
  set copy [file join $constraints [expr {$source eq $sdc ? "" : "common"}] [file tail $source]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
}
set sdc [file join $constraints [file tail $sdc]]

# The leaf pin is later than the clk pin by the partition's own clock wire.
# The views count their arcs from the clk port of the partition timed
# alone (tests/view_frame.tcl), so a budget that counts from the leaf pin
# flat is counted from a point earlier by the leaf pin's arrival in that
# frame, early for a -min budget and late for a -max one: an input delay
# falls by it and an output delay grows by it. Every such budget is moved,
# and the session fails if none was.
set frame [dict create]
set moved 0
if {$kind eq "flat" && [dict size $substituted] > 0} {
  set file [open $::env(CHECK_FRAME)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "frame"} {
      dict set frame [lindex $line 1] [lrange $line 2 3]
    }
  }
  close $file
  proc frame_delay {command arguments} {
    global frame moved
    set reference ""
    set bound ""
    set delay ""
    set index 0
    foreach argument $arguments {
      if {$argument eq "-reference_pin"} {
        set reference [get_full_name [lindex $arguments [expr {$index + 1}]]]
      } elseif {$argument in {-max -min}} {
        lappend bound $argument
      } elseif {$delay eq "" && [string is double -strict $argument] &&
                [lindex $arguments [expr {$index - 1}]] ni {-clock -reference_pin}} {
        set delay $index
      }
      incr index
    }
    set leaf_name ""
    foreach {name stream} $::substituted {
      if {$name eq $reference} {
        set leaf_name [string range $name [string length $stream/] end]
      }
    }
    if {$leaf_name ne ""} {
      if {![dict exists $frame $leaf_name]} {
        error "no frame arrival of $leaf_name"
      }
      if {[llength $bound] != 1 || $delay eq ""} {
        error "a budget from $reference without one of -max and -min, or without a delay"
      }
      lassign [dict get $frame $leaf_name] early late
      set shift [expr {$bound eq "-max" ? $late : $early}]
      if {[string match *output* $command]} {
        set shift [expr {-$shift}]
      }
      lset arguments $delay [expr {[lindex $arguments $delay] - $shift}]
      incr moved
    }
    $command {*}$arguments
  }
  foreach name {set_input_delay set_output_delay} {
    rename ::sta::$name ::sta::frame_$name
    proc ::sta::$name args "frame_delay ::sta::frame_$name \$args"
    catch {rename ::$name {}}
    proc ::$name args "frame_delay ::sta::frame_$name \$args"
  }
}

# A clock gate whose enable case analysis holds at 1 passes no rising edge
# in OpenSTA, so the enable is set to X first, as flat timing does, and
# the constraints are read again with the tree built.
set ::clock_tree_built 0
read_sdc $sdc
set released 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_logic_dc $pin
      incr released
    }
  }
}
set ::clock_tree_built 1
set moved 0
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$kind eq "flat" && [dict size $substituted] > 0 && $moved == 0} {
  error "no budget counts from the substituted leaf pins"
}

# The partition's own constraints, which flat timing does not read, give
# its bank SRAMs the derate of a typical-only view.
if {$kind eq "flat"} {
  set bank_sram [get_lib_cells */fakeram7_128x64]
  set_timing_derate -early 0.90 -cell_delay $bank_sram
  set_timing_derate -late  1.10 -cell_delay $bank_sram
  set_timing_derate -late  1.10 -cell_check $bank_sram
}

set_cmd_units -time ps
sta::worst_slack -max

# ------------------------------------------------------------ partition pins
# On views a pin is a vertex of its own. Flat, the paths through an input
# pin are those through its loads inside the partition, and the paths
# through an output pin those through its loads outside.
proc leaf_loads {net inside stream} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[string match $stream/* [get_full_name $pin]] == $inside} {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {!$inside && [get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  return $loads
}

proc worst {objects property} {
  set slack 1e30
  foreach object $objects {
    set value [get_property $object $property]
    if {$value ne "" && $value ne "INF" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc slack_text {value} {
  if {$value >= 1e29} {
    return inf
  }
  format %.4f $value
}

set result [open $prefix.result w]
puts $result "released $released"
puts $result "moved $moved"
dict for {clock pin} $references {
  puts $result "reference $clock $pin"
}
puts $result "unannotated [llength $unannotated]"
foreach name $unannotated {
  puts $result "unannotated_driver $name"
}

set crossing [dict create]
set terminals_of [dict create]
set through {}
foreach stream $streams {
  foreach pin [get_pins $stream/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[file tail $name] eq $clock_pin} {
      puts $result "clock $name"
      continue
    }
    if {$kind eq "views"} {
      set terminals [list $pin]
    } else {
      if {$direction eq "input"} {
        set net [get_nets -quiet $name]
        set terminals [leaf_loads $net 1 $stream]
      } else {
        set net [get_nets -quiet -of_objects $pin]
        set terminals [leaf_loads $net 0 $stream]
      }
    }
    foreach terminal $terminals {
      dict set crossing [get_full_name $terminal] $name
    }
    dict set terminals_of $name $terminals
    lappend through {*}$terminals
    puts $result [format "pin %s %s %d %s %s" $name $direction [llength $terminals] \
                    [slack_text [worst $terminals slack_max]] [slack_text [worst $terminals slack_min]]]
  }
}

# ------------------------------------------------------------ paths
# A path is keyed by its start, the partition pins it crosses and its end;
# a start or end inside a partition is named by the instance alone, since
# the views have no cell inside.
proc path_key {path} {
  global crossing streams
  set ends {}
  foreach property {startpoint endpoint} {
    set name [get_full_name [get_property $path $property]]
    foreach stream $streams {
      if {[string match $stream/* $name]} {
        set name $stream
      }
    }
    lappend ends $name
  }
  set crossed {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[dict exists $crossing $name]} {
      set pin [dict get $crossing $name]
      if {[lindex $crossed end] ne $pin} {
        lappend crossed $pin
      }
    }
  }
  if {[llength $crossed] == 0} {
    return ""
  }
  return "[lindex $ends 0]|[join $crossed ,]|[lindex $ends 1]"
}

# ------------------------------------------------------------ pins timed by paths
# A vertex slack can differ from the worst path through the pin (flat, the
# input buffer of u_stream0/tap_load read 289.7 ps for hold against a
# 232.8 ps path), so the pins on which the two sessions disagree beyond
# the limits are timed again by their worst path, on both sides. A search
# per pin takes about 1.2 s flat, which is why every pin is not timed so.
if {[info exists ::env(CHECK_PIN_PATHS)] && $::env(CHECK_PIN_PATHS) ne ""} {
  set file [open $::env(CHECK_PIN_PATHS)]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    if {![dict exists $terminals_of $name]} {
      puts $result "pin_path $name none none"
      continue
    }
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -through [dict get $terminals_of $name] -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      lappend slacks [expr {[llength $paths] == 0 ? "inf" : [slack_text [get_property [lindex $paths 0] slack]]}]
    }
    puts $result "pin_path $name [join $slacks]"
  }
}

foreach {check delay} [expr {$path_count > 0 ? {setup max hold min} : {}}] {
  foreach path [find_timing_paths -through $through -path_delay $delay \
                  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    set key [path_key $path]
    if {$key eq ""} {
      error "a path through the partition pins crosses none of them"
    }
    puts $result [format "path %s %s %s" $check [slack_text [get_property $path slack]] $key]
  }
}

# ------------------------------------------------------------ paths asked for
# Each line of CHECK_TARGETS is a check and a key from the other session;
# the worst path with the same start, crossings and end is reported.
proc objects_of {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  return $found
}

if {[info exists ::env(CHECK_TARGETS)] && $::env(CHECK_TARGETS) ne ""} {
  set file [open $::env(CHECK_TARGETS)]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    lassign [split $line] check key
    lassign [split $key |] start pins end
    set arguments [list -path_delay [expr {$check eq "setup" ? "max" : "min"}] -sort_by_slack]
    if {$start ni $streams} {
      set objects [objects_of $start]
      if {$objects eq ""} {
        puts $result "target $check none $key start not found"
        continue
      }
      lappend arguments -from $objects
    }
    set known 1
    foreach pin [split $pins ,] {
      if {![dict exists $terminals_of $pin] || [llength [dict get $terminals_of $pin]] == 0} {
        set known 0
        break
      }
      lappend arguments -through [dict get $terminals_of $pin]
    }
    if {!$known} {
      puts $result "target $check none $key crossing not found"
      continue
    }
    if {$end ni $streams} {
      set objects [objects_of $end]
      if {$objects eq ""} {
        puts $result "target $check none $key end not found"
        continue
      }
      lappend arguments -to $objects
    }
    set paths [find_timing_paths {*}$arguments]
    if {[llength $paths] == 0} {
      puts $result "target $check none $key no path"
    } else {
      puts $result [format "target %s %s %s" $check [slack_text [get_property [lindex $paths 0] slack]] $key]
    }
  }
}

# ------------------------------------------------------------ pins reported in full
if {[info exists ::env(CHECK_REPORT_PINS)] && $::env(CHECK_REPORT_PINS) ne ""} {
  set report [open $prefix.report w]
  close $report
  foreach pin $::env(CHECK_REPORT_PINS) {
    foreach delay {max min} {
      report_checks -through [dict get $terminals_of $pin] -path_delay $delay -digits 2 \
        -format full_clock_expanded -fields {slew cap input_pins} >> $prefix.report
    }
  }
}

puts $result "done"
close $result
puts "view_check: done"
