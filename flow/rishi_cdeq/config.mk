# ============================================================================
# config.mk : flow settings of the rishi_cdeq top
# ============================================================================

# ------------------------------------------------------------ design
export DESIGN_NAME            = rishi_cdeq
export VERILOG_FILES          = rtl/cdeq_pkg.sv \
                                rtl/cdeq_clock_gate.sv \
                                rtl/cdeq_sync.sv \
                                rtl/cdeq_reset_sync.sv \
                                rtl/cdeq_clock_ctrl.sv \
                                rtl/cdeq_shift_clock.sv \
                                rtl/cdeq_sram_256x128.sv \
                                rtl/cdeq_ahb_regs.sv \
                                rtl/cdeq_domain_bridge.sv \
                                rtl/cdeq_tap_library.sv \
                                rtl/cdeq_loader.sv \
                                rtl/cdeq_port_regs.sv \
                                rtl/cdeq_stream.sv \
                                rtl/rishi_cdeq.sv
export SDC_FILE               = constraints/rishi_cdeq.func.sdc
# Reset ports are bounded by set_max_delay and carry no input delay.
export ASYNC_INPUTS           = rst_sample_n rst_fabric_n
export CLOCK_PORT             = clk_sample
export CLOCK_PORTS            = clk_sample clk_fabric test_clk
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

# ------------------------------------------------------------ partition views
# Trial views of the placed partition (make views-stream); their content
# counts like an input of every step.
export PARTITION_CELL         = cdeq_stream
PARTITION_VIEWS               = build/$(PARTITION_CELL)/views
export VIEW_FILES             = $(PARTITION_VIEWS)/$(PARTITION_CELL).lef \
                                $(PARTITION_VIEWS)/$(PARTITION_CELL)_ss.lib

export TECH_LEF               = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF                 = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                                $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                $(PARTITION_VIEWS)/$(PARTITION_CELL).lef
export ADDITIONAL_LIBS        = $(LIB_DIR)/fakeram_256x128.lib \
                                $(PARTITION_VIEWS)/$(PARTITION_CELL)_ss.lib
export LIB_FILES              = $(SS_LIBS) $(ADDITIONAL_LIBS)

# Fast corner (FF) for hold, loaded from the clock tree on, with the
# partition's fast view. The library SRAM has one view for both corners.
export FAST_LIB_FILES         = $(subst _SS_,_FF_,$(SS_LIBS)) \
                                $(LIB_DIR)/fakeram_256x128.lib \
                                $(PARTITION_VIEWS)/$(PARTITION_CELL)_ff.lib

# ------------------------------------------------------------ synthesis
# The partition is a black box with the arcs of its view. The cells of the
# clock controllers are instantiated by hand and stay as written.
export DONT_USE_CELLS         = *x1p*_ASAP7* *xp*_ASAP7* SDF* \
                                DFFHQx4_ASAP7_75t_* \
                                DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
                                DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL \
                                DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
export SYNTH_BLACKBOXES       = $(PARTITION_CELL)
export SYNTH_DONT_TOUCH       = u_shift_clock.u_ctrl_*.u_func_gate \
                                u_shift_clock.u_ctrl_*.u_shift_gate \
                                u_shift_clock.u_ctrl_*.u_merge
export SYNTH_EXTRA_SETTINGS   = SYNTH_DONT_TOUCH
export SIGNOFF_SDC_DIR        = /opt/signoff

