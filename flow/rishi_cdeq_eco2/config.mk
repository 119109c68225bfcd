# ============================================================================
# config.mk : flow settings of the top's leakage swap
# ============================================================================

# ------------------------------------------------------------ base
# The routed top of release 1.1 is the start, with the RTL of that release
# and the views of the swapped partition.
include flow/rishi_cdeq/config.mk

export BUILD_NAME             = rishi_cdeq_eco2
ECO_SOURCE                    = build/rishi_cdeq_eco1/src
export VERILOG_FILES         := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(VERILOG_FILES))
PARTITION_VIEWS               = build/cdeq_stream_eco2/views

# ------------------------------------------------------------ swap
export VT_SWAP_TCL            = flow/common/vt_swap.tcl
export VT_SWAP_BASE_DIR       = build/rishi_cdeq_eco1
export VT_SWAP_SPEF_DIR       = build/wires/rishi_cdeq_eco1
export PORT_HOLD_MARGIN_FILE  = build/rishi_cdeq_eco1/results/4_cts.port_hold_margin
export VT_SWAP_THRESHOLDS     = 400 250 160 110 80 60 50 45
# Release 1.1's worst slack at sign-off (39.8 and 7.3 ps), with 3 ps for
# the difference between this session and sign-off's timer.
export VT_SWAP_SETUP_FLOOR    = 42.8
export VT_SWAP_HOLD_FLOOR     = 10.3
export VT_SWAP_KEEP_PORTS     = 0
# On the partition views of this release the top starts under release
# 1.1's setup slack (the views' clock pin load moves its tree), so ends
# under the floor are first raised to it by faster cells on their paths.
export VT_SWAP_RECOVER        = 1

# ------------------------------------------------------------ views
# Written on sign-off's wires without derates, as the partition's are.
export VIEW_SPEF_DIR          = $(VT_SWAP_SPEF_DIR)

# ------------------------------------------------------------ picture
# Cells whose flavor differs from the base's routed top are marked.
export PICTURE_SCRIPT         = flow/common/swap_picture.tcl
export PICTURE_BASE_DEF       = $(VT_SWAP_BASE_DIR)/final/rishi_cdeq.def
