# ============================================================================
# taps.tcl : well taps, end caps and row cuts at macros
# ============================================================================

# The halo cuts the rows round each macro, which keeps cells out of it.
tapcell \
  -distance        $::env(TAPCELL_DISTANCE) \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y)