# ------------------------------------------------------------ floorplan
# The die follows from the partition's outline, the library SRAM and the
# synthesized area (flow/rishi_cdeq/footprint.tcl), and was frozen with the
# RTL; the footprint script stops if that arrangement no longer gives it. A channel is at least
# CHANNEL_HEIGHT and grows to the grid of the partition's pins. The column
# between the SRAMs and the partitions takes the 269 pins of each SRAM and
# is wider for it, since at 6 um global routing overflowed there by some
# hundreds of tracks, and at 8.64 um by 55 to 61 tracks over the loader's
# read logic and bank bus buffers (run r08). The cell area grew by 1.57
# from synthesis to detailed placement in the first pass, taps aside.
export DIE_AREA               = 0 0 262.278 269.730
export CORE_AREA              = 1.080 1.080 261.198 268.650
export FOOTPRINT_TCL          = flow/rishi_cdeq/footprint.tcl
export LIBRARY_SRAM           = fakeram_256x128
export SRAM_ORIENTATION       = R180
export PORT_REGISTERS         = ^u_(rx|eq)_port
export CORE_MARGIN            = 1.08
export COLUMN_WIDTH           = 6.0
export SRAM_COLUMN_WIDTH      = 12.96
export CHANNEL_HEIGHT         = 4.32
export STRIP_UTILIZATION      = 0.40
export TOP_CELL_GROWTH        = 1.60
export PLACE_SITE             = asap7sc7p5t
export MAKE_TRACKS            = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL             = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES              = $(PLATFORM_DIR)/rcx_patterns.rules
export FASTROUTE_TCL          = flow/common/fastroute.tcl
export FLOORPLAN_SETTINGS     = PARTITION_CELL LIBRARY_SRAM SRAM_ORIENTATION PORT_REGISTERS \
                                CORE_MARGIN COLUMN_WIDTH SRAM_COLUMN_WIDTH CHANNEL_HEIGHT \
                                STRIP_UTILIZATION TOP_CELL_GROWTH MACRO_ROWS_HALO_Y \
                                IO_PLACER_H IO_PLACER_V

# ------------------------------------------------------------ pins
# Sample pins face the partition pins; control pins stand under its clk.
# They are placed with the partitions in the footprint script.
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PARTITION_CLOCK        = clk
export CONTROL_PORTS          = clk_sample test_clk clk_fabric rst_sample_n rst_fabric_n \
                                test_mode scan_en scan_phase
export SCAN_IN                = scan_in
export SCAN_OUT               = scan_out
export PINS_SETTINGS          = PARTITION_CELL PARTITION_CLOCK CONTROL_PORTS

# ------------------------------------------------------------ channels
# Regions keep the flops on each partition's south pins and its clock
# controller in the channel under it; the pins named are the kit's.
export MACRO_PLACEMENT_TCL    = flow/rishi_cdeq/channels.tcl
export CLOCK_GATE_CLOCK       = CLK
export CLOCK_GATE_ENABLE      = ENA
export FLOP_DATA              = D
export CONTROLLER_REACH       = 3.0
export MACROS_SETTINGS        = PARTITION_CELL PARTITION_CLOCK CHANNEL_HEIGHT CLOCK_GATE_CLOCK \
                                CLOCK_GATE_ENABLE FLOP_DATA CONTROLLER_REACH

# ------------------------------------------------------------ macros
export MACRO_ORIENTATIONS     = R0 MX MY R180
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 0.54

# ------------------------------------------------------------ taps
export TAPCELL_TCL            = flow/common/taps.tcl
export TAP_CELL_NAME          = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE       = 25

# ------------------------------------------------------------ power grid
# Bumps on a 50 um grid from 25 um at the south-west corner; sign-off
# feeds each at the M9 straps of its rail within a 20 um square.
export PDN_TCL                = flow/rishi_cdeq/power_grid.tcl
export POST_PDN_TCL           = flow/rishi_cdeq/bumps.tcl
export BUMP_PITCH             = 50.0
export BUMP_OFFSET            = 25.0
export BUMP_SIDE              = 20.0
export PDN_SETTINGS           = PARTITION_CELL LIBRARY_SRAM BUMP_PITCH BUMP_OFFSET BUMP_SIDE

