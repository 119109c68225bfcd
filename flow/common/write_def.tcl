# ============================================================================
# write_def.tcl : DEF and netlist of a saved stage
# ============================================================================

read_db $::env(STAGE_INPUT)
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_OUTPUT).v
