# ============================================================================
# metal_eco.tcl : hand patch on spare cells, metal and vias only
# ============================================================================

# The hand patch (METAL_ECO_PATCH) is connected on spare cells of the
# routed top. Rule: no cell is added, removed, moved or resized; only pins
# of spare cells, the D pins that the patch intercepts and the scan input
# behind each used spare flop change nets. Each used flop is spliced into
# its chain directly behind an anchor flop, takes the anchor's clock leaf
# and scan enable, and so every chain still visits each leaf once. The
# change list is routed again and neighbours may move in the metal layers,
# but every clock net other than the anchors' leaves keeps its wires.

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

source $::env(METAL_ECO_PATCH)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {dbu} {
  return [format %.1f [ord::dbu_to_microns $dbu]]
}

# A register goes by its RTL name, the part of the instance name before
# '$', whose brackets the database keeps escaped.
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco4: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  return [register $name]
}

proc spare {group kind} {
  set inst [[ord::get_db_block] findInst spare_${group}_$kind]
  if {$inst eq "NULL"} {
    error "eco4: no spare $kind in group $group"
  }
  return $inst
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------ existing wires
set signatures {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [wire_signature $net]
  }
}

# ------------------------------------------------------------ groups
# Every group of the patch is an LVT group; its distance is that of its
# flop0 to the nearest interrupt flop of the loader.
set interrupt_flops [list [register u_loader.irq] [register u_loader.irq_status\[0\]] \
                       [register u_loader.irq_status\[1\]] [register u_loader.irq_enable\[0\]] \
                       [register u_loader.irq_enable\[1\]]]
set groups [lsort -unique [concat [lmap gate $patch_gates {lindex $gate 1}] [lmap flop $patch_flops {lindex $flop 1}]]]
foreach group $groups {
  set probe [spare $group flop0]
  if {![string match *_L [[$probe getMaster] getName]]} {
    error "eco4: group $group is not an LVT group"
  }
  set gap [lindex [lsort -integer [lmap flop $interrupt_flops {distance [centre $probe] [centre $flop]}]] 0]
  puts "eco4: group $group at ([microns [lindex [centre $probe] 0]], [microns [lindex [centre $probe] 1]]),\
    [microns $gap] um from the interrupt flops"
}

# ------------------------------------------------------------ sources
# Source nets are resolved before any pin moves: the Q net of a register
# is the output of an inverter on its QN net, and 'old' is the net that an
# intercepted D pin had.
proc source_net {kind name group} {
  set block [ord::get_db_block]
  switch $kind {
    qn {
      return [[[register $name] findITerm QN] getNet]
    }
    q {
      set net [[[register $name] findITerm QN] getNet]
      set best {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          set gap [distance [centre $inst] [centre [spare $group flop0]]]
          if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap [[$inst findITerm Y] getNet]]
          }
        }
      }
      if {$best eq ""} {
        error "eco4: no inverter on the QN net of $name"
      }
      return [lindex $best 1]
    }
    d {
      return [[[register $name] findITerm D] getNet]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco4: no net $name"
      }
      return $net
    }
    gate - flop {
      return eco4_$name
    }
    tie {
      set high [spare $group tiehi]
      set net [[$high findITerm H] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block spare_${group}_high]
        [$high findITerm H] connect $net
      }
      return $net
    }
  }
  error "eco4: unknown source kind $kind"
}

set connections {}
foreach gate $patch_gates {
  lassign $gate name group kind pins
  foreach {pin source} $pins {
    lappend connections [list [spare $group $kind] $pin {*}$source $group]
  }
}
foreach flop $patch_flops {
  lassign $flop name group kind anchor data
  lappend connections [list [spare $group $kind] D {*}$data $group]
}
set resolved {}
foreach connection $connections {
  lassign $connection inst pin kind name group
  lappend resolved [list $inst $pin [source_net $kind $name $group]]
}

# ------------------------------------------------------------ used spares
set used {}
foreach gate $patch_gates {
  lassign $gate name group kind
  lappend used spare_${group}_$kind
}
foreach flop $patch_flops {
  lassign $flop name group kind
  lappend used spare_${group}_$kind
}
set used_file [open $::env(RESULTS_DIR)/$::env(STAGE).spares.txt w]
puts $used_file [join [lsort $used] \n]
close $used_file

# ------------------------------------------------------------ outputs
# Each used spare drives a new net named after its gate.
set touched {}
foreach gate $patch_gates {
  lassign $gate name group kind
  set net [odb::dbNet_create $block eco4_$name]
  [[spare $group $kind] findITerm Y] connect $net
}

# ------------------------------------------------------------ flops
# The flop takes its anchor's clock leaf and scan enable, and its QN
# feeds what the anchor's QN fed on the chain.
set leaves {}
foreach flop $patch_flops {
  lassign $flop name group kind anchor_name
  set inst   [spare $group $kind]
  set anchor [register $anchor_name]
  set chain  [[$anchor findITerm QN] getNet]
  set next   {}
  foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1 || [llength [$chain getBTerms]] != 0} {
    error "eco4: $anchor_name does not lead to one scan input"
  }
  set net [odb::dbNet_create $block eco4_$name]
  [$inst findITerm QN] connect $net
  foreach pin {CLK SE SI} {
    set tie [[$inst findITerm $pin] getNet]
    if {$tie ne "NULL"} {
      lappend touched $tie
    }
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect [[$anchor findITerm $pin] getNet]
    lappend touched [[$anchor findITerm $pin] getNet]
  }
  lappend leaves [[[$anchor findITerm CLK] getNet] getName]
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $chain
  lappend touched $chain
  set follower [lindex $next 0]
  $follower disconnect
  $follower connect $net
  puts "eco4: [$inst getName] for $name behind [$anchor getName] on [lindex $leaves end],\
    before [[$follower getInst] getName], [microns [distance [centre $inst] [centre $anchor]]] um from it"
}

