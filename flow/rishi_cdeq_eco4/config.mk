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
