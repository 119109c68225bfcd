# ============================================================================
# timing_view.tcl : Liberty view of a placed block, one corner
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

read_sdc $::env(VIEW_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set name    $::env(DESIGN_NAME)
set corner  $::env(VIEW_CORNER)
write_timing_model -library_name ${name}_$corner -cell_name $name \
  $::env(VIEW_DIR)/${name}_$corner.lib

puts [format "view %-22s setup %.1f ps, hold %.1f ps inside, ideal clocks" \
  ${name}_$corner.lib [sta::worst_slack -max] [sta::worst_slack -min]]
