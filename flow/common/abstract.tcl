# ============================================================================
# abstract.tcl : LEF abstract and netlist of a placed block
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_INPUT)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set name   $::env(DESIGN_NAME)

# ------------------------------------------------------------ obstructions
# Every routing layer of the block is closed over its whole outline, also
# those that placement has not used yet, so the level above crosses it only
# on the layers above MAX_ROUTING_LAYER.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set closed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    lappend closed [$layer getName]
  }
}

# ------------------------------------------------------------ supply pin segments
# The level above takes a block's current at the middle of each pin
# shape. One shape per strap put all of a strap's current at the block's
# middle, 114 um from its ends, and the top's drop at the nearest via of
# each rail (2.10% VSS in run r13). Each supply pin is therefore written
# as abutting segments, one around each M5 strap of its net, where the
# current enters the M6 strap from below. The metal is unchanged. A level
# fed only from bumps names no SUPPLY_FEED_LAYER and keeps whole pins.
proc strap_centres {net layer} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  lsort -integer -unique $centres
}

set segments 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} || $::env(SUPPLY_FEED_LAYER) eq ""} {
    continue
  }
  set centres [strap_centres [$bterm getNet] $::env(SUPPLY_FEED_LAYER)]
  foreach bpin [$bterm getBPins] {
    set shapes [lmap box [$bpin getBoxes] {
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach shape $shapes {
      lassign $shape layer x_min y_min x_max y_max
      set cuts {}
      foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
        set cut [expr {($left + $right) / 2}]
        if {$cut > $x_min && $cut < $x_max} {
          lappend cuts $cut
        }
      }
      foreach start [concat $x_min $cuts] end [concat $cuts $x_max] {
        odb::dbBox_create $bpin $layer $start $y_min $end $y_max
        incr segments
      }
    }
  }
}
puts "abstract: supply pins written as $segments segments"

# ------------------------------------------------------------ views
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
write_verilog -remove_cells {TAPCELL*} $::env(VIEW_DIR)/$name.v

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
puts [format "view %-22s outline %.3f x %.3f um, %d pins, obstructions %s, supply pins on %s" \
  $name.lef [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [llength [$block getBTerms]] [join $closed " "] [join [lsort -unique $supply_layers] " "]]
