# ============================================================================
# extract.tcl : extracted wires of a routed stage
# ============================================================================

# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own that saves nothing.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_INPUT)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUTPUT)