# ------------------------------------------------------------ scan
# Every flop but those with an asynchronous pin becomes a scan flop. The
# top's chains take the scan ports above the partitions'.
export POST_FLOORPLAN_TCL     = flow/rishi_cdeq/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL  = flow/rishi_cdeq/scan_stitch.tcl
export ASYNC_PINS             = SETN RESETN
export SCAN_ENABLE            = scan_en
export SCAN_EXCLUDE           =
export FLOP_CELL              = DFFHQN
export SCAN_CELL              = SDFH
export SYNC_FIRST_STAGE       = \.stage\[0\]
# The clock that times the scan outputs in the functional and capture
# modes; every top chain ends on one of its registers.
export SCAN_PORT_CLOCK        = clk_sample
export SCAN_STITCH_SETTINGS   = PARTITION_CELL SYNC_FIRST_STAGE SCAN_PORT_CLOCK

# ------------------------------------------------------------ placement
export PRE_RESIZE_TCL         = flow/rishi_cdeq/port_buffers.tcl
export POST_RESIZE_TCL        = flow/rishi_cdeq/resize_repair.tcl
export PRE_DETAIL_PLACE_TCL   = flow/rishi_cdeq/regions.tcl
export POST_DETAIL_PLACE_TCL  = flow/rishi_cdeq/place_repair.tcl
export PLACE_DENSITY          = 0.60
# The stock detailed placement improves wire length after legalizing. The
# top's worst paths are long routes across the partitions, which gained
# 8.0 ps of setup from it (run r19b), so it stays in.
export ENABLE_DPO             = 1
export PORT_BUFFER            = BUFx4_ASAP7_75t_L
export RESIZE_SETTINGS        = CLOCK_PORTS

# ------------------------------------------------------------ checks
export FLOORPLAN_CHECK_ARGS   = --level top

# ------------------------------------------------------------ clock tree
# BUFx12 throughout, on the resistance of M5, as in the partition. A tree
# for each region of the top sample registers, balanced from the merge
# gate of its controller; the partitions' clk pins are delayed to meet it.
# The domain controllers stand at the clock ports with the cells named
# after each pattern, and the channels' sinks get branches of their own.
export PRE_CTS_TCL            = flow/rishi_cdeq/clock_tree.tcl
export POST_CTS_TCL           = flow/rishi_cdeq/after_cts.tcl
export CTS_BUF_CELL           = BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER         = M5
export CTS_MAX_SKEW           = 20
export CTS_MAX_SLEW           = 50
export CLOCK_MERGE_CELLS      = u_shift_clock.u_ctrl_*.u_merge
export CLOCK_MERGE_OUTPUT     = Y
export CTS_BUF_OUTPUT         = Y
export CTS_ROOT_CELL          = BUFx16f_ASAP7_75t_L
export CTS_BUF_DISTANCE       = 60
export CONTROLLER_SPACING     = 1.62
export CONTROLLER_ROOT_CELLS  = ICG* ICGx6p67DC_ASAP7_75t_L \
                                OR2* OR2x6_ASAP7_75t_L
# A port register further than this (ps) ahead of its clock's mean
# arrival at the slow corner gets clock buffers of its own. Sign-off allows
# 5% of the period, 45 ps at clk_sample. The static test controls have no
# port budget.
export PORT_REGISTER_WINDOW   = 20
# A partition balanced at the slow corner is delayed further while its
# registers come early at the fast one, up to this many ps past the slow
# mean.
export PARTITION_LATE_LIMIT   = 15
export TEST_MODE_PORT         = test_mode
export STATIC_TEST_PORTS      = test_mode scan_en
export CTS_SETTINGS           = LIBRARY_SRAM PARTITION_CELL PARTITION_CLOCK CLOCK_PORTS \
                                CLOCK_MERGE_CELLS CLOCK_MERGE_OUTPUT CTS_BUF_OUTPUT \
                                CTS_ROOT_CELL CTS_BUF_DISTANCE CONTROLLER_SPACING \
                                CONTROLLER_ROOT_CELLS PORT_REGISTER_WINDOW PARTITION_LATE_LIMIT \
                                TEST_MODE_PORT STATIC_TEST_PORTS

