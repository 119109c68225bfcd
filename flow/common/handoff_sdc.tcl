# ============================================================================
# handoff_sdc.tcl : standalone hand-off SDC of one mode and corner
# ============================================================================

# ------------------------------------------------------------ views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design  $::env(DESIGN_NAME)
read_spef    $::env(HANDOFF_SPEF)

# ------------------------------------------------------------ corner
# A library that names a corner must name this one, because the budgets
# written below hold for the corner whose clock arrivals they include.
set corner $::env(HANDOFF_CORNER)
foreach lib [get_libs *] {
  foreach token [split [string tolower [get_name $lib]] _] {
    if {$token in {ss ff tt} && $token ne $corner} {
      error "library [get_name $lib] belongs to corner $token, not $corner"
    }
  }
}

# ------------------------------------------------------------ clock gates
# With the kit's Liberty a clock gate whose enable is held at 1 by case
# analysis passes no rising edge in this timer, and the registers behind it
# would neither be timed nor count in the mean arrival. Sign-off times
# them. A first read with ideal clocks finds such enables, which are then
# set to X, so that the gate passes the clock as an open gate does.
set ::clock_tree_built 0
source $::env(HANDOFF_SDC)

set released {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_logic_dc $pin
      lappend released [get_full_name $pin]
    }
  }
}

# ------------------------------------------------------------ recording
# Every constraint command that an SDC file issues is recorded with its
# substituted arguments and its file and line, and then run as usual.
# Calls from inside procedures of other files (the arrival helper) are
# passed through unrecorded.
namespace eval handoff {
  variable script [file normalize [info script]]
  variable calls  {}
  variable root   [pwd]
}

# The files and lines of the calling frames outside this script,
# innermost first.
proc handoff::sites {} {
  variable script
  set sites {}
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [dict get $frame file] ne $script} {
      lappend sites [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return $sites
}

# Whether the command at a frame was written in an SDC file, not issued
# by a procedure of the timer or of the arrival helper.
proc handoff::written {level} {
  set frame [info frame $level]
  expr {[dict get $frame type] eq "source" && [file extension [dict get $frame file]] eq ".sdc"}
}

proc handoff::record {command arguments} {
  variable calls
  if {[written [expr {[info frame] - 2}]]} {
    set chain [lmap site [sites] { if {[file extension [lindex $site 0]] ne ".sdc"} continue; set site }]
    lappend calls [list $command $arguments $chain]
  }
  # The timer reads the first word of each calling frame as a list.
  set line [linsert $arguments 0 ::handoff::real_$command]
  uplevel #0 $line
}

set handoff::sections {
  clocks       {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                set_clock_transition set_clock_groups set_propagated_clock set_clock_sense
                set_sense set_clock_gating_check}
  mode         {set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc}
  environment  {set_operating_conditions set_timing_derate set_driving_cell set_drive set_load
                set_input_transition set_max_transition set_max_capacitance set_max_fanout
                set_wire_load_model}
  budgets      {set_input_delay set_output_delay}
  exceptions   {set_false_path set_max_delay set_min_delay set_multicycle_path group_path
                set_max_time_borrow set_data_check set_min_pulse_width}
}
set handoff::recorded [concat {*}[dict values $handoff::sections]]

# Any other command of the timer that an SDC file runs would be lost in
# the flat copy, so it stops the run instead.
set handoff::core [interp create]
set handoff::plain [$handoff::core eval {info commands}]
interp delete $handoff::core

proc handoff::refuse {command_line operation} {
  if {[written [expr {[info frame] - 2}]]} {
    error "[lindex $command_line 0] at [join [lindex [sites] 0] :] has no flat form in the hand-off SDC"
  }
}

set handoff::traced {}
foreach command [info commands ::*] {
  set command [string trimleft $command :]
  if {$command in $handoff::plain || $command in $handoff::recorded
      || [regexp {^(get|all|current)_|^_[0-9a-f]+_p_} $command]} {
    continue
  }
  trace add execution ::$command enter handoff::refuse
  lappend handoff::traced $command
}

foreach command $handoff::recorded {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff::real_$command
  proc ::$command {args} "::handoff::record $command \$args"
}

# ------------------------------------------------------------ project constraints
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

foreach command $handoff::traced {
  trace remove execution ::$command enter handoff::refuse
}
handoff::real_set_propagated_clock [all_clocks]

puts [format "handoff %s %s %s: setup %.1f ps, hold %.1f ps with the project constraints, %d gate enables set to X" \
  $::env(DESIGN_NAME) $::env(HANDOFF_MODE) $corner [sta::worst_slack -max] [sta::worst_slack -min] [llength $released]]

# ------------------------------------------------------------ clock arrival
# The latency (user units) of the clock edge at a pin: the early arrival
# for min, the late one for max. These are the values that the timer adds
# to a delay given with -reference_pin.
proc handoff::latency {pin clock edge side} {
  set name [get_name $clock]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string first " $name $mark (clock " [$path tag]] >= 0} {
          lappend arrivals [$path arrival]
        }
      }
      $paths finish
    }
  }
  if {![llength $arrivals]} {
    error "clock $name does not reach the reference pin [get_full_name $pin]"
  }
  set arrival [tcl::mathfunc::$side {*}$arrivals]
  expr {[sta::time_sta_ui $arrival] - [sta::time_sta_ui [$clock time $edge]]}
}

