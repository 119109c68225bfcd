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
