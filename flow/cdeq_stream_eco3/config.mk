# ============================================================================
# config.mk : flow settings of the partition's spare cells
# ============================================================================

# ------------------------------------------------------------ base
# The routed partition of release 1.2 is the start, with its settings.
include flow/cdeq_stream/config.mk

export BUILD_NAME             = cdeq_stream_eco3

# ------------------------------------------------------------ spares
# Derivation in the specification, section 14. One group holds 13 cells
# and ties 25 inputs; 1% of the 30,932 logic cells gives 24 groups.
export SPARE_TCL              = flow/common/spare_cells.tcl
export SPARE_BASE_DIR         = build/cdeq_stream_eco2
SPARE_BAR                     = 25
SPARE_MARGIN                  = 2
SPARE_GROUPS                  = 24
SPARE_FLAVOR                  = L
SPARE_MIX                     = flop0=SDFHx1 flop1=SDFHx1 oa21=OA21x2 maj=MAJx2 tielo0=TIELOx1 tielo1=TIELOx1 \
                                buf=BUFx2 tiehi=TIEHIx1 inv=INVx2 nand2=NAND2x1 nor2=NOR2x1 ao21=AO21x1 xor2=XOR2x1
SPARE_TIES                    = tielo0=flop0,flop1,inv,buf tielo1=nand2,nor2,ao21,oa21,xor2,maj

# ------------------------------------------------------------ views
# Written on this level's own sign-off wires, one view a mode and corner.
# Check arcs carry the partition's derate and are measured on the timer's
# own path ends; delay arcs carry none (the top derates those once).
export VIEW_SPEF_DIR          = build/wires/cdeq_stream_eco3
export VIEW_CHECK_DERATE      = 1
export VIEW_EXACT_ARCS        = 1
export VIEW_MODES             = func shift capture

# ------------------------------------------------------------ picture
# Spare cells are marked.
export PICTURE_SCRIPT         = flow/common/spare_picture.tcl
