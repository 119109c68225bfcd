# ============================================================================
# open.tcl : loads the views and the previous stage
# ============================================================================

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------ views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# ------------------------------------------------------------ design
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(STAGE_INPUT)
}

# ------------------------------------------------------------ timing
# Messages of the SDC are kept for the constraint check.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set ::sdc_messages [utl::teeStringEnd]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------ routing layers
# Layers need the tracks of the floorplan, which the netlist lacks.
if {[file extension $::env(STAGE_INPUT)] ne ".v"} {
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
