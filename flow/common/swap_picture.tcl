# ============================================================================
# swap_picture.tcl : layout with swapped cells marked by flavor
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# masters of the base
set base_master [dict create]
set file [open $::env(PICTURE_BASE_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set base_master [string map {\\ {}} $name] $master
  }
}
close $file
if {[dict size $base_master] == 0} {
  error "picture: no cells read from $::env(PICTURE_BASE_DEF)"
}

# Cells swapped to RVT are marked by placement blockages and those swapped
# to LVT by M9 obstructions, each 1 um wider on every side, since a
# picture without the GUI draws no highlight. The base's own blockages are
# taken out of this session first.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set layer  [[ord::get_db_tech] findLayer M9]
set grow   [$block micronsToDbu 1.0]
set counts [dict create R 0 L 0]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![dict exists $base_master $name] || [dict get $base_master $name] eq $master} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor] || $flavor eq "SL"} {
    error "picture: $name changed to $master"
  }
  set box [$inst getBBox]
  set corners [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                 [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  if {$flavor eq "R"} {
    odb::dbBlockage_create $block {*}$corners
  } else {
    odb::dbObstruction_create $block $layer {*}$corners
  }
  dict incr counts $flavor
}
puts "picture: [dict get $counts R] cells marked as swapped to RVT, [dict get $counts L] to LVT"
if {[dict get $counts R] + [dict get $counts L] == 0} {
  error "picture: no swapped cell found"
}

# macros and the marks alone
set hidden {}
foreach option {
  Nets/Power Nets/Ground Nets/Signal Nets/Clock
  Instances/StdCells/Combinational Instances/StdCells/Sequential
  {Instances/StdCells/Buffers/Inverters/Timing opt.} Instances/StdCells/Buffers/Inverters/Netlist
  {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate}
  {Instances/StdCells/Level shifter} {Instances/Physical/Fill cell} Instances/Physical/Welltap
  Instances/Physical/Endcap {Instances/Physical/Tie high/low} Instances/Physical/Antenna
} {
  lappend hidden -display_option [list $option false]
}
save_image -width 2400 {*}$hidden $::env(IMAGE)
