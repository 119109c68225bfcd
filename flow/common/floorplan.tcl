# ============================================================================
# floorplan.tcl : outline, rows and routing tracks
# ============================================================================

initialize_floorplan \
  -die_area  $::env(DIE_AREA) \
  -core_area $::env(CORE_AREA) \
  -site      $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

report_design_area
