# ============================================================================
# config.mk : flow settings of functional ECO 1 on the top
# ============================================================================

# ------------------------------------------------------------ base
# The top of release 1.0, with its settings, is the base. The ECO builds
# in a folder of its own from the patched copy of the RTL.
include flow/rishi_cdeq/config.mk

export BUILD_NAME             = rishi_cdeq_eco1
ECO_SOURCE                    = build/$(BUILD_NAME)/src
export VERILOG_FILES         := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(VERILOG_FILES))

# ------------------------------------------------------------ functional ECO
# The patch is taken from the base's synthesized netlist and this one, and
# applied to the base's routed database, whose cells stay where they are.
export ECO_BASE_DIR           = build/rishi_cdeq
export ECO_PATCH_SCRIPT       = flow/rishi_cdeq_eco1/cone_patch.py
export FUNCTIONAL_ECO_TCL     = flow/rishi_cdeq_eco1/eco.tcl
# The frame taps of streams 1 to 3 stand beside their port registers.
export ECO_ANCHOR             = u_rx_port[0-9]\.frame_out.*
# Setup and hold of the new logic are repaired on extracted wires, where
# the base meets both; only cells of the ECO are sized there.
export ECO_TCL                = flow/rishi_cdeq_eco1/close.tcl
export ECO_SETUP_MARGIN       = 25

# ------------------------------------------------------------ picture
# Cells that the base's routed top does not hold are marked.
export PICTURE_SCRIPT         = flow/rishi_cdeq_eco1/picture.tcl
export PICTURE_BASE_DEF       = build/rishi_cdeq/final/rishi_cdeq.def
