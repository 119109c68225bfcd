# ============================================================================
# config.mk : flow settings of the cdeq_stream partition
# ============================================================================

# ------------------------------------------------------------ design
export DESIGN_NAME            = cdeq_stream
export VERILOG_FILES          = rtl/cdeq_pkg.sv \
                                rtl/cdeq_clock_gate.sv \
                                rtl/cdeq_sram_128x64.sv \
                                rtl/cdeq_tap_bank.sv \
                                rtl/cdeq_tap_combiner.sv \
                                rtl/cdeq_input_reg.sv \
                                rtl/cdeq_preadd.sv \
                                rtl/cdeq_subfilter.sv \
                                rtl/cdeq_postadd.sv \
                                rtl/cdeq_output_reg.sv \
                                rtl/cdeq_stream.sv
export SDC_FILE               = constraints/cdeq_stream.func.sdc
export CLOCK_PORT             = clk
export NUM_CORES              = 8

# ------------------------------------------------------------ platform
# Slow corner (SS) only, in three Vt flavours.
FLOW_HOME                    ?= /opt/orfs/flow
export PLATFORM               = asap7
export PLATFORM_DIR           = $(FLOW_HOME)/platforms/$(PLATFORM)
export ASAP7_USE_VT           = LVT RVT SLVT

LIB_DIR                       = $(PLATFORM_DIR)/lib/NLDM
SS_LIBS                       = $(foreach vt,$(ASAP7_USE_VT),\
                                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

export TECH_LEF               = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF                 = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS        = $(LIB_DIR)/fakeram7_128x64.lib
export LIB_FILES              = $(SS_LIBS) $(ADDITIONAL_LIBS)

# Fast corner (FF) for hold, loaded from the clock tree on.
export FAST_LIB_FILES         = $(subst _SS_,_FF_,$(SS_LIBS)) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------ synthesis
# Flops come from the first Vt only. DFFHQx4 has no scan twin, and the
# flow puts the scan flops in itself.
export DONT_USE_CELLS         = *x1p*_ASAP7* *xp*_ASAP7* SDF* \
                                DFFHQx4_ASAP7_75t_* \
                                DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
                                DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL \
                                DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
export SYNTH_BLACKBOXES       =
export SIGNOFF_SDC_DIR        = /opt/signoff

# ------------------------------------------------------------ floorplan
# Outline frozen at RTL freeze: the routed cells, taps and bank SRAMs of
# the trial outline (5,902 um2) at 48% of a core of 211 rows by 3,997
# sites (run r15).
export DIE_AREA               = 0 0 217.998 59.130
export CORE_AREA              = 1.080 1.080 216.918 58.050
export PLACE_SITE             = asap7sc7p5t
export MAKE_TRACKS            = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL             = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES              = $(PLATFORM_DIR)/rcx_patterns.rules
export FASTROUTE_TCL          = flow/common/fastroute.tcl

# ------------------------------------------------------------ pins
# Every pin is placed with the outline, so the stock flow's pin placement
# and its global placement without pins are skipped.
export FOOTPRINT_TCL          = flow/cdeq_stream/pins.tcl
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

# ------------------------------------------------------------ macros
# The bank SRAMs are placed by script and fixed, which leaves the stock
# macro placer nothing to move.
export MACRO_PLACEMENT_TCL    = flow/cdeq_stream/macros.tcl
export BANK_SRAM              = fakeram7_128x64
export BANK_GAP               = 24.0
export MACRO_ORIENTATIONS     = R0 MY
export MACRO_ROWS_HALO_X      = 2.16
export MACRO_ROWS_HALO_Y      = 2.16

# ------------------------------------------------------------ taps
export TAPCELL_TCL            = flow/common/taps.tcl
export TAP_CELL_NAME          = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE       = 25

# ------------------------------------------------------------ power grid
export PDN_TCL                = flow/common/power_grid.tcl

# The abstract cuts each supply pin into one segment per strap of this
# layer, where the current enters the pin straps from below.
export SUPPLY_FEED_LAYER      = M5

# ------------------------------------------------------------ scan
# Flops become scan flops after the floorplan and are stitched by location
# after global placement; the chains are ordered by clock-tree leaf behind
# the tree (after_cts.tcl).
export POST_FLOORPLAN_TCL     = flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL  = flow/common/scan_stitch.tcl
export SCAN_CHAINS            = 16
export SCAN_ENABLE            = scan_en
export SCAN_IN                = scan_in
export SCAN_OUT               = scan_out
export SCAN_EXCLUDE           =
export FLOP_CELL              = DFFHQN
export SCAN_CELL              = SDFH

# ------------------------------------------------------------ placement
export PLACE_DENSITY          = 0.60
# The stock detailed placement improves wire length after legalizing. The
# flow's own report read 8.8 ps less setup with it (run r19b), but
# sign-off read 5.0 ps more (+22.2 against +17.2 ps, runs r19a and r20),
# and the partition's view then asks 16 ps less hold at its scan inputs,
# which the top pads on paths that func mode times too. It stays in.
export ENABLE_DPO             = 1
export PRE_RESIZE_TCL         = flow/common/port_buffers.tcl
export PORT_BUFFER            = BUFx4_ASAP7_75t_L

# ------------------------------------------------------------ clock tree
# BUFx12 throughout, on the resistance of M5. Skew and slew are bounded in
# ps; the slew aim at the slow corner keeps the clock pins under the
# typical-corner limit of 60 ps.
export PRE_CTS_TCL            = flow/common/clock_tree.tcl
export POST_CTS_TCL           = flow/common/after_cts.tcl
export CTS_BUF_CELL           = BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER         = M5
export CTS_MAX_SKEW           = 20
export CTS_MAX_SLEW           = 50

# ------------------------------------------------------------ timing repair
# Margins in ps, at the slow corner for setup and both corners for hold.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# ------------------------------------------------------------ routing
# Hold is repaired again on the global routes with ROUTE_HOLD_MARGIN (ps),
# which leaves room for flat timing at the top. Detailed routing starts
# only on global routes without overflow and with setup no worse than
# ROUTE_SETUP_LIMIT (ps).
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export MIN_CLK_ROUTING_LAYER  = M4
export ROUTING_ADJUSTMENT     = 0.25
export ROUTE_HOLD_MARGIN      = 10
export ROUTE_SETUP_LIMIT      = -20
export POST_GLOBAL_ROUTE_TCL  = flow/common/route_repair.tcl
export PRE_DETAIL_ROUTE_TCL   = flow/common/route_entry.tcl

# ------------------------------------------------------------ fill
# The placer fills next to each cell with fill of the same Vt.
export FILL_CELLS             = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export POST_FILLCELL_TCL      = flow/common/fill_check.tcl

# ------------------------------------------------------------ GDS
# The bank SRAMs have no layout in the platform and stay empty cells.
export KLAYOUT_TECH_FILE      = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES              = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY        = $(BANK_SRAM)