# ------------------------------------------------------------ object names
set handoff::buses {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> bus bit]} {
    dict lappend handoff::buses $bus $bit
  }
}
set handoff::all_inputs  [lsort [lmap port [all_inputs]  { get_full_name $port }]]
set handoff::all_outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]

proc handoff::braced {names} {
  foreach name $names {
    if {[regexp {[\s{}\\"]} $name]} {
      error "object name '$name' cannot be written as a plain SDC word"
    }
  }
  if {[llength $names] == 1 && ![regexp {[][$;]} $names]} {
    return [lindex $names 0]
  }
  return "{[join $names]}"
}

# Ports are written as whole buses where every bit is in the set.
proc handoff::port_query {names} {
  variable buses
  variable all_inputs
  variable all_outputs
  set names [lsort -unique $names]
  if {$names eq $all_inputs} {
    return {[all_inputs]}
  }
  if {$names eq $all_outputs} {
    return {[all_outputs]}
  }
  set bits {}
  set words {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $bit
    } else {
      lappend words $name
    }
  }
  dict for {bus present} $bits {
    if {[llength $present] == [llength [dict get $buses $bus]]} {
      lappend words "$bus\[*\]"
    } else {
      foreach bit [lsort -integer $present] {
        lappend words "$bus\[$bit\]"
      }
    }
  }
  return "\[get_ports [braced $words]\]"
}

proc handoff::lib_cell_name {cell} {
  set name [get_name $cell]
  if {[llength [get_lib_cells */$name]] == 1} {
    return */$name
  }
  return [get_name [$cell liberty_library]]/$name
}

# SDC text of one argument: a query for a list of timer objects, else the
# value itself as one Tcl word.
proc handoff::word {value} {
  set types {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      return [list [join $value]]
    }
    dict set types $type 1
  }
  if {![llength $value]} {
    return [list $value]
  }
  if {[dict size $types] != 1} {
    error "a list of [join [dict keys $types] { and }] objects has no single SDC query"
  }
  set type [dict keys $types]
  switch $type {
    Port        { return [port_query [lmap item $value { get_full_name $item }]] }
    Pin         { return "\[get_pins [braced [lmap item $value { get_full_name $item }]]\]" }
    Instance    { return "\[get_cells [braced [lmap item $value { get_full_name $item }]]\]" }
    Net         { return "\[get_nets [braced [lmap item $value { get_full_name $item }]]\]" }
    Clock       { return "\[get_clocks [braced [lmap item $value { get_name $item }]]\]" }
    LibertyCell { return "\[get_lib_cells [braced [lmap item $value { lib_cell_name $item }]]\]" }
  }
  error "no SDC query for objects of type $type"
}

# ------------------------------------------------------------ budgets
# A delay given with -reference_pin becomes a plain delay on its clock,
# written for -max and -min apart. The timer counts both input and output
# budgets from the clock arrival at the reference pin on the side of the
# check (late for max, early for min) and gives them no reconvergence
# credit, so that arrival is added to an input budget and taken from an
# output budget. They are marked -source_latency_included, because the
# arrival already holds the insertion of a generated clock.
set handoff::references {}
set handoff::outputs    {}

proc handoff::flat_delay {command arguments} {
  variable references
  variable outputs
  set options {}
  set values  {}
  set clock   ""
  set pin     ""
  set sides   {}
  set edge    rise
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {[string is double -strict $argument] || ![string match -* $argument]} {
      lappend values $argument
    } elseif {$argument eq "-reference_pin"} {
      set pin [lindex $arguments [incr index]]
    } elseif {$argument eq "-clock"} {
      set clock [sta::get_clock_error clock [lindex $arguments [incr index]]]
      lappend options -clock [get_name $clock]
    } elseif {$argument in {-max -min}} {
      lappend sides [string range $argument 1 end]
    } else {
      if {$argument eq "-clock_fall"} {
        set edge fall
      }
      lappend options $argument
    }
  }
  lassign $values delay objects
  if {$pin eq ""} {
    return [list [list {*}$options {*}[lmap side $sides { string cat - $side }] \
                      [list $delay] [word $objects]]]
  }

  set pin [lindex [sta::get_port_pin_error pin $pin] 0]
  if {![llength $sides]} {
    set sides {max min}
  }
  lappend options -source_latency_included
  set commands {}
  foreach side $sides {
    set latency [latency $pin $clock $edge $side]
    dict set references [list [get_name $clock] $edge $side [get_full_name $pin]] $latency
    if {$command eq "set_input_delay"} {
      set value [format %.3f [expr {$delay + $latency}]]
    } else {
      set value [format %.3f [expr {$delay - $latency}]]
      foreach port $objects {
        dict set outputs [list [get_full_name $port] $side [get_name $clock]] [list $delay $value]
      }
      lappend ::handoff::trials [list $::handoff::call $options $side $value \
        [lmap port $objects { get_full_name $port }] [get_name $clock]]
    }
    lappend commands [list {*}$options -$side $value [word $objects]]
  }
  return $commands
}