# ------------------------------------------------------------ intercepted inputs
foreach intercept $patch_intercepts {
  lassign $intercept register_name pin gate
  set iterm [[instance $register_name] findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet eco4_$gate]
  puts "eco4: $register_name/$pin now on eco4_$gate"
}

# ------------------------------------------------------------ gate inputs
foreach entry $resolved {
  lassign $entry inst pin net
  if {[string match eco4_* $net]} {
    set net [$block findNet $net]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco4: [$inst getName] has no pin $pin"
  }
  set tie [$iterm getNet]
  if {$tie ne "NULL"} {
    lappend touched $tie
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

# ------------------------------------------------------------ change list
set changed {}
foreach net $touched {
  if {[$block findNet [$net getName]] ne "NULL"} {
    dict set changed [$net getName] 1
  }
}
foreach net [$block getNets] {
  if {[string match eco4_* [$net getName]] || [string match spare_*_high [$net getName]]} {
    dict set changed [$net getName] 1
  }
}
set changed [lsort [dict keys $changed]]
set list_file [open $::env(RESULTS_DIR)/$::env(STAGE).changes.txt w]
foreach net_name $changed {
  puts $list_file $net_name
}
close $list_file
puts "eco4: [llength $changed] nets on the change list"

# ------------------------------------------------------------ clock wires held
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

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [lsearch -exact $leaves [$net getName]] < 0} {
    lappend clock_nets [$net getName]
  }
}

# ------------------------------------------------------------ route
# The change list is routed with every other wire held. The layout is
# then checked with all wires back on their nets, since the router counts
# no fault against a held wire; a neighbour in such a fault is freed and
# routed again with the change list, for up to three rounds. Clock nets
# other than the anchors' leaves are never freed.
proc route_faults {report} {
  detailed_route -check_only -verbose 0 -output_drc $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set faults {}
  foreach {- sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend faults [list [lmap token $sources {lindex [split $token :] end}] $x1 $y1 $x2 $y2]
  }
  if {[llength $faults] != [regexp -all -line {^violation type:} $text]} {
    error "eco4: [file tail $report] not read"
  }
  return $faults
}

# Nets with a wire shape within 0.1 um of a fault.
proc nets_near {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set grow  [$block micronsToDbu 0.1]
  set left   [expr {[$block micronsToDbu $x1] - $grow}]
  set bottom [expr {[$block micronsToDbu $y1] - $grow}]
  set right  [expr {[$block micronsToDbu $x2] + $grow}]
  set top    [expr {[$block micronsToDbu $y2] + $grow}]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape xMax] >= $left && [$shape xMin] <= $right && [$shape yMax] >= $bottom && [$shape yMin] <= $top} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

set report $::env(REPORTS_DIR)/$::env(STAGE)_drc.rpt
set routing $changed
set routed  $changed
set faults  {}
for {set round 0} {$round < 4} {incr round} {
  global_route -start_incremental
  foreach net_name $routing {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set kept {}
  foreach net_name [dict keys $signatures] {
    if {[lsearch -exact $routing $net_name] < 0} {
      lappend kept $net_name
    }
  }
  foreach net_name $changed {
    if {[lsearch -exact $routing $net_name] < 0} {
      lappend kept $net_name
    }
  }
  set held [hold_wires $kept]
  global_route -end_incremental
  detailed_route -no_timing -verbose 1 -output_drc $report
  release_wires $held
  set faults [route_faults $report]
  puts "eco4: round $round, [llength $routing] nets routed with [llength $held] held, [llength $faults] faults"
  if {[llength $faults] == 0} {
    break
  }
  set routing {}
  foreach fault $faults {
    lassign $fault sources x1 y1 x2 y2
    foreach net_name [concat $sources [nets_near $x1 $y1 $x2 $y2]] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $clock_nets $net_name] < 0} {
        lappend routing $net_name
      }
    }
  }
  set routing [lsort -unique $routing]
  set routed  [lsort -unique [concat $routed $routing]]
}
set violations [llength $faults]
set opens [check_wiring]
set moved {}
set clock_moved {}
dict for {net_name signature} $signatures {
  set net [$block findNet $net_name]
  if {[lsearch -exact $changed $net_name] >= 0 || [wire_signature $net] eq $signature} {
    continue
  }
  lappend moved $net_name
  if {[lsearch -exact $clock_nets $net_name] >= 0} {
    lappend clock_moved $net_name
  }
}
set moved_file [open $::env(RESULTS_DIR)/$::env(STAGE).neighbours.txt w]
foreach net_name $moved {
  puts $moved_file $net_name
}
close $moved_file
puts "eco4: [llength $changed] nets of the change list routed, [llength $moved] neighbours moved,\
  [llength $clock_moved] clock nets moved, $violations violations, $opens wiring faults"
if {[llength $clock_moved] || $violations || $opens} {
  error "eco4: clock wires moved ([lrange $clock_moved 0 9]), or violations or wiring faults left"
}

source $::env(FLOW_DIR)/common/save.tcl
