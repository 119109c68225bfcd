# ============================================================================
# flat_parasitics.tcl : parasitics of one level from its DEF
# ============================================================================

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
read_def $::env(FLAT_DEF)

# ASAP7 has one set of rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLAT_RULES)
write_spef $::env(FLAT_SPEF)