# ------------------------------------------------------------ latency-free bounds
# Under -ignore_clock_latency the timer takes the raw value of an output
# budget given with -reference_pin, without the arrival at that pin. The
# flat budget includes the arrival, so a bound that reaches such a port
# gets a copy for that port alone, moved by the difference. The copy names
# the port in -to and so takes precedence over the original.
proc handoff::latency_free {command arguments} {
  variable outputs
  if {$command ni {set_max_delay set_min_delay} || "-ignore_clock_latency" ni $arguments} {
    return {}
  }
  set side    [expr {$command eq "set_max_delay" ? "max" : "min"}]
  set search  {}
  set kept    {}
  set targets {}
  set target  -to
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {[string is double -strict $argument]} {
      set bound $argument
    } elseif {$argument in {-from -rise_from -fall_from -through -rise_through -fall_through}} {
      set objects [lindex $arguments [incr index]]
      lappend search $argument $objects
      lappend kept   $argument [word $objects]
    } elseif {$argument in {-to -rise_to -fall_to}} {
      set target  $argument
      set targets [lindex $arguments [incr index]]
    } elseif {$argument eq "-comment"} {
      incr index
    } else {
      lappend kept $argument
    }
  }

  set names [lsort -unique [lmap key [dict keys $outputs] { lindex $key 0 }]]
  if {![llength $names]} {
    return {}
  }
  set ports [get_ports $names]
  set groups {}
  foreach end [find_timing_paths {*}$search -to $ports -path_delay $side -group_path_count 100000 \
                 -endpoint_path_count 1] {
    if {![$end is_path_delay]} {
      continue
    }
    set port  [get_full_name [$end pin]]
    set clock [$end target_clk]
    set key   [list $port $side [get_name $clock]]
    if {![dict exists $outputs $key]} {
      continue
    }
    set named [lmap target $targets { expr {[string match *_p_Clock $target] ? [get_name $target] : [get_full_name $target]} }]
    if {[llength $targets] && $port ni $named && [get_name $clock] ni $named} {
      continue
    }
    lassign [dict get $outputs $key] raw flat
    dict lappend groups [format %.3f [expr {$bound - $raw + $flat}]] [get_ports $port]
  }
  set commands {}
  foreach value [lsort -real [dict keys $groups]] {
    lappend commands [list $command $value {*}$kept $target [word [dict get $groups $value]]]
  }
  return $commands
}

# ------------------------------------------------------------ comments
# The ruled title above a line, and the comment lines of its paragraph.
# Column headings of the source's tables (runs of spaces) are left out,
# because the tables are expanded here.
set handoff::texts {}

