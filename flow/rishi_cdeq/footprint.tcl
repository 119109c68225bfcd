# ============================================================================
# footprint.tcl : top partitions, library SRAMs and pins
# ============================================================================

# The partitions stand one above the other, south to north, all in R0,
# between a west column of input port registers and an east column of
# output port registers. The control logic and the AHB and test pins lie in
# a strip south of them. Every size comes from the partition's LEF, the
# SRAM's LEF and the synthesized area of the top.

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_up {value origin grid} {
  return [expr {$origin + (($value - $origin + $grid - 1) / $grid) * $grid}]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set db     [ord::get_db]
set tech   [ord::get_db_tech]
set block  [ord::get_db_block]

# ------------------------------------------------------------ blocks
set partition_master  [$db findMaster $::env(PARTITION_CELL)]
set sram_master       [$db findMaster $::env(LIBRARY_SRAM)]
set partitions        [instances_of $partition_master]
set srams             [instances_of $sram_master]

set partition_width   [$partition_master getWidth]
set partition_height  [$partition_master getHeight]
set sram_width        [$sram_master getWidth]
set sram_height       [$sram_master getHeight]

puts [format "floorplan partition %s %.3f x %.3f um, %d copies" $::env(PARTITION_CELL) \
  [microns $partition_width] [microns $partition_height] [llength $partitions]]
puts [format "floorplan SRAM %s %.3f x %.3f um, %d copies" $::env(LIBRARY_SRAM) \
  [microns $sram_width] [microns $sram_height] [llength $srams]]

# ------------------------------------------------------------ grids
# A partition is placed where its pin tracks fall on the top's: x on the
# site and the south pins' layer pitch, y on the row and the side pins'
# layer pitch.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width   [$site getWidth]
set row_height   [$site getHeight]
set grid_x       [lcm $site_width [[$tech findLayer $::env(IO_PLACER_V)] getPitch]]
set grid_y       [lcm $row_height [[$tech findLayer $::env(IO_PLACER_H)] getPitch]]

# ------------------------------------------------------------ sizes
set margin       [dbu $::env(CORE_MARGIN)]
set column       [dbu $::env(COLUMN_WIDTH)]
set pin_column   [dbu $::env(SRAM_COLUMN_WIDTH)]
set channel      [dbu $::env(CHANNEL_HEIGHT)]
set halo_y       [dbu $::env(MACRO_ROWS_HALO_Y)]
set count        [llength $partitions]
set stack        [expr {$count * $partition_height + ($count - 1) * $channel}]

# The strip holds every top cell outside the port registers, grown by
# scan, port buffers and repair, at STRIP_UTILIZATION.
set cell_area    0.0
set port_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $::env(PORT_REGISTERS) [$inst getName]]} {
    set port_area [expr {$port_area + $area}]
  }
}
set strip_area   [expr {($cell_area - $port_area) * $::env(TOP_CELL_GROWTH) / $::env(STRIP_UTILIZATION)}]

# ------------------------------------------------------------ SRAM arrangement
# An upright library SRAM is taller than the strip needs. Either the strip
# grows to the SRAM's height across the die, or the SRAMs stand stacked at
# the south end of a widened side column, with their pins facing a column
# of their own between them and the partitions. The second is chosen while
# it gives the smaller die, on the west side: the partitions' bank pins
# lie west of their middle, and a stream's input bus, which has to pass
# the SRAMs, is narrower than its output bus.
set sram_stack   [expr {[llength $srams] * $sram_height + ([llength $srams] - 1) * 2 * $halo_y}]

set width_strip  [expr {2 * $margin + 2 * $column + $partition_width}]
set strip_plain  [dbu [expr {$strip_area / [microns [expr {$width_strip - 2 * $margin}]]}]]
set strip_plain  [snap_up $strip_plain 0 $row_height]
set strip_tall   [snap_up [expr {max($strip_plain, $sram_height + 2 * $halo_y)}] 0 $row_height]
set height_strip [expr {2 * $margin + $strip_tall + $channel + $stack}]

set width_column  [expr {$width_strip + $sram_width + $pin_column}]
set strip_column  [snap_up [dbu [expr {$strip_area / [microns [expr {$width_column - 2 * $margin}]]}]] 0 $row_height]
set height_column [expr {max(2 * $margin + $strip_column + $channel + $stack, 2 * $margin + $sram_stack)}]

