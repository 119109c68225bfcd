# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks of a stage
# ============================================================================

# Each failure prints one line, and the run then ends with exit 1.

set failures {}
set block    [ord::get_db_block]

# ------------------------------------------------------------ constraints
# A warning while the SDC is read means a name that matches nothing or an
# object of the wrong kind.
foreach line [split $::sdc_messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    lappend failures "constraint: $line"
  }
}

# check_setup returns 0 on an unconstrained endpoint, a port without a
# delay, an unclocked register, a loop or a generated clock without source.
utl::teeStringBegin
set constrained [check_setup -verbose]
set setup_messages [utl::teeStringEnd]

# Asynchronous inputs have a set_max_delay and no input delay, so they are
# taken off the list of inputs without one.
set asynchronous {}
if {[info exists ::env(ASYNC_INPUTS)]} {
  set asynchronous $::env(ASYNC_INPUTS)
}
if {!$constrained} {
  set warning ""
  set items   {}
  set listed  0
  foreach line [concat [split $setup_messages "\n"] {"Warning: end"}] {
    if {[string match "Warning:*" $line]} {
      if {$warning ne "" && ([llength $items] > 0 || $listed == 0)} {
        lappend failures "constraint: $warning [join $items]"
      }
      set warning $line
      set items   {}
      set listed  0
    } elseif {[regexp {^\s+(\S+)} $line -> item]} {
      incr listed
      if {!([string match "*missing set_input_delay*" $warning] && $item in $asynchronous)} {
        lappend items $item
      }
    }
  }
}

# ------------------------------------------------------------ macros
set core     [$block getCoreArea]
set grid     [[ord::get_db_tech] getManufacturingGrid]
set macros   {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name  [$inst getName]
  set box   [$inst getBBox]
  lappend macros $inst

  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    lappend failures "macro: $name in [$inst getOrient], not one of $::env(MACRO_ORIENTATIONS)"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro: $name off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ------------------------------------------------------------ placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# ------------------------------------------------------------ supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 10} {
  lappend failures "supply: [expr {$open_pins - 10}] more supply pins not connected"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
    lappend failures "supply: [$net getName] grid not connected: $connected"
  }
}

# ------------------------------------------------------------ verdict
set report [open $::env(REPORTS_DIR)/$::env(STAGE).checks.rpt w]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $report "PASS constraints, macros and supplies"
  puts "PASS constraints, macros and supplies"
}
close $report

if {[llength $failures] > 0} {
  exit 1
}