# ------------------------------------------------------------ modes
# The test modes are timed and repaired beside func from the clock tree
# on; their constraints and the partition's fast view count like inputs.
export TEST_MODES             = shift capture
export CLOCKED_INPUTS         = $(PARTITION_VIEWS)/$(PARTITION_CELL)_ff.lib \
                                $(foreach mode,$(TEST_MODES),constraints/$(DESIGN_NAME).$(mode).sdc) \
                                $(wildcard $(foreach mode,$(TEST_MODES),constraints/$(DESIGN_NAME).$(mode).layout.sdc))

# ------------------------------------------------------------ timing repair
# Margins in ps, at the slow corner for setup and both corners for hold.
# The platform's dont-use list bars the kit's delay cells with every *xp*
# cell. Hold repair alone may use them.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 5
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                                HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Hold repair keeps more at the data and top scan inputs in shift mode,
# whose budgets count from a mean clock arrival that partition 0's
# registers move in the flat design, by as much as they move it. The hook
# behind the tree derives that from the partition's views and netlist
# (port_hold_margin.tcl); it read 11.9 to 13.1 ps on the layout of run
# r18b, where flat timing measured 15.6 ps, and the ECO's 8 ps stand above
# the difference.
export POST_CTS_SETTINGS      = TEST_MODES HOLD_DELAY_CELLS HOLD_REPAIR_ARGS PARTITION_SRAM

# ------------------------------------------------------------ routing
# The top routes on M1 to M7 and crosses the partitions on M7 alone, since
# their abstracts close M1 to M6. M8 and M9 carry power only.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M4
export POST_GLOBAL_ROUTE_TCL  = flow/rishi_cdeq/route_repair.tcl
export PRE_DETAIL_ROUTE_TCL   = flow/common/route_entry.tcl
# The adjustment holds back a share of every layer's tracks for the
# detailed router. With a quarter held back, one gcell edge at the west end
# of a channel, where the loader's bank bus turns in, stayed a track over
# with free tracks under it (run r09), while the top used 9% of its tracks
# and detailed routing cleared its violations in seconds. A fifth is held.
export ROUTING_ADJUSTMENT     = 0.20
# Hold is not repaired on the top's global routes. Their wires put the
# top's clock tree about 17 ps later at FF than extraction does, and the
# repair on them padded 271 partition-to-top paths against skew that the
# routed layout does not have (run r18b). The ECO stage pads hold on
# extracted wires instead.
export ROUTE_SETUP_LIMIT      = -20
export GLOBAL_ROUTE_SETTINGS  = TEST_MODES

# ------------------------------------------------------------ ECO
# Hold on the routed top is padded where it misses ECO_HOLD_MARGIN (ps) on
# the flow's extracted wires. Sign-off read the fast corner 4.7 ps worse
# than the flow on the layout of run r13 (-1.3 against +3.4 ps in func),
# so the margin is 8 ps.
export ECO_TCL                = flow/rishi_cdeq/eco.tcl
export ECO_HOLD_MARGIN        = 8
export ECO_SETTINGS           = TEST_MODES HOLD_DELAY_CELLS HOLD_REPAIR_ARGS

# ------------------------------------------------------------ fill
export FILL_CELLS             = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export POST_FILLCELL_TCL      = flow/common/fill_check.tcl

# ------------------------------------------------------------ GDS
# The partition's own GDS is merged with the cells. The library SRAM and
# the partition's bank SRAM have no layout in the platform and stay empty
# cells.
export PARTITION_SRAM         = fakeram7_128x64
export KLAYOUT_TECH_FILE      = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES              = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                                $(PARTITION_VIEWS)/$(PARTITION_CELL).gds
export GDS_ALLOW_EMPTY        = $(LIBRARY_SRAM) $(PARTITION_SRAM)
