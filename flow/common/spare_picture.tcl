# ============================================================================
# spare_picture.tcl : layout with the spare groups marked
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Each group is marked by a box 2 um wider than its cells on every side:
# an M9 obstruction for an LVT group and a placement blockage for an RVT
# group, since a picture without the GUI draws no highlight. The base's
# own blockages are taken out of this session first.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set layer [[ord::get_db_tech] findLayer M9]
set grow  [$block micronsToDbu 2.0]
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    continue
  }
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor
  set box [$inst getBBox]
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] left bottom right top flavor
    set box_left [expr {min($left, [$box xMin])}]
    set box_bottom [expr {min($bottom, [$box yMin])}]
    set box_right [expr {max($right, [$box xMax])}]
    set box_top [expr {max($top, [$box yMax])}]
    dict set boxes $group [list $box_left $box_bottom $box_right $box_top $flavor]
  } else {
    dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $flavor]
  }
}
if {[dict size $boxes] == 0} {
  error "picture: no spare group found"
}
set counts [dict create R 0 L 0]
dict for {group box} $boxes {
  lassign $box left bottom right top flavor
  set corners [list [expr {$left - $grow}] [expr {$bottom - $grow}] [expr {$right + $grow}] [expr {$top + $grow}]]
  if {$flavor eq "R"} {
    odb::dbBlockage_create $block {*}$corners
  } else {
    odb::dbObstruction_create $block $layer {*}$corners
  }
  dict incr counts $flavor
}
puts "picture: [dict get $counts L] LVT and [dict get $counts R] RVT spare groups marked"

# macros, cells and the marks
set hidden {}
foreach option {
  Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell} Instances/Physical/Welltap
  Instances/Physical/Endcap Instances/Physical/Antenna
} {
  lappend hidden -display_option [list $option false]
}
save_image -width 2400 {*}$hidden $::env(IMAGE)
