# ============================================================================
# config.mk : flow settings of functional ECO 7 on the top
# ============================================================================

# ------------------------------------------------------------ base
# The top of release 1.6, with its settings, is the base. The ECO builds
# in a folder of its own from the patched copy of the RTL, with the
# partition of release 1.3.
include flow/rishi_cdeq/config.mk

export BUILD_NAME             = rishi_cdeq_eco7
ECO_SOURCE                    = build/$(BUILD_NAME)/src
export VERILOG_FILES         := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(VERILOG_FILES))
PARTITION_VIEWS               = build/cdeq_stream_eco3/views

# ------------------------------------------------------------ functional ECO
# The patch is taken from the base's synthesized netlist and this one, and
# applied to the base's routed database, whose cells stay where they are.
export ECO_BASE_DIR           = build/rishi_cdeq_eco6
# The tops of releases 1.2 to 1.6 keep the clock tree and the route
# constraints of release 1.1.
export ECO_BASE_STEPS_DIR     = build/rishi_cdeq_eco1
export ECO_PATCH_SCRIPT       = flow/rishi_cdeq_eco1/cone_patch.py
export FUNCTIONAL_ECO_TCL     = flow/rishi_cdeq_eco1/eco.tcl
export ECO_ANCHOR             =
export ECO_PREFIX             = eco7_
export ECO_CHANGED            =
export ECO_SAME               =
# The patch's gates are drawn to the registers and the port that they
# join. On the first layout they were drawn to base gates that share a
# name with unrelated gates of the new netlist, 40 to 70 um north of the
# registers, and their wires took 19 slew buffers.
export ECO_PLACE_BY_REGISTERS = 1
# Setup and hold of the new logic are repaired on extracted wires, where
# the base meets both; only cells of the ECO are sized there.
export ECO_TCL                = flow/rishi_cdeq_eco1/close.tcl
export ECO_SETUP_MARGIN       = 25
# Copied cones can span the top, so their routed wires are buffered
# against the slew limit before timing is repaired.
export ECO_REPAIR_DESIGN      = 1
# The base's nets are held through the timing repair as well, since the
# stage's own timer reads a base path into stream 3 at -2.5 ps, where
# sign-off reads +8.6 ps (run r36).
export ECO_REPAIR_OWN_NETS    = 1
# As on ECO 6, four free sites are kept beside each new cell.
export ECO_CELL_PADDING       = 4
# The patch's loads on base registers' nets, the domain reset's among
# them, hang on a buffer beside each register, so that the base's paths
# keep their load.
export ECO_TAP_CELL           = BUFx2_ASAP7_75t_R

# ------------------------------------------------------------ views
# The views take sign-off's wires of this level.
export VIEW_SPEF_DIR          = build/wires/rishi_cdeq_eco7

# ------------------------------------------------------------ picture
# Cells that the base's routed top does not hold are marked.
export PICTURE_SCRIPT         = flow/rishi_cdeq_eco1/picture.tcl
export PICTURE_BASE_DEF       = build/rishi_cdeq_eco6/final/rishi_cdeq.def
