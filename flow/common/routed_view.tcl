# ============================================================================
# routed_view.tcl : Liberty view of the routed block, one corner
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# ------------------------------------------------------------ timing
# Extracted wires first, then the SDC with propagated clocks, so that the
# port budgets count from this corner's mean clock arrival on those wires.
set name    $::env(DESIGN_NAME)
set corner  $::env(VIEW_CORNER)
set spef    $::env(VIEW_DIR)/extracted/${name}_$corner.spef

file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef  $spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ view
write_timing_model -library_name ${name}_$corner -cell_name $name \
  $::env(VIEW_DIR)/${name}_$corner.lib

puts [format "view %-22s setup %.1f ps, hold %.1f ps inside, propagated clocks, extracted" \
  ${name}_$corner.lib [sta::worst_slack -max] [sta::worst_slack -min]]
