# ============================================================================
# macros.tcl : bank SRAMs at the south edge
# ============================================================================

# The two bank SRAMs stand on the south edge of the core, one each side of
# the middle, with their pin edges facing the tap combiner between them.
# Their pins lie on the west edge, so the western SRAM is mirrored (MY).
# ASAP7 has one fin direction, so no SRAM is ever turned by 90 degrees.

set block  [ord::get_db_block]
set banks  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_SRAM)} {
    lappend banks $inst
  }
}
if {[llength $banks] != 2} {
  error "expected two $::env(BANK_SRAM) instances, found [llength $banks]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

lassign [ord::get_die_area]  die_lx die_ly die_ux die_uy
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set middle  [expr {($die_lx + $die_ux) / 2.0}]
set gap     $::env(BANK_GAP)
set width   [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]

# ------------------------------------------------------------ bank 0, west
place_macro -macro_name [[lindex $banks 0] getName] \
  -location [list [expr {$middle - $gap / 2 - $width}] $core_ly] \
  -orientation MY

# ------------------------------------------------------------ bank 1, east
place_macro -macro_name [[lindex $banks 1] getName] \
  -location [list [expr {$middle + $gap / 2}] $core_ly] \
  -orientation R0

foreach bank $banks {
  $bank setPlacementStatus FIRM
  puts "[$bank getName] at [ord::dbu_to_microns [lindex [$bank getLocation] 0]]\
        [ord::dbu_to_microns [lindex [$bank getLocation] 1]] [$bank getOrient]"
}
