# ============================================================================
# config.mk : flow settings of the partition's leakage swap
# ============================================================================

# ------------------------------------------------------------ base
# The routed partition of release 1.0 is the start, with its settings.
include flow/cdeq_stream/config.mk

export BUILD_NAME             = cdeq_stream_eco2

# ------------------------------------------------------------ swap
# Sign-off's wires of the base; the swap changes no wire, so they hold for
# the result too.
export VT_SWAP_TCL            = flow/common/vt_swap.tcl
export VT_SWAP_BASE_DIR       = build/cdeq_stream
export VT_SWAP_SPEF_DIR       = build/wires/cdeq_stream
export TEST_MODES             = shift capture
export VT_SWAP_THRESHOLDS     = 400 250 160 110 80 60 50 42 36 31 27
# Release 1.1's worst slack at sign-off (22.2 and 6.6 ps), with 3 ps for
# the difference between this session and sign-off's timer.
export VT_SWAP_SETUP_FLOOR    = 25.2
export VT_SWAP_HOLD_FLOOR     = 9.6
# The top was closed on the partition's port arcs, not on its budgets.
export VT_SWAP_KEEP_PORTS     = 1
# The partition starts at release 1.1's slack (22.2 ps at sign-off): no end is
# raised, and each keeps its slack before the swap as its floor.
export VT_SWAP_RECOVER        = 0

# ------------------------------------------------------------ views
# Written on sign-off's wires without derates; the top derates them once.
export VIEW_SPEF_DIR          = $(VT_SWAP_SPEF_DIR)

# ------------------------------------------------------------ picture
# Cells whose flavor differs from the base's routed partition are marked.
export PICTURE_SCRIPT         = flow/common/swap_picture.tcl
export PICTURE_BASE_DEF       = $(VT_SWAP_BASE_DIR)/final/cdeq_stream.def
