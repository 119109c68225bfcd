# ============================================================================
# power_grid.tcl : top power grid from the bumps to every rail
# ============================================================================

# Bumps sit on a square grid from BUMP_OFFSET at the die's south-west
# corner, VDD and VSS alternating in a checkerboard. M9 (vertical) and M8
# (horizontal) form a full mesh of both rails, so that every bump square
# holds straps of its own rail. M7 straps cross the whole die and land on
# the partitions' M6 supply pins, and on the M6 straps of the top's own
# cells.

set block   [ord::get_db_block]
set die     [$block getDieArea]

set bump_pitch   $::env(BUMP_PITCH)
set bump_offset  $::env(BUMP_OFFSET)

# ------------------------------------------------------------ supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------ top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe  -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
add_pdn_stripe  -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 1.080

# The partitions draw their current through the M6 pins under these
# straps, and M7 is the top's only signal layer over them. A pair every
# 45 tracks still leaves the router about half of M7.
add_pdn_stripe  -grid top -layer M7 -width 0.544 -spacing 0.896 -pitch 2.880 -offset 2.160

# M8 and M9 carry power only. Groups under the bump rows and columns
# alone fed the partitions over 25 um of 1.6 um strap from the nearest
# bump, which took most of a 6.5% drop (run r11), so both layers are a
# full mesh.
add_pdn_stripe  -grid top -layer M8 -width 1.600 -spacing 1.200 -pitch 5.600 -offset 1.200
add_pdn_stripe  -grid top -layer M9 -width 1.600 -spacing 1.200 -pitch 5.600 -offset 1.200

# Vias above M6 stand further apart than pdngen puts them, by the spacing
# of the kit's rules for V6 to V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.080
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.080
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------ partitions
# Their supply pins are M6 straps; the top's M7 straps land on them.
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_CELL) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.080

# ------------------------------------------------------------ library SRAMs
# Their supply pins run across them on M4; M5 straps over them reach the
# pins and meet the M6 straps of the top grid.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
               $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name srams -macro -cells $::env(LIBRARY_SRAM) -voltage_domains CORE -halo $halo

add_pdn_stripe  -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
