# ============================================================================
# save.tcl : writes the database, DEF and netlist of a stage
# ============================================================================

set stage_path $::env(RESULTS_DIR)/$::env(STAGE)

write_db  $stage_path.odb
write_def $stage_path.def
write_verilog -remove_cells {TAPCELL*} $stage_path.v
