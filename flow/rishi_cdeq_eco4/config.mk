# ============================================================================
# config.mk : flow settings of the top's metal-only ECO 4
# ============================================================================

# ------------------------------------------------------------ base
# The routed top of release 1.3 is the start, with the RTL of ECO 4 and
# the views of the partition of release 1.3.
include flow/rishi_cdeq/config.mk

export BUILD_NAME             = rishi_cdeq_eco4
ECO_SOURCE                    = build/rishi_cdeq_eco4/src
export VERILOG_FILES         := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(VERILOG_FILES))
PARTITION_VIEWS               = build/cdeq_stream_eco3/views

# ------------------------------------------------------------ patch
# The hand patch of the specification, section 15, on the spares of the
# LVT groups nearest the loader's interrupt flops.
export METAL_ECO_TCL          = flow/rishi_cdeq_eco4/metal_eco.tcl
export METAL_ECO_BASE_DIR     = build/rishi_cdeq_eco3
export METAL_ECO_PATCH        = flow/rishi_cdeq_eco4/patch.tcl

# ------------------------------------------------------------ views
export VIEW_SPEF_DIR          = build/wires/rishi_cdeq_eco4

# ------------------------------------------------------------ picture
export PICTURE_SCRIPT         = flow/rishi_cdeq_eco4/picture.tcl
export CHANGE_LIST            = build/rishi_cdeq_eco4/results/6_final.changes.txt
