# ============================================================================
# picture.tcl : top with the used spares and changed nets marked
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Only the nets of the change list keep their wires in this session, and
# each used spare gets an M9 box 1 um wider than the cell, since a picture
# without the GUI draws no highlight. Nothing is saved.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set changes [open $::env(CHANGE_LIST)]
set changed [split [string trim [read $changes]] \n]
close $changes
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set layer [[ord::get_db_tech] findLayer M9]
set grow  [$block micronsToDbu 1.0]
set used  0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_* [[$iterm getNet] getName]]} {
      set connected 1
    }
  }
  if {!$connected} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  incr used
}
puts "picture: [llength $changed] nets of the change list and $used used spares marked"

set hidden {}
foreach option {
  Nets/Power Nets/Ground Nets/Clock {Instances/Physical/Fill cell} Instances/Physical/Welltap
  Instances/Physical/Endcap Instances/Physical/Antenna
} {
  lappend hidden -display_option [list $option false]
}
save_image -width 2400 {*}$hidden $::env(IMAGE)