set area_strip   [expr {[microns $width_strip] * [microns $height_strip]}]
set area_column  [expr {[microns $width_column] * [microns $height_column]}]
puts [format "floorplan top cells %.1f um2, %.1f um2 in port registers, strip needs %.1f um2" \
  $cell_area $port_area $strip_area]
puts [format "floorplan SRAMs in the strip:       die %.3f x %.3f um, %.0f um2" \
  [microns $width_strip] [microns $height_strip] $area_strip]
puts [format "floorplan SRAMs in the west column: die %.3f x %.3f um, %.0f um2" \
  [microns $width_column] [microns $height_column] $area_column]
if {$area_strip < $area_column} {
  error "the SRAMs in a taller strip now give the smaller die: revisit the arrangement"
}

# ------------------------------------------------------------ outline
set core_lx        $margin
set core_ly        $margin
set sram_x         [expr {$core_lx + $column}]
set partition_x    [snap_up [expr {$sram_x + $sram_width + $pin_column}] 0 $grid_x]
set partition_y    [snap_up [expr {$core_ly + $strip_column + $channel}] 0 $grid_y]
set pitch_y        [snap_up [expr {$partition_height + $channel}] 0 $grid_y]
set stack_top      [expr {$partition_y + ($count - 1) * $pitch_y + $partition_height}]

set core_ux        [snap_up [expr {$partition_x + $partition_width + $column}] $core_lx $site_width]
set core_uy        [snap_up [expr {max($stack_top, $core_ly + $sram_stack)}] $core_ly $row_height]
set die_ux         [expr {$core_ux + $margin}]
set die_uy         [expr {$core_uy + $margin}]

# The outline was frozen from this arrangement and stands in DIE_AREA and
# CORE_AREA. A change of the partition, the SRAM or the top's area that
# would move it stops the step.
set frozen_die  [$block getDieArea]
set frozen_core [$block getCoreArea]
set derived [list 0 0 $die_ux $die_uy $core_lx $core_ly $core_ux $core_uy]
set used    [list [$frozen_die xMin] [$frozen_die yMin] [$frozen_die xMax] [$frozen_die yMax] \
                  [$frozen_core xMin] [$frozen_core yMin] [$frozen_core xMax] [$frozen_core yMax]]
if {$derived ne $used} {
  error "floorplan: derived outline [lmap value $derived {microns $value}] differs from the\
         frozen one [lmap value $used {microns $value}]"
}

# ------------------------------------------------------------ partitions
set index 0
foreach partition $partitions {
  set y [expr {$partition_y + $index * $pitch_y}]
  place_macro -macro_name [$partition getName] -location [list [microns $partition_x] [microns $y]] \
    -orientation R0 -exact
  $partition setPlacementStatus FIRM
  incr index
}

# ------------------------------------------------------------ library SRAMs
# Stacked from the south end of the west column in name order, so that the
# SRAM of streams 0 and 1 lies beside their channels and the other above
# it. Pins face east to the SRAM column, and the control pins lie at the
# south end of each.
set y $core_ly
foreach sram $srams {
  place_macro -macro_name [$sram getName] -location [list [microns $sram_x] [microns $y]] \
    -orientation $::env(SRAM_ORIENTATION)
  $sram setPlacementStatus FIRM
  set y [expr {$y + $sram_height + 2 * $halo_y}]
}

# ------------------------------------------------------------ summary
set gaps {}
for {set index 1} {$index < $count} {incr index} {
  set below [[lindex $partitions [expr {$index - 1}]] getBBox]
  set above [[lindex $partitions $index] getBBox]
  lappend gaps [format %.3f [microns [expr {[$above yMin] - [$below yMax]}]]]
}
foreach inst [concat $partitions $srams] {
  set box [$inst getBBox]
  puts [format "floorplan %-28s %-5s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts [format "floorplan die %.3f x %.3f um, strip %.3f um, channels %s um" \
  [microns $die_ux] [microns $die_uy] [microns [expr {$partition_y - $channel - $core_ly}]] $gaps]

report_design_area

# ------------------------------------------------------------ pins
source $::env(FLOW_DIR)/rishi_cdeq/pins.tcl
