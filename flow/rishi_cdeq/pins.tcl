# ============================================================================
# pins.tcl : top pins beside the partition pins they serve
# ============================================================================

# Each rx_ pin faces the din_ pin of its partition on the west edge and
# each eq_ pin the dout_ pin on the east edge, so a sample crosses the
# column in a straight line. Partition scan ports stand under the
# partition's own scan pins, clocks, resets and test control under its
# clk pin, and the AHB pins beside them.

proc ports_in_order {patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
      lappend ports $name
    }
  }
  return $ports
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_port {name layer x y} {
  place_pin -pin_name $name -layer $layer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -force_to_die_boundary
}

proc spread_south {names from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    place_port $name $::env(IO_PLACER_V) [expr {$from + round(($index + 0.5) * $step)}] \
      [[[ord::get_db_block] getDieArea] yMin]
    incr index
  }
}

set block       [ord::get_db_block]
set die         [$block getDieArea]
set partitions  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# ------------------------------------------------------------ samples
# Stream k takes bits k * width to k * width + width - 1 of each top bus.
set sides {din_ rx_ west dout_ eq_ east}
set stream 0
foreach partition $partitions {
  foreach {inner outer edge} $sides {
    set widths {}
    foreach iterm [$partition getITerms] {
      if {[regexp "^${inner}(\[a-z_\]+)" [[$iterm getMTerm] getName] -> field]} {
        dict incr widths $field
      }
    }
    foreach iterm [$partition getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp "^${inner}(\[a-z_\]+)(\\\[(\[0-9\]+)\\\])?$" $pin -> field - bit]} {
        continue
      }
      set width [dict get $widths $field]
      if {$width == 1} {
        set port "$outer$field\[$stream\]"
      } else {
        set port "$outer$field\[[expr {$stream * $width + $bit}]\]"
      }
      lassign [pin_center $iterm] x y
      set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
      place_port $port $::env(IO_PLACER_H) $x $y
    }
  }
  incr stream
}

# ------------------------------------------------------------ partition scan ports
# Chain c of partition k enters on scan_in[k * chains + c], a few tracks
# beside the partition's own scan_in[c], so that it runs straight north.
set pitch   [[[ord::get_db_tech] findLayer $::env(IO_PLACER_V)] getPitch]
set chains  0
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
  if {[string match "$::env(SCAN_IN)\\\[*" [$mterm getName]]} {
    incr chains
  }
}
set stream  0
foreach partition $partitions {
  set offset [expr {2 * $pitch * ($stream - [llength $partitions] / 2)}]
  foreach direction [list $::env(SCAN_IN) $::env(SCAN_OUT)] {
    for {set chain 0} {$chain < $chains} {incr chain} {
      lassign [pin_center [$partition findITerm "$direction\[$chain\]"]] x y
      place_port "$direction\[[expr {$stream * $chains + $chain}]\]" $::env(IO_PLACER_V) \
        [expr {$x + $offset}] 0
    }
  }
  incr stream
}

# ------------------------------------------------------------ clocks, resets and test control
# Under the clk pins of the partitions, where their clock controllers are.
lassign [pin_center [[lindex $partitions 0] findITerm $::env(PARTITION_CLOCK)]] clock_x clock_y
set control [ports_in_order $::env(CONTROL_PORTS)]
set span    [expr {[llength $control] * 10 * $pitch}]
spread_south $control [expr {$clock_x - $span / 2}] [expr {$clock_x + $span / 2}]

# ------------------------------------------------------------ AHB
# West of the control pins, so that the register file, the bridge and the
# loader's control sit under the partitions' bank and tap pins, which
# the loader drives in every channel.
set bus_ports [ports_in_order {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot*
                               ahb_haddr* ahb_hwdata* ahb_hready ahb_hreadyout ahb_hresp
                               ahb_hrdata* irq}]
set bus_span [expr {[llength $bus_ports] * 10 * $pitch}]
set bus_east [expr {$clock_x - $span / 2 - 10 * $pitch}]
spread_south $bus_ports [expr {$bus_east - $bus_span}] $bus_east

# ------------------------------------------------------------ top chains
# The top's chains are stitched in groups from west to east, each pair of
# ports under its own share of the die.
set top_chains {}
set index [expr {[llength $partitions] * $chains}]
while {[$block findBTerm "$::env(SCAN_IN)\[$index\]"] ne "NULL"} {
  lappend top_chains $index
  incr index
}
set share [expr {[$die dx] / [llength $top_chains]}]
set from  [$die xMin]
foreach index $top_chains {
  spread_south [list "$::env(SCAN_IN)\[$index\]" "$::env(SCAN_OUT)\[$index\]"] $from [expr {$from + $share}]
  set from [expr {$from + $share}]
}

# ------------------------------------------------------------ check
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}
puts "pins [llength [$block getBTerms]] placed"
