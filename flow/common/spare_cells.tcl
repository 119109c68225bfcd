# ============================================================================
# spare_cells.tcl : spare groups on the routed database
# ============================================================================

# Groups of spare cells take free sites of the routed level, so that a
# later change of function needs only metal and via layers. No existing
# cell moves, changes master or is removed, except the fillers whose sites
# a spare takes, and no existing net's wires change: only the new tie
# nets are routed.
#
# The plan (flow/common/spare_plan.py, written from the level's final DEF)
# sets where the groups go and which sites they take:
# - Logic cells are every standard cell but fill, decap and taps. A
#   candidate centre is a run of fillers that holds a flop, with free runs
#   of twice a group's width within 5 um along the rows and five rows up
#   and down. Runs within 1 um of the die edge, a macro or a partition,
#   or under a placement blockage, are left alone.
# - A slot is a place on one row where a cell starts and ends on filler
#   edges, on no existing M1 wire, with no existing M2 wire or via landing
#   within a track of its own M2 shapes, and with each of its pins crossed
#   by an M2 track that is free within a track of the pin. Cells of an odd
#   number of sites go in abutting pairs, since most free runs are of
#   two-site fillers. The pairs and cells go, widest first, into the free
#   slot nearest the centre, and the fillers under them are removed.
# - A group reaches a logic cell when the cell's centre lies within the
#   bar (Manhattan) of the centre of every cell of the group. A
#   candidate's reach is the bar less the distance from its centre to the
#   farthest cell of a group placed there alone. Candidates are chosen as
#   a cover of the logic cells: the one that reaches most uncovered cells
#   first, until all are covered, and one that the others make redundant
#   is dropped. The weight is the logic itself, so at the top the groups
#   follow the columns, channels and south strip. While a logic cell is
#   out of reach of every placed group, the candidate that reaches most
#   such cells is added, and then the one farthest from all groups until
#   SPARE_GROUPS is reached.
# - Flavor: one for the level, or, at the top, RVT where most flops within
#   the bar less SPARE_MARGIN are clocked by clk_fabric, and LVT elsewhere.
# Each input of a spare is tied low by one of the group's two tie-low
# cells (SPARE_TIES, at most 16 loads each); the tie-high cell has no load
# yet. Outputs stay open.
#
# The plan keeps each spare off existing M1 wires and off the M2 tracks
# that its pins and its own M2 need. Tie nets are routed with every
# existing wire held in place: each existing net's wire is taken off its
# net, and the net carries the same shapes as special wires, which the
# routers treat as fixed. After global and detailed routing of the tie
# nets, the special wires are dropped and each net takes its own wire
# back, unchanged. The router does not count a fault against a fixed
# wire, so the layout is then checked with every wire back on its net;
# where a tie wire left a fault, the spot is blocked on its layer and the
# tie net is routed again, held as before, for up to three rounds. Each
# existing wire is measured before and after (length, shape count and
# box), and the stage fails if any differs or if a violation or an open
# is left.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_INPUT)
set_thread_count $::env(NUM_CORES)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------ existing wires
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set signatures {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [wire_signature $net]
  }
}

# ------------------------------------------------------------ spare cells
source $::env(SPARE_PLAN)

global_route -start_incremental

set added   0
set removed 0
set tied    0
foreach group $spare_groups {
  lassign $group name flavor cells ties

  foreach cell $cells {
    lassign $cell instance master x y orient fillers
    foreach filler $fillers {
      set inst [$block findInst $filler]
      if {$inst eq "NULL" || ![string match FILLER* [[$inst getMaster] getName]]} {
        error "spare: $filler is not a filler of the base"
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $instance]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }

  foreach tie $ties {
    lassign $tie net_name driver loads
    set net [odb::dbNet_create $block $net_name]
    foreach pin [concat [list $driver] $loads] {
      lassign [split $pin /] instance terminal
      [[$block findInst $instance] findITerm $terminal] connect $net
    }
    incr tied [llength $loads]
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "spare: [llength $spare_groups] groups, $added cells added, $removed fillers removed, $tied inputs tied"

# ------------------------------------------------------------ existing wires held
proc hold_wires {net_names} {
  set block [ord::get_db_block]
  set held {}
  foreach net_name $net_names {
    set net  [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire  [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  return $held
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

# Faults of the routed layout: each as its layer, box and tie nets.
proc tie_faults {report} {
  detailed_route -check_only -verbose 0 -output_drc $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set faults {}
  foreach {- sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend faults [list $layer $x1 $y1 $x2 $y2 [regexp -all -inline {spare_\w+} $sources]]
  }
  if {[llength $faults] != [regexp -all -line {^violation type:} $text]} {
    error "spare: [file tail $report] not read"
  }
  return $faults
}

# ------------------------------------------------------------ tie nets
# First route, then up to three rounds in which each fault that a tie
# wire left against an existing wire is blocked on its layer, 0.1 um
# wider all round, and its tie nets are routed again.
set report $::env(REPORTS_DIR)/$::env(STAGE)_drc.rpt
set held [hold_wires [dict keys $signatures]]
puts "spare: [llength $held] existing nets held as fixed shapes"
global_route -end_incremental
detailed_route -no_timing -verbose 1 -output_drc $report
release_wires $held

set faults [tie_faults $report]
set round 0
while {[llength $faults] && $round < 3} {
  incr round
  set tie_nets {}
  foreach fault $faults {
    lappend tie_nets {*}[lindex $fault 5]
  }
  set tie_nets [lsort -unique $tie_nets]
  if {![llength $tie_nets]} {
    break
  }
  puts "spare: round $round, [llength $faults] faults, tie nets routed again: $tie_nets"

  global_route -start_incremental
  foreach net_name $tie_nets {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set held [hold_wires [dict keys $signatures]]
  set blocks {}
  set grow [$block micronsToDbu 0.1]
  foreach fault $faults {
    lassign $fault layer x1 y1 x2 y2
    lappend blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$block micronsToDbu $x1] - $grow}] [expr {[$block micronsToDbu $y1] - $grow}] \
      [expr {[$block micronsToDbu $x2] + $grow}] [expr {[$block micronsToDbu $y2] + $grow}]]
  }
  global_route -end_incremental
  detailed_route -no_timing -verbose 1 -output_drc $report
  foreach obstruction $blocks {
    odb::dbObstruction_destroy $obstruction
  }
  release_wires $held
  set faults [tie_faults $report]
}
set violations [llength $faults]

# ------------------------------------------------------------ check
set opens [check_wiring]
set moved {}
dict for {net_name signature} $signatures {
  if {[wire_signature [$block findNet $net_name]] ne $signature} {
    lappend moved $net_name
  }
}
puts "spare: [llength $moved] existing nets routed again, $violations violations, $opens wiring faults"
if {[llength $moved] || $violations || $opens} {
  puts "spare: nets routed again: [lrange $moved 0 19]"
  error "spare: the tie nets did not route cleanly around the existing wires"
}

source $::env(FLOW_DIR)/common/save.tcl
