# ============================================================================
# picture.tcl : ECO layout with the new cells marked
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# cells of the base
set base_cells [dict create]
set file [open $::env(PICTURE_BASE_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set base_cells [string map {\\ {}} $name] 1
  }
}
close $file
if {[dict size $base_cells] == 0} {
  error "picture: no cells read from $::env(PICTURE_BASE_DEF)"
}

# New cells are marked by placement blockages 2 um wider on each side,
# since a picture without the GUI draws no selection. The base's own
# blockages are taken out of this session first.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set grow  [$block micronsToDbu 2.0]
set added 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $base_cells $name]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
    incr added
  }
}
puts "picture: $added cells marked that the base does not hold"
if {$added == 0} {
  error "picture: no new cell found"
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
