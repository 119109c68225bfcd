# ============================================================================
# open_corners.tcl : loads both corners and a clocked stage
# ============================================================================

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------ views
# Setup is repaired at the slow corner and hold at the fast one, so both
# are loaded from the clock tree on. The bank SRAMs have one view, which
# serves both corners.
define_corners ss ff
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(STAGE_INPUT)

# ------------------------------------------------------------ timing
# Behind the tree the SDC takes its port budgets from the mean clock
# arrival at the registers, so the flag is set before it is read.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------ routing layers
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