proc handoff::lines {file} {
  variable texts
  if {![dict exists $texts $file]} {
    set channel [open $file]
    dict set texts $file [split [read $channel] \n]
    close $channel
  }
  dict get $texts $file
}

proc handoff::title {site} {
  lassign $site file line
  set lines [lines $file]
  for {set index [expr {$line - 1}]} {$index >= 0} {incr index -1} {
    if {[regexp {^\s*#\s*-{8,}\s*(.*\S)\s*$} [lindex $lines $index] -> title]} {
      return $title
    }
  }
  return ""
}

# {first line, comments} of the paragraph that holds a line
proc handoff::paragraph {site} {
  lassign $site file line
  set lines    [lines $file]
  set comments {}
  set first    $line
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [lindex $lines $index]
    if {[string trim $text] eq "" || [regexp {^\s*#\s*-{8,}} $text]} {
      break
    }
    set first [expr {$index + 1}]
    if {[regexp {^\s*#\s?(.*)$} $text -> comment] && ![regexp {\S\s{3,}\S|^\s{3,}} $comment]} {
      set comments [linsert $comments 0 [string trimright $comment]]
    }
  }
  list $first $comments
}

proc handoff::relative {file} {
  variable root
  if {[string first $root/ $file] == 0} {
    return [string range $file [string length $root/] end]
  }
  return $file
}

# ------------------------------------------------------------ flat commands
# Each recorded call becomes one or more plain commands, tagged with its
# output section, its source paragraph and, for a file sourced by another
# SDC file, the paragraph of that source command. A budget or exception
# keeps the outer paragraph too, since it tells how the sourced file was
# set up for the mode. Budgets are resolved first, because the copies of
# the latency-free bounds need their values.
proc handoff::section {command} {
  variable sections
  dict for {name commands} $sections {
    if {$command in $commands} {
      return $name
    }
  }
}

set handoff::flat   {}
set handoff::trials {}
foreach call $handoff::calls {
  lassign $call command arguments
  set handoff::call [llength $handoff::flat]
  if {[handoff::section $command] eq "budgets"} {
    lappend handoff::flat [lmap words [handoff::flat_delay $command $arguments] { linsert $words 0 $command }]
  } else {
    lappend handoff::flat [list [list $command {*}[lmap argument $arguments { handoff::word $argument }]]]
  }
}

# ------------------------------------------------------------ output budgets
# On a generated clock the timer does not count an output budget from the
# arrival that the reference pin reports (15 ps apart at the top's
# clk_shift0 at SS). Each flat output budget is therefore applied in this
# session and moved by the change that it makes to the worst slack of each
# of its ports, and then applied again to confirm that every port keeps
# the slack that it has with the reference pin.
proc handoff::output_slacks {names side} {
  set found {}
  foreach end [find_timing_paths -to [get_ports $names] -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    if {![$end is_output_delay]} {
      continue
    }
    set port  [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $port] || $slack < [dict get $found $port]} {
      dict set found $port $slack
    }
  }
  return $found
}

proc handoff::apply {options side value names} {
  set line [list ::handoff::real_set_output_delay {*}$options -$side $value [get_ports $names]]
  uplevel #0 $line
}

proc handoff::slacks {trials} {
  set found {}
  foreach side {max min} {
    set names {}
    foreach trial $trials {
      if {[lindex $trial 2] eq $side} {
        lappend names {*}[lindex $trial 4]
      }
    }
    if {[llength $names]} {
      dict set found $side [output_slacks [lsort -unique $names] $side]
    }
  }
  return $found
}

if {[llength $handoff::trials]} {
  set reference [handoff::slacks $handoff::trials]
  foreach trial $handoff::trials {
    lassign $trial call options side value names
    handoff::apply $options $side $value $names
  }
  set trial_slacks [handoff::slacks $handoff::trials]

  # {call side value} -> port names. Changes that differ only by the
  # rounding of the slacks are taken as one.
  set handoff::groups {}
  foreach trial $handoff::trials {
    lassign $trial call options side value names clock
    set changes {}
    foreach name $names {
      if {[dict exists $reference $side $name] && [dict exists $trial_slacks $side $name]} {
        dict set changes $name [expr {[dict get $trial_slacks $side $name] - [dict get $reference $side $name]}]
      }
    }
    set spread 0
    if {[dict size $changes]} {
      set values [dict values $changes]
      set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      set common [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    foreach name $names {
      set moved $value
      if {[dict exists $changes $name]} {
        set change [expr {$spread <= 0.005 ? $common : [dict get $changes $name]}]
        set moved [format %.3f [expr {$side eq "max" ? $value + $change : $value - $change}]]
      }
      dict lappend handoff::groups [list $call $options $side $moved] $name
      dict set handoff::outputs [list $name $side $clock] [list [lindex [dict get $handoff::outputs [list $name $side $clock]] 0] $moved]
    }
  }
  dict for {key names} $handoff::groups {
    lassign $key call options side value
    handoff::apply $options $side $value $names
  }
  set final [handoff::slacks $handoff::trials]
  dict for {side ports} $reference {
    dict for {name slack} $ports {
      set now [dict get $final $side $name]
      if {abs($now - $slack) > 0.01} {
        error "output budget at $name ($side) gives $now instead of $slack"
      }
    }
  }

  # the calls' commands again, one for each value
  set calls [lsort -unique -integer [lmap key [dict keys $handoff::groups] { lindex $key 0 }]]
  foreach call $calls {
    set commands {}
    foreach side {max min} {
      set keys [lmap key [dict keys $handoff::groups] {
        if {[lindex $key 0] != $call || [lindex $key 2] ne $side} continue
        set key
      }]
      foreach key [lsort -real -index 3 $keys] {
        lassign $key call options side value
        set ports [get_ports [dict get $handoff::groups $key]]
        lappend commands [list set_output_delay {*}$options -$side $value [handoff::word $ports]]
      }
    }
    lset handoff::flat $call $commands
  }
}

# The copies of a latency-free bound follow the whole paragraph of the
# bound, with a note of their own.
set handoff::entries {}
set handoff::pending {}
set handoff::note {
  "Under the bound above the timer takes the raw budget of the ports below,"
  "without the clock arrival at the reference pin. Their flat budget"
  "includes that arrival, so the bound to them is moved by the same amount."
}
foreach call [concat $handoff::calls {{}}] commands [concat $handoff::flat {{}}] {
  set group {}
  if {[llength $call]} {
    lassign $call command arguments chain
    set site [lindex $chain 0]
    lassign [handoff::paragraph $site] first comments
    set group [list [lindex $site 0] $first]
  }
  if {[llength $handoff::pending] && [dict get [lindex $handoff::pending 0] group] ne [linsert $group end copy]} {
    lappend handoff::entries {*}$handoff::pending
    set handoff::pending {}
  }
  if {![llength $call]} {
    break
  }

  set section [handoff::section $command]
  set outer {}
  if {$section in {budgets exceptions}} {
    foreach other [lrange $chain 1 end] {
      if {[lindex $other 0] ne [lindex $site 0]} {
        set outer [list [lindex $other 0] {*}[handoff::paragraph $other]]
        break
      }
    }
  }
  if {$section eq "exceptions" && ![llength $comments]} {
    error "$command at [join $site :] has no written reason"
  }
  set entry [dict create section $section group $group title [handoff::title $site] \
    comments $comments outer $outer]
  foreach words $commands {
    lappend handoff::entries [dict replace $entry words $words]
  }
  foreach words [handoff::latency_free $command $arguments] {
    lappend handoff::pending [dict replace $entry group [linsert $group end copy] \
      comments $handoff::note words $words]
  }
}

# ------------------------------------------------------------ writing
# Long commands are folded between words, and inside the name list of a
# query only where the query would not fit on a line of its own. A
# backslash-newline also separates words inside braces.
proc handoff::folded {words} {
  set width  96
  set pieces {}
  foreach word $words {
    if {[string length $word] > $width - 8 && [regexp {^(\[\S+ \{)(.*)(\}\])$} $word -> head names tail]} {
      set names [split $names " "]
      lset names 0 $head[lindex $names 0]
      lset names end [lindex $names end]$tail
      lappend pieces {*}$names
    } else {
      lappend pieces $word
    }
  }
  set lines {}
  set line  ""
  foreach piece $pieces {
    if {$line eq ""} {
      set line $piece
    } elseif {[string length "$line $piece"] > $width} {
      lappend lines "$line \\"
      set line "    $piece"
    } else {
      append line " $piece"
    }
  }
  lappend lines $line
  join $lines \n
}

# Comment text filled to the width of the banner.
proc handoff::comment {text} {
  set lines {}
  set line  "#"
  foreach word [split $text " "] {
    if {[string length "$line $word"] > 76} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  join $lines \n
}

set name   $::env(DESIGN_NAME)
set mode   $::env(HANDOFF_MODE)
set file   $name.$mode.$corner.sdc
set source [handoff::relative [file normalize $::env(HANDOFF_SDC)]]
set unit   [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set load   [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]
set rule   "# [string repeat - 60]"

file mkdir $::env(HANDOFF_SDC_DIR)
set out [open [file join $::env(HANDOFF_SDC_DIR) $file] w]

puts $out "# [string repeat = 76]"
puts $out "# $file : generated by [handoff::relative $handoff::script]"
puts $out "# [string repeat = 76]"
puts $out ""
puts $out [handoff::comment "Flat copy of $source for the routed $name at the\
  $corner corner. Each port budget that the project constraints count from the clock\
  arrival at a reference pin includes that arrival here, as listed below, so this file\
  serves the $corner corner only. The arrival is the late one for -max and the\
  early one for -min. It is added to an input budget and taken from an output\
  budget. An output budget on a generated clock is then moved so that each port\
  keeps the worst slack that it has against the reference pin. Such budgets are\
  marked -source_latency_included, because the arrival already holds the insertion\
  of a generated clock."]
if {[llength $released]} {
  puts $out "#"
  puts $out [handoff::comment "In this mode case analysis holds the enable of [llength $released]\
    clock gates at 1. A timer whose Liberty gives such a gate no clock arc then (OpenSTA\
    with the kit's views) must still pass the clock through them, as sign-off does, or\
    the registers behind them go untimed."]
}
if {[dict size $handoff::references]} {
  puts $out "#"
  puts $out [format "#   %-12s %-5s %-8s %13s   %s" clock edge arrival "latency ($unit)" "reference pin"]
  foreach key [lsort -dictionary [dict keys $handoff::references]] {
    lassign $key clock edge side pin
    set arrival [dict get {max late min early} $side]
    puts $out [format "#   %-12s %-5s %-8s %13.3f   %s" $clock $edge $arrival [dict get $handoff::references $key] $pin]
  }
}
puts $out ""
puts $out "set_units -time $unit -capacitance $load"

set titles {
  clocks      clocks
  mode        mode
  environment environment
  budgets     {port budgets}
  exceptions  exceptions
}
foreach section [dict keys $titles] {
  set entries [lmap entry $handoff::entries { if {[dict get $entry section] ne $section} continue; set entry }]
  if {![llength $entries] && $section ne "clocks"} {
    continue
  }
  puts $out ""
  puts $out "$rule [dict get $titles $section]"
  if {$section eq "environment"} {
    puts $out "# Sign-off also times recovery, removal and clock-gating checks, which"
    puts $out "# are settings of the timer, not of the SDC."
    puts $out "set_operating_conditions -analysis_type on_chip_variation"
  }
  set group  ""
  set title  ""
  set outers {}
  foreach entry $entries {
    if {[dict get $entry group] ne $group} {
      if {$group ne "" || $section eq "environment"} {
        puts $out ""
      }
      set outer [dict get $entry outer]
      if {[llength $outer] && [lrange $outer 0 1] ni $outers} {
        lappend outers [lrange $outer 0 1]
        foreach comment [lindex $outer 2] {
          puts $out [string trimright "# $comment"]
        }
      }
      if {[dict get $entry title] ni [list $title [dict get $titles $section]]} {
        puts $out "# [dict get $entry title]"
      }
      set title [dict get $entry title]
      foreach comment [dict get $entry comments] {
        puts $out [string trimright "# $comment"]
      }
      set group [dict get $entry group]
    }
    puts $out [handoff::folded [dict get $entry words]]
  }
  if {$section eq "clocks"} {
    puts $out ""
    puts $out "# The clock trees are built, so every clock is propagated."
    puts $out "set_propagated_clock \[all_clocks\]"
  }
}
close $out

puts [format "handoff %s: %d commands from %d constraint calls, %d reference arrivals" \
  $file [llength $handoff::entries] [llength $handoff::calls] [dict size $handoff::references]]
