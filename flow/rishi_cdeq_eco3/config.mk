# ============================================================================
# config.mk : flow settings of the top's spare cells
# ============================================================================

# ------------------------------------------------------------ base
# The routed top of release 1.2 is the start, with the RTL of release 1.1
# and the views of the partition with its spares.
include flow/rishi_cdeq/config.mk

export BUILD_NAME             = rishi_cdeq_eco3
ECO_SOURCE                    = build/rishi_cdeq_eco1/src
export VERILOG_FILES         := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(VERILOG_FILES))
PARTITION_VIEWS               = build/cdeq_stream_eco3/views

# ------------------------------------------------------------ spares
# Derivation in the specification, section 14. The count follows from the
# 50 um bar, with twelve groups at least; groups near flops on clk_fabric
# are RVT, the rest LVT.
export SPARE_TCL              = flow/common/spare_cells.tcl
export SPARE_BASE_DIR         = build/rishi_cdeq_eco2
SPARE_BAR                     = 50
SPARE_MARGIN                  = 2
SPARE_GROUPS                  = 12
SPARE_FLAVOR                  = clock
SPARE_MIX                     = flop0=SDFHx1 flop1=SDFHx1 oa21=OA21x2 maj=MAJx2 tielo0=TIELOx1 tielo1=TIELOx1 \
                                buf=BUFx2 tiehi=TIEHIx1 inv=INVx2 nand2=NAND2x1 nor2=NOR2x1 ao21=AO21x1 xor2=XOR2x1
SPARE_TIES                    = tielo0=flop0,flop1,inv,buf tielo1=nand2,nor2,ao21,oa21,xor2,maj

# A metal-only trial on a scratch copy (make eco3-trial), never released.
export SPARE_TRIAL_TCL        = flow/rishi_cdeq_eco3/spare_trial.tcl

# ------------------------------------------------------------ views
export VIEW_SPEF_DIR          = build/wires/rishi_cdeq_eco3

# ------------------------------------------------------------ picture
export PICTURE_SCRIPT         = flow/common/spare_picture.tcl
