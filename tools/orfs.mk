# ============================================================================
# orfs.mk : synthesis and OpenROAD-flow-scripts stages of a level
# ============================================================================

include $(DESIGN_CONFIG)

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# ------------------------------------------------------------ tools
SYNTH_EXE           = /usr/local/bin/gatesyn
export OPENROAD_EXE = /usr/local/bin/laypnr
EQCHECK_EXE         = /usr/local/bin/eqcheck
IMAGE_EXE           = openroad
PICTURE_SCRIPT     ?= $(FLOW_DIR)/common/picture.tcl
PYTHON_EXE         ?= python3

STAGE_TIMEOUT       = 40m
EQCHECK_WALL_S      = 1800

# ------------------------------------------------------------ folders
BUILD_ROOT          = build
# A level built from another's database (an ECO) names its own folder.
BUILD_NAME         ?= $(DESIGN_NAME)
export BUILD_DIR    = $(BUILD_ROOT)/$(BUILD_NAME)
export SYNTH_DIR    = $(BUILD_DIR)/synth
export RESULTS_DIR  = $(BUILD_DIR)/results
export LOG_DIR      = $(BUILD_DIR)/logs
export REPORTS_DIR  = $(BUILD_DIR)/reports
export FLOW_DIR     = flow
STAMP_DIR           = $(BUILD_DIR)/stamps

# ------------------------------------------------------------ content stamps
# A stamp is rewritten only when the checksum of its file changes, so a
# step reruns when the content of an input changes, not its date.
stamps = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# A stage writes its DEF and netlist with its database, so a step that
# reads them waits for the database.
$(RESULTS_DIR)/%.def $(RESULTS_DIR)/%.v: $(RESULTS_DIR)/%.odb ;
.PRECIOUS: $(RESULTS_DIR)/%.def $(RESULTS_DIR)/%.v

# A settings stamp holds the values of the variables that a step reads.
define settings_stamp
$(STAMP_DIR)/$(1).vars: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') | cmp -s - $$@ || \
	  printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') > $$@
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------ constraints
# The SDC of a mode sources the common part of its level.
SDC_SOURCES     = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))common/$(DESIGN_NAME).sdc)

# ------------------------------------------------------------ synthesis
SYNTH_NETLIST   = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_SETTINGS  = DESIGN_NAME VERILOG_FILES LIB_FILES DONT_USE_CELLS TECH_LEF \
                  SC_LEF ADDITIONAL_LEFS SYNTH_BLACKBOXES NUM_CORES $(SYNTH_EXTRA_SETTINGS)

$(eval $(call settings_stamp,synth,$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(call stamps,$(VERILOG_FILES) $(SDC_SOURCES) $(VIEW_FILES) tools/synth.tcl) \
                  $(STAMP_DIR)/synth.vars
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/synth.run.json
	/usr/bin/time -f "synth %e s %M kB" -o $(SYNTH_DIR)/synth.time \
	  $(SYNTH_EXE) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/$(DESIGN_NAME).cells.rpt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------ stock flow
# The layout runs the steps of OpenROAD-flow-scripts' own Makefile, one
# do- target at a time, with the project's scripts as its hooks. Make here
# decides what to rerun from the content of each step's inputs, since the
# stock Makefile goes by dates. The platform's settings are overridden on
# the command line where they would add to the level's own: its library
# list takes the fast corner, its LEF list the other Vt, and its dont-use
# list lacks the flop bars. It runs serial (-j 1), also under a parallel
# make, since the steps of a stage follow one another.
ORFS_HOME       = $(FLOW_HOME)
ORFS_OBJECTS    = $(BUILD_DIR)/objects
ORFS            = timeout $(STAGE_TIMEOUT) $(MAKE) -j 1 --no-print-directory -f $(ORFS_HOME)/Makefile \
                  DESIGN_CONFIG=$(abspath $(DESIGN_CONFIG)) WORK_HOME=$(abspath $(BUILD_DIR)) \
                  RESULTS_DIR=$(abspath $(RESULTS_DIR)) LOG_DIR=$(abspath $(LOG_DIR)) \
                  REPORTS_DIR=$(abspath $(REPORTS_DIR)) OBJECTS_DIR=$(abspath $(ORFS_OBJECTS)) \
                  OPENROAD_EXE=$(OPENROAD_EXE) PYTHON_EXE=$(PYTHON_EXE) KEEP_VARS=1 \
                  CORNERS="ss ff" SS_LIB_FILES="$(LIB_FILES)" FF_LIB_FILES="$(FAST_LIB_FILES)" \
                  LIB_FILES="$(LIB_FILES)" ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
                  DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Steps switched off where a hook does the work, or where the level has no
# use for them: the floorplan's setup repair before placement, the stock
# port buffers, repair behind the tree and on global routes, antenna
# repair (the kit has no antenna rules), density fill and the IR report of
# the final step, which sign-off measures with the bumps as sources.
export KEEP_VARS                     = 1
export REMOVE_ABC_BUFFERS            = 1
export SKIP_REPAIR_TIE_FANOUT        = 1
export DONT_BUFFER_PORTS             = 1
export SKIP_CTS_REPAIR_TIMING        = 1
export SKIP_INCREMENTAL_REPAIR       = 1
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export USE_FILL                      = 0
export PWR_NETS_VOLTAGES             =
export GND_NETS_VOLTAGES             =

ORFS_SETTINGS   = DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES FAST_LIB_FILES \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS \
                  SET_RC_TCL NUM_CORES KEEP_VARS
# Scripts that the hooks source, and the constraints read again behind
# the tree.
MODE_HOOKS      = $(FLOW_DIR)/common/constraints.tcl \
                  $(wildcard $(FLOW_DIR)/$(DESIGN_NAME)/modes.tcl $(FLOW_DIR)/$(DESIGN_NAME)/port_hold_margin.tcl)

# $(1) result, $(2) input, $(3) do- targets, $(4) settings read, $(5)
# scripts read beside the hooks that $(4) names.
define orfs_step
$(eval $(call settings_stamp,$(1),$(ORFS_SETTINGS) $(4)))

$(RESULTS_DIR)/$(1).odb: $(call stamps,$(2) $(foreach v,$(filter %_TCL,$(4)),$($(v))) $(5) \
                           $(SDC_SOURCES) $(VIEW_FILES) $(CLOCKED_INPUTS)) \
                         $(STAMP_DIR)/$(1).vars
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	@echo "stage $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(LOG_DIR)/$(1).time \
	  $(ORFS) $(3) > $(LOG_DIR)/$(1).make.log 2>&1 || \
	  { tail -30 $(LOG_DIR)/$(1).make.log; exit 1; }
endef

# ------------------------------------------------------------ netlist and constraints
# The synthesized netlist goes in as the stock flow's synthesis result. The
# constraints go in as a file that sources the mode's SDC in place, so
# that it finds its common part beside it.
$(RESULTS_DIR)/1_2_yosys.v: $(call stamps,$(SYNTH_NETLIST))
	@mkdir -p $(@D)
	cp $(SYNTH_NETLIST) $@

$(RESULTS_DIR)/1_2_yosys.sdc: $(call stamps,$(SDC_SOURCES))
	@mkdir -p $(@D)
	echo "source $(abspath $(SDC_FILE))" > $@

$(eval $(call orfs_step,1_synth,$(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc,do-1_synth,,))

# ------------------------------------------------------------ floorplan
FLOORPLAN_STEPS = do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
                  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(eval $(call orfs_step,2_floorplan,$(RESULTS_DIR)/1_synth.odb,$(FLOORPLAN_STEPS),\
  DIE_AREA CORE_AREA PLACE_SITE MAKE_TRACKS FASTROUTE_TCL ROUTING_ADJUSTMENT FOOTPRINT_TCL \
  MACRO_PLACEMENT_TCL TAPCELL_TCL PDN_TCL POST_PDN_TCL POST_FLOORPLAN_TCL IO_PLACER_H IO_PLACER_V \
  TAP_CELL_NAME TAPCELL_DISTANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y FLOP_CELL SCAN_CELL \
  SCAN_ENABLE SCAN_EXCLUDE SCAN_CHAINS SCAN_IN SCAN_OUT BANK_SRAM BANK_GAP \
  $(FLOORPLAN_SETTINGS) $(PINS_SETTINGS) $(MACROS_SETTINGS) $(PDN_SETTINGS),\
  $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl $(FLOW_DIR)/common/scan_swap.tcl))

.PHONY: floorplan
floorplan: $(RESULTS_DIR)/2_floorplan.odb

# ------------------------------------------------------------ placement
# Global placement without pins is skipped by the stock step, since every
# pin is placed with the floorplan.
$(eval $(call orfs_step,3_3_place_gp,$(RESULTS_DIR)/2_floorplan.odb,\
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,\
  PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN POST_GLOBAL_PLACE_TCL SCAN_CELL \
  SCAN_CHAINS SCAN_IN SCAN_OUT $(SCAN_STITCH_SETTINGS),))
$(eval $(call orfs_step,3_4_place_resized,$(RESULTS_DIR)/3_3_place_gp.odb,do-3_4_place_resized,\
  PRE_RESIZE_TCL POST_RESIZE_TCL PORT_BUFFER CLOCK_PORT $(RESIZE_SETTINGS),))
$(eval $(call orfs_step,3_place,$(RESULTS_DIR)/3_4_place_resized.odb,\
  do-3_5_place_dp do-3_place do-3_place.sdc,\
  PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL ENABLE_DPO,))

# The placed design as DEF and netlist, for the checks, the pictures and
# sign-off's early run.
$(RESULTS_DIR)/3_place.def: $(call stamps,$(RESULTS_DIR)/3_place.odb $(FLOW_DIR)/common/write_def.tcl)
	STAGE_INPUT=$(RESULTS_DIR)/3_place.odb STAGE_OUTPUT=$(basename $@) \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(FLOW_DIR)/common/write_def.tcl \
	  > $(LOG_DIR)/3_place.def.log 2>&1 || { tail -20 $(LOG_DIR)/3_place.def.log; exit 1; }
$(RESULTS_DIR)/3_place.v: $(RESULTS_DIR)/3_place.def ;

.PHONY: place
place: $(BUILD_DIR)/place/$(DESIGN_NAME).def

$(BUILD_DIR)/place/$(DESIGN_NAME).def: $(RESULTS_DIR)/3_place.def
	@mkdir -p $(@D)
	cp $(RESULTS_DIR)/3_place.def $@
	cp $(RESULTS_DIR)/3_place.v $(@D)/$(DESIGN_NAME).v

# ------------------------------------------------------------ placement reports
STAGE_COMMON    = $(FLOW_DIR)/common/open.tcl
PLACE_REPORT    = $(REPORTS_DIR)/3_place.rpt
PLACE_IMAGE     = $(REPORTS_DIR)/3_place.png

$(PLACE_REPORT): $(call stamps,$(RESULTS_DIR)/3_place.odb $(SDC_SOURCES) $(STAGE_COMMON) \
                  $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/report_place.tcl)
	@mkdir -p $(REPORTS_DIR)
	STAGE=3_place STAGE_INPUT=$(RESULTS_DIR)/3_place.odb \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit \
	  $(FLOW_DIR)/common/report.tcl > $(LOG_DIR)/3_4_report.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/3_4_report.log; exit 1; }
	@cat $(wildcard $(SYNTH_DIR)/synth.time $(foreach s,1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 3_place,$(LOG_DIR)/$(s).time)) \
	  > $(REPORTS_DIR)/run_times.txt
	@cat $@ $(REPORTS_DIR)/run_times.txt

$(PLACE_IMAGE): $(call stamps,$(RESULTS_DIR)/3_place.def $(PICTURE_SCRIPT))
	@mkdir -p $(REPORTS_DIR)
	@rm -f $@
	STAGE_INPUT=$(RESULTS_DIR)/3_place.def IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_EXE) -no_init -no_splash -exit $(PICTURE_SCRIPT) \
	  > $(LOG_DIR)/3_4_picture.log 2>&1 || { tail -20 $(LOG_DIR)/3_4_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; tail -5 $(LOG_DIR)/3_4_picture.log; exit 1; }

.PHONY: place-report
place-report: $(PLACE_REPORT) $(PLACE_IMAGE) $(BUILD_DIR)/place/$(DESIGN_NAME).def

# ------------------------------------------------------------ clock tree and routing
# The hooks read the constraints again behind the tree, so that the port
# budgets count from the mean clock arrival, and time the test modes beside
# the functional one where the level has them.
$(eval $(call orfs_step,4_cts,$(RESULTS_DIR)/3_place.odb,do-4_1_cts do-4_cts,\
  PRE_CTS_TCL POST_CTS_TCL CTS_ARGS CLOCK_PORT SCAN_CELL SCAN_IN CTS_BUF_CELL CTS_WIRE_LAYER \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN $(CTS_SETTINGS) $(POST_CTS_SETTINGS),\
  $(FLOW_DIR)/common/scan_order.tcl $(MODE_HOOKS)))
$(eval $(call orfs_step,5_1_grt,$(RESULTS_DIR)/4_cts.odb,do-5_1_grt,\
  POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS ROUTE_HOLD_MARGIN $(GLOBAL_ROUTE_SETTINGS),\
  $(ROUTE_OVERFLOW_TCL) $(MODE_HOOKS)))
$(eval $(call orfs_step,5_2_route,$(RESULTS_DIR)/5_1_grt.odb,do-5_2_route,\
  PRE_DETAIL_ROUTE_TCL ROUTE_SETUP_LIMIT DETAILED_ROUTE_ARGS,))
$(eval $(call orfs_step,5_3_fillcell,$(RESULTS_DIR)/5_2_route.odb,do-5_3_fillcell,\
  FILL_CELLS POST_FILLCELL_TCL,))

# The tree builder's own limits; without a bound on skew it spends skew on
# timing. A level's hook may add to them.
export CTS_ARGS     = -root_buf $(CTS_BUF_CELL) -buf_list $(CTS_BUF_CELL) \
                      -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# The global router's summary of overflow, read by the top's route hook.
export ROUTE_OVERFLOW_TCL = tools/route_overflow.tcl
export GLOBAL_ROUTE_ARGS  = -verbose

# Hold repair also keeps slack in hand at ends that already meet the
# margin unless told not to. On the top's global routes that took 2,315
# cells for 142 failing ends, against 106 with the option (run r09).
export HOLD_REPAIR_ARGS = -hold_missed_only

# ------------------------------------------------------------ ECO
# A level that names ECO_TCL gets a stage of its own on the routed and
# filled database, between the stock route and finish steps, since the
# stock flow has no step that times extracted wires before the final one.
# The wires are extracted in a session of their own, as extraction drops
# the router's patches from the database in memory.
CLOCKED_COMMON  = $(FLOW_DIR)/common/stage_corners.tcl $(FLOW_DIR)/common/open_corners.tcl \
                  $(FLOW_DIR)/common/save.tcl

# ------------------------------------------------------------ functional ECO
# A level that names FUNCTIONAL_ECO_TCL starts from another level's routed
# database (ECO_BASE_DIR) and its own synthesis of the patched RTL. The
# patch holds the changed fan-in cones, found by comparing the two
# synthesized netlists, and the stage applies it to the base, places and
# routes the new cells, and fills. Its result takes the place of the stock
# routed and filled database, and the ECO stage below follows.
ifneq ($(FUNCTIONAL_ECO_TCL),)
ECO_INPUT_STAGE = 5_3_eco1
ECO_PATCH       = $(RESULTS_DIR)/5_3_eco1.patch.tcl
ECO_BASE_ODB    = $(ECO_BASE_DIR)/results/6_final.odb
ECO_BASE_DEF    = $(ECO_BASE_DIR)/results/6_final.def
ECO_BASE_SYNTH  = $(ECO_BASE_DIR)/synth/$(DESIGN_NAME).v
# A base made by a swap, spare or metal-only stage has no clock-tree or
# route step of its own; its level names the one whose files it keeps.
ECO_BASE_STEPS_DIR ?= $(ECO_BASE_DIR)
ECO_PATCH_LIBS  = $(filter-out %fakeram_256x128.lib %$(PARTITION_CELL)_ss.lib,$(LIB_FILES))
export ECO_PATCH

# Names of the patch's gates and nets begin with the ECO's own prefix.
ECO_PREFIX     ?= eco1_
export ECO_PREFIX

# Registers whose inputs the RTL change reaches in a way that random
# patterns can miss are named to the patch.
# Registers whose cones synthesis rebuilt from other sources, with the
# same values, are named so that the patch keeps them.
# New cells can be drawn to base registers, macros and ports alone, since
# a gate of the new netlist names another cell of the base.
ECO_CHANGED    ?=
ECO_SAME       ?=
ECO_PLACE_BY_REGISTERS ?= 0
$(eval $(call settings_stamp,5_3_eco1.patch,ECO_ANCHOR ECO_PREFIX ECO_CHANGED ECO_SAME \
  ECO_PLACE_BY_REGISTERS SYNTH_DONT_TOUCH))

$(ECO_PATCH): $(call stamps,$(SYNTH_NETLIST) $(ECO_BASE_SYNTH) $(ECO_BASE_DEF) $(ECO_PATCH_SCRIPT)) \
              $(STAMP_DIR)/5_3_eco1.patch.vars
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR)
	@echo "patch $(notdir $@)"
	@$(PYTHON_EXE) $(ECO_PATCH_SCRIPT) --base $(ECO_BASE_SYNTH) --new $(SYNTH_NETLIST) --def $(ECO_BASE_DEF) \
	  --liberty $(ECO_PATCH_LIBS) --keep $(foreach cell,$(SYNTH_DONT_TOUCH),'$(subst *,.*,$(subst .,\.,$(cell)))') \
	  --anchor '$(ECO_ANCHOR)' --prefix $(ECO_PREFIX) $(if $(ECO_CHANGED),--changed $(foreach cell,$(ECO_CHANGED),'$(cell)')) \
	  $(if $(ECO_SAME),--same $(foreach cell,$(ECO_SAME),'$(cell)')) \
	  $(if $(filter-out 0,$(ECO_PLACE_BY_REGISTERS)),--registers-only) \
	  --output $@ --summary $(REPORTS_DIR)/5_3_eco1.patch.txt

$(RESULTS_DIR)/4_cts.port_hold_margin: $(call stamps,$(ECO_BASE_STEPS_DIR)/results/4_cts.port_hold_margin)
	@mkdir -p $(@D)
	cp $(ECO_BASE_STEPS_DIR)/results/4_cts.port_hold_margin $@

# Free sites kept beside each new cell of the patch, in sites, and the
# buffer that takes the patch's loads off a base register's net, if any.
ECO_CELL_PADDING ?= 0
ECO_TAP_CELL     ?=
export ECO_CELL_PADDING ECO_TAP_CELL

$(eval $(call settings_stamp,5_3_eco1,$(ORFS_SETTINGS) ECO_SETUP_MARGIN ECO_CELL_PADDING ECO_TAP_CELL FILL_CELLS \
  $(ECO_SETTINGS)))

$(RESULTS_DIR)/5_3_eco1.odb: $(call stamps,$(ECO_BASE_ODB) $(ECO_PATCH) $(FUNCTIONAL_ECO_TCL) \
                               $(RESULTS_DIR)/4_cts.port_hold_margin \
                               $(CLOCKED_COMMON) $(MODE_HOOKS) $(SDC_SOURCES) $(VIEW_FILES) $(CLOCKED_INPUTS)) \
                             $(STAMP_DIR)/5_3_eco1.vars
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "stage 5_3_eco1"
	@STAGE=5_3_eco1 STAGE_INPUT=$(ECO_BASE_ODB) STAGE_TCL=$(FUNCTIONAL_ECO_TCL) CLOCK_TREE_BUILT=1 \
	  /usr/bin/time -f "5_3_eco1 %e s %M kB" -o $(LOG_DIR)/5_3_eco1.time \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD_EXE) \
	  -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_DIR)/common/stage_corners.tcl \
	  > $(LOG_DIR)/5_3_eco1.log 2>&1 || { tail -30 $(LOG_DIR)/5_3_eco1.log; exit 1; }
	@grep "^eco" $(LOG_DIR)/5_3_eco1.log
# The stock finish step takes the constraints of the global route step.
$(RESULTS_DIR)/5_1_grt.sdc: $(call stamps,$(ECO_BASE_STEPS_DIR)/results/5_1_grt.sdc)
	@mkdir -p $(@D)
	cp $(ECO_BASE_STEPS_DIR)/results/5_1_grt.sdc $@

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/5_1_grt.sdc
else
ECO_INPUT_STAGE = 5_3_fillcell
endif

ifneq ($(ECO_TCL),)
ROUTED_STAGE    = 5_4_eco
ECO_SPEF        = $(RESULTS_DIR)/$(ECO_INPUT_STAGE).extracted.spef
export ECO_SPEF ECO_INPUT_STAGE

$(ECO_SPEF): $(call stamps,$(RESULTS_DIR)/$(ECO_INPUT_STAGE).odb $(FLOW_DIR)/common/extract.tcl)
	@echo "extract $(ECO_INPUT_STAGE)"
	@STAGE_INPUT=$(RESULTS_DIR)/$(ECO_INPUT_STAGE).odb SPEF_OUTPUT=$@ \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_DIR)/common/extract.tcl \
	  > $(LOG_DIR)/$(ECO_INPUT_STAGE)_extract.log 2>&1 || { tail -20 $(LOG_DIR)/$(ECO_INPUT_STAGE)_extract.log; exit 1; }

# The closing stage buffers new nets against the slew limit, and holds the
# base's nets through its timing repair, only where a level asks for it.
ECO_REPAIR_DESIGN   ?= 0
ECO_REPAIR_OWN_NETS ?= 0
export ECO_REPAIR_DESIGN ECO_REPAIR_OWN_NETS

$(eval $(call settings_stamp,5_4_eco,$(ORFS_SETTINGS) ECO_HOLD_MARGIN FILL_CELLS $(ECO_SETTINGS) \
  $(if $(FUNCTIONAL_ECO_TCL),ECO_SETUP_MARGIN ECO_REPAIR_DESIGN $(if $(filter-out 0,$(ECO_REPAIR_OWN_NETS)),ECO_REPAIR_OWN_NETS))))

$(RESULTS_DIR)/5_4_eco.odb: $(call stamps,$(RESULTS_DIR)/$(ECO_INPUT_STAGE).odb $(ECO_SPEF) $(ECO_TCL) \
                              $(CLOCKED_COMMON) $(MODE_HOOKS) $(SDC_SOURCES) $(VIEW_FILES) $(CLOCKED_INPUTS)) \
                            $(STAMP_DIR)/5_4_eco.vars
	@echo "stage 5_4_eco"
	@STAGE=5_4_eco STAGE_INPUT=$(RESULTS_DIR)/$(ECO_INPUT_STAGE).odb STAGE_TCL=$(ECO_TCL) CLOCK_TREE_BUILT=1 \
	  /usr/bin/time -f "5_4_eco %e s %M kB" -o $(LOG_DIR)/5_4_eco.time \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD_EXE) \
	  -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_DIR)/common/stage_corners.tcl \
	  > $(LOG_DIR)/5_4_eco.log 2>&1 || { tail -30 $(LOG_DIR)/5_4_eco.log; exit 1; }
else
ROUTED_STAGE    = 5_3_fillcell
endif

# ------------------------------------------------------------ threshold-voltage swap
# A level that names VT_SWAP_TCL starts from another level's final
# database (VT_SWAP_BASE_DIR) and only swaps cells to other flavors of
# their footprint, judged on that level's sign-off wires (VT_SWAP_SPEF_DIR),
# which the swap leaves as they are. Its result is the final stage.
ifneq ($(VT_SWAP_TCL),)
VT_SWAP_BASE_ODB = $(VT_SWAP_BASE_DIR)/results/6_final.odb
export VT_SWAP_SPEF_DIR PORT_HOLD_MARGIN_FILE VT_SWAP_KEEP_PORTS VT_SWAP_RECOVER

$(eval $(call settings_stamp,6_final,$(ORFS_SETTINGS) VT_SWAP_THRESHOLDS VT_SWAP_SETUP_FLOOR \
  VT_SWAP_HOLD_FLOOR VT_SWAP_KEEP_PORTS VT_SWAP_RECOVER TEST_MODES))

$(RESULTS_DIR)/6_final.odb: $(call stamps,$(VT_SWAP_BASE_ODB) $(VT_SWAP_SPEF_DIR)/SS.spef \
                              $(VT_SWAP_SPEF_DIR)/FF.spef $(VT_SWAP_TCL) $(PORT_HOLD_MARGIN_FILE) \
                              $(CLOCKED_COMMON) $(MODE_HOOKS) $(SDC_SOURCES) $(VIEW_FILES) $(CLOCKED_INPUTS)) \
                            $(STAMP_DIR)/6_final.vars
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	@echo "stage 6_final (swap)"
	@STAGE=6_final STAGE_INPUT=$(VT_SWAP_BASE_ODB) STAGE_TCL=$(VT_SWAP_TCL) CLOCK_TREE_BUILT=1 \
	  /usr/bin/time -f "6_final %e s %M kB" -o $(LOG_DIR)/6_final.time \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD_EXE) \
	  -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_DIR)/common/stage_corners.tcl \
	  > $(LOG_DIR)/6_final.log 2>&1 || { tail -30 $(LOG_DIR)/6_final.log; exit 1; }
	@grep "^swap" $(LOG_DIR)/6_final.log
else ifneq ($(METAL_ECO_TCL),)
# ------------------------------------------------------------ metal-only ECO
# A level that names METAL_ECO_TCL starts from another level's final
# database (METAL_ECO_BASE_DIR) and connects a hand patch
# (METAL_ECO_PATCH) on its spare cells; the change list is routed again.
# Its result is the final stage.
METAL_ECO_BASE_ODB = $(METAL_ECO_BASE_DIR)/results/6_final.odb
export METAL_ECO_PATCH

$(eval $(call settings_stamp,6_final,$(ORFS_SETTINGS)))

$(RESULTS_DIR)/6_final.odb: $(call stamps,$(METAL_ECO_BASE_ODB) $(METAL_ECO_TCL) $(METAL_ECO_PATCH) \
                              $(FLOW_DIR)/common/save.tcl) $(STAMP_DIR)/6_final.vars
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	@echo "stage 6_final (metal ECO)"
	@STAGE=6_final STAGE_INPUT=$(METAL_ECO_BASE_ODB) \
	  /usr/bin/time -f "6_final %e s %M kB" -o $(LOG_DIR)/6_final.time \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD_EXE) \
	  -no_init -no_splash -threads $(NUM_CORES) -exit $(METAL_ECO_TCL) \
	  > $(LOG_DIR)/6_final.log 2>&1 || { tail -30 $(LOG_DIR)/6_final.log; exit 1; }
	@grep "^eco4" $(LOG_DIR)/6_final.log
else ifneq ($(SPARE_TCL),)
# ------------------------------------------------------------ spare cells
# A level that names SPARE_TCL starts from another level's final database
# (SPARE_BASE_DIR) and adds spare groups in its free sites, by a plan
# written from that level's final DEF. Only the new tie nets are routed.
# Its result is the final stage.
SPARE_BASE_ODB  = $(SPARE_BASE_DIR)/results/6_final.odb
SPARE_BASE_DEF  = $(SPARE_BASE_DIR)/final/$(DESIGN_NAME).def
SPARE_PLAN      = $(RESULTS_DIR)/6_final.spare_plan.tcl
SPARE_LEFS      = $(SC_LEF) $(ADDITIONAL_LEFS)
export SPARE_PLAN

$(eval $(call settings_stamp,spare_plan,SPARE_BAR SPARE_MARGIN SPARE_GROUPS SPARE_MIX SPARE_TIES \
  SPARE_FLAVOR SPARE_LEFS))

$(SPARE_PLAN): $(call stamps,$(SPARE_BASE_DEF) $(FLOW_DIR)/common/spare_plan.py \
                 $(FLOW_DIR)/common/scan_description.py $(SPARE_LEFS)) $(STAMP_DIR)/spare_plan.vars
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR)
	@echo "plan $(notdir $@)"
	@$(PYTHON_EXE) $(FLOW_DIR)/common/spare_plan.py --def $(SPARE_BASE_DEF) --lef $(SPARE_LEFS) \
	  --bar $(SPARE_BAR) --margin $(SPARE_MARGIN) --groups $(SPARE_GROUPS) --mix $(SPARE_MIX) \
	  --ties $(SPARE_TIES) --flavor $(SPARE_FLAVOR) --output $@ \
	  > $(LOG_DIR)/6_final_plan.log 2>&1 || { tail -20 $(LOG_DIR)/6_final_plan.log; rm -f $@; exit 1; }
	@tail -2 $(LOG_DIR)/6_final_plan.log

$(eval $(call settings_stamp,6_final,$(ORFS_SETTINGS)))

$(RESULTS_DIR)/6_final.odb: $(call stamps,$(SPARE_BASE_ODB) $(SPARE_PLAN) $(SPARE_TCL) $(FLOW_DIR)/common/save.tcl) \
                            $(STAMP_DIR)/6_final.vars
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	@echo "stage 6_final (spares)"
	@STAGE=6_final STAGE_INPUT=$(SPARE_BASE_ODB) \
	  /usr/bin/time -f "6_final %e s %M kB" -o $(LOG_DIR)/6_final.time \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD_EXE) \
	  -no_init -no_splash -threads $(NUM_CORES) -exit $(SPARE_TCL) \
	  > $(LOG_DIR)/6_final.log 2>&1 || { tail -30 $(LOG_DIR)/6_final.log; exit 1; }
	@grep "^spare" $(LOG_DIR)/6_final.log
else
# The stock finish step takes 5_route.odb, which is the last routed stage.
$(eval $(call orfs_step,6_final,$(RESULTS_DIR)/$(ROUTED_STAGE).odb,\
  do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,,))
$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/5_route.odb

$(RESULTS_DIR)/5_route.odb: $(call stamps,$(RESULTS_DIR)/$(ROUTED_STAGE).odb)
	cp $(RESULTS_DIR)/$(ROUTED_STAGE).odb $@
endif

$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v: $(RESULTS_DIR)/6_final.odb ;

# ------------------------------------------------------------ spare trial
# A metal-only change with spares (SPARE_TRIAL_TCL) on a scratch copy of
# the final database, written to TRIAL_DIR and never released.
TRIAL_DIR       = build/spare_trial

.PHONY: spare-trial
spare-trial: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(TRIAL_DIR)
	@TRIAL_DIR=$(TRIAL_DIR) STAGE_INPUT=$(RESULTS_DIR)/6_final.odb \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(SPARE_TRIAL_TCL) \
	  > $(TRIAL_DIR)/trial.log 2>&1 || { tail -30 $(TRIAL_DIR)/trial.log; exit 1; }
	@grep "^trial" $(TRIAL_DIR)/trial.log

FINAL_STAGE     = 6_final
CTS_STEPS       = 4_cts
ROUTE_STEPS     = $(if $(VT_SWAP_TCL)$(SPARE_TCL)$(METAL_ECO_TCL),,$(if $(FUNCTIONAL_ECO_TCL),5_3_eco1,5_1_grt 5_2_route 5_3_fillcell) \
                  $(if $(ECO_TCL),5_4_eco)) 6_final

.PHONY: cts route
cts: $(RESULTS_DIR)/4_cts.odb
route: $(BUILD_DIR)/final/$(DESIGN_NAME).def

# routed design under the names that sign-off reads
$(BUILD_DIR)/final/$(DESIGN_NAME).def: $(RESULTS_DIR)/$(FINAL_STAGE).odb
	@mkdir -p $(@D)
	cp $(RESULTS_DIR)/$(FINAL_STAGE).def $@
	cp $(RESULTS_DIR)/$(FINAL_STAGE).v $(@D)/$(DESIGN_NAME).v

# ------------------------------------------------------------ routed reports
# Timing on extracted wires at both corners, written from the final
# database in a session that saves nothing, since extraction drops the
# router's patches.
ROUTE_REPORT    = $(REPORTS_DIR)/$(FINAL_STAGE).rpt
ROUTE_IMAGE     = $(REPORTS_DIR)/$(FINAL_STAGE).png

$(ROUTE_REPORT): $(call stamps,$(RESULTS_DIR)/$(FINAL_STAGE).odb $(SDC_SOURCES) $(CLOCKED_COMMON) \
                  $(FLOW_DIR)/common/report_route.tcl)
	@mkdir -p $(REPORTS_DIR)
	STAGE=$(FINAL_STAGE) STAGE_INPUT=$(RESULTS_DIR)/$(FINAL_STAGE).odb CLOCK_TREE_BUILT=1 \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit \
	  $(FLOW_DIR)/common/report_route.tcl > $(LOG_DIR)/$(FINAL_STAGE)_report.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/$(FINAL_STAGE)_report.log; exit 1; }
	@cat $(wildcard $(foreach s,$(CTS_STEPS) $(ROUTE_STEPS),$(LOG_DIR)/$(s).time)) \
	  > $(REPORTS_DIR)/route_times.txt
	@cat $@ $(REPORTS_DIR)/route_times.txt

$(ROUTE_IMAGE): $(call stamps,$(RESULTS_DIR)/$(FINAL_STAGE).def $(PICTURE_SCRIPT))
	@mkdir -p $(REPORTS_DIR)
	@rm -f $@
	STAGE_INPUT=$(RESULTS_DIR)/$(FINAL_STAGE).def IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_EXE) -no_init -no_splash -exit $(PICTURE_SCRIPT) \
	  > $(LOG_DIR)/$(FINAL_STAGE)_picture.log 2>&1 || { tail -20 $(LOG_DIR)/$(FINAL_STAGE)_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; tail -5 $(LOG_DIR)/$(FINAL_STAGE)_picture.log; exit 1; }

.PHONY: route-report
route-report: $(ROUTE_REPORT) $(ROUTE_IMAGE) $(BUILD_DIR)/final/$(DESIGN_NAME).def

# ------------------------------------------------------------ GDS
# The final DEF streamed with the platform's layer map and merged with the
# cell layouts; cells without a layout (GDS_ALLOW_EMPTY) stay empty.
GDS_FILE        = $(BUILD_DIR)/final/$(DESIGN_NAME).gds

$(eval $(call settings_stamp,gds,TECH_LEF SC_LEF ADDITIONAL_LEFS KLAYOUT_TECH_FILE GDS_FILES GDS_ALLOW_EMPTY))

$(GDS_FILE): $(call stamps,$(RESULTS_DIR)/$(FINAL_STAGE).def $(FLOW_DIR)/common/gds.py $(KLAYOUT_TECH_FILE) \
               $(GDS_FILES)) $(STAMP_DIR)/gds.vars
	@mkdir -p $(@D) $(LOG_DIR)
	/usr/bin/time -f "gds %e s %M kB" -o $(LOG_DIR)/gds.time \
	  $(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $(RESULTS_DIR)/$(FINAL_STAGE).def \
	  --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(GDS_FILES) --allow-empty $(GDS_ALLOW_EMPTY) --output $@ \
	  > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@tail -3 $(LOG_DIR)/gds.log

.PHONY: gds
gds: $(BUILD_DIR)/final/$(DESIGN_NAME).def $(GDS_FILE)

# ------------------------------------------------------------ block views
# LEF abstract, netlist, GDS and a Liberty view for each corner, written
# from the final routed database for the level above. Each corner has a
# session of its own, or every view takes the slow clock-to-output. The SDC
# is a copy without set_driving_cell, which would count the port driver
# into every arc. Clocks are propagated and wires extracted. The typical
# view serves sign-off's power and drop at the level above.
VIEW_DIR        = $(BUILD_DIR)/views
VIEW_STAGE      = $(FINAL_STAGE)
VIEW_CORNERS    = ss ff tt
VIEW_SDC        = $(VIEW_DIR)/sdc/$(notdir $(SDC_FILE))
# A level that names VIEW_SPEF_DIR writes its Liberty views on those wires
# (sign-off's) with an SDC without derates, which the level above applies.
VIEW_LIB_SCRIPT = $(if $(VIEW_SPEF_DIR),$(FLOW_DIR)/common/spef_view.tcl,$(FLOW_DIR)/common/routed_view.tcl)
VIEW_SPEF_FILES = $(if $(VIEW_SPEF_DIR),$(foreach corner,SS FF TT,$(VIEW_SPEF_DIR)/$(corner).spef))
VIEW_SDC_DROP   = set_driving_cell$(if $(VIEW_SPEF_DIR),|set_timing_derate)
VIEW_SCRIPTS    = $(FLOW_DIR)/common/abstract.tcl $(VIEW_LIB_SCRIPT)
export VIEW_SPEF_DIR

# VIEW_CHECK_DERATE = 1 gives the Liberty view the partition's own derate
# on its check arcs (setup, hold, recovery, removal, pulse width, period),
# which no derate of the level above reaches, and keeps every delay arc
# without it, since the level above derates those once. The session writes
# a second model with the SDC's derates kept, and view_merge.py takes the
# check arcs from it. Levels without the setting keep their views as they
# were, and their stamps see no new input.
VIEW_CHECK_DERATE ?= 0
VIEW_MERGE        = $(if $(filter 1,$(VIEW_CHECK_DERATE)),$(FLOW_DIR)/common/view_merge.py)
VIEW_DERATED_SDC  = $(if $(VIEW_MERGE),$(VIEW_DIR)/sdc_derated/$(notdir $(SDC_FILE)))
VIEW_SETTINGS     = $(if $(or $(VIEW_MERGE),$(wildcard $(STAMP_DIR)/views.vars)),$(STAMP_DIR)/views.vars)
ifneq ($(VIEW_MERGE),)
ifeq ($(VIEW_SPEF_DIR),)
$(error VIEW_CHECK_DERATE = 1 needs the views on sign-off's wires (VIEW_SPEF_DIR))
endif
endif

$(eval $(call settings_stamp,views,VIEW_CHECK_DERATE))

# VIEW_EXACT_ARCS = 1 writes a view of each mode in VIEW_MODES into its own
# folder (views/<mode>), with every setup and hold table taken from the
# timer's own path ends in the session that writes it (view_arcs.tcl). The
# model writer's setup arcs were seen up to 12 ps below those path ends.
# The views of the level's own SDC mode are also copied to the usual paths,
# which sign-off reads at the level above.
VIEW_EXACT_ARCS  ?= 0
VIEW_MODES       ?=
VIEW_OWN_MODE     = $(patsubst $(DESIGN_NAME).%.sdc,%,$(notdir $(SDC_FILE)))
VIEW_MODE_SDC     = $(dir $(SDC_FILE))$(DESIGN_NAME).$(1).sdc
# The view sessions take sign-off's delay model from the tool's settings.
export VIEW_TIMING_TCL = tools/view_timing.tcl
VIEW_ARCS_FILES   = $(FLOW_DIR)/common/view_arcs.tcl $(FLOW_DIR)/common/view_arcs.py $(FLOW_DIR)/common/view_merge.py \
                    $(VIEW_TIMING_TCL)
VIEW_MODE_LIBS    = $(if $(filter 1,$(VIEW_EXACT_ARCS)),$(foreach mode,$(VIEW_MODES),\
                      $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(mode)/$(DESIGN_NAME)_$(corner).lib)))
VIEW_ARCS_SETTINGS = $(if $(or $(filter 1,$(VIEW_EXACT_ARCS)),$(wildcard $(STAMP_DIR)/view_arcs.vars)),\
                       $(STAMP_DIR)/view_arcs.vars)
VIEW_LIB_LOGS     = $(if $(filter 1,$(VIEW_EXACT_ARCS)),\
                      $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(LOG_DIR)/views_$(mode)_$(corner).log)),\
                      $(foreach corner,$(VIEW_CORNERS),$(LOG_DIR)/views_$(corner).log))
ifeq ($(VIEW_EXACT_ARCS),1)
ifeq ($(VIEW_MERGE),)
$(error VIEW_EXACT_ARCS = 1 needs VIEW_CHECK_DERATE = 1)
endif
ifeq ($(filter $(VIEW_OWN_MODE),$(VIEW_MODES)),)
$(error VIEW_MODES must hold the mode of $(SDC_FILE), $(VIEW_OWN_MODE))
endif
endif

$(eval $(call settings_stamp,view_arcs,VIEW_EXACT_ARCS VIEW_MODES))
LIB_FILES_ss    = $(LIB_FILES)
LIB_FILES_ff    = $(subst _ss.lib,_ff.lib,$(subst _SS_,_FF_,$(LIB_FILES)))
LIB_FILES_tt    = $(subst _ss.lib,_tt.lib,$(subst _SS_,_TT_,$(LIB_FILES)))

$(VIEW_SDC): $(call stamps,$(SDC_SOURCES))
	@mkdir -p $(@D)
	@for source in $(SDC_SOURCES); do \
	  copy=$(VIEW_DIR)/sdc/$${source#$(dir $(SDC_FILE))}; mkdir -p $$(dirname $$copy); \
	  sed -E '/^[[:space:]]*($(VIEW_SDC_DROP))\b/d' $$source > $$copy; \
	done
	@if grep -rnE '$(VIEW_SDC_DROP)' $(VIEW_DIR)/sdc; then \
	  echo "$(VIEW_SDC_DROP) left in the view SDC"; rm -f $@; exit 1; fi

# The derated copy keeps every line but the port drivers, and must hold a
# derate.
$(VIEW_DIR)/sdc_derated/%.sdc: $(call stamps,$(SDC_SOURCES))
	@mkdir -p $(@D)
	@for source in $(SDC_SOURCES); do \
	  copy=$(@D)/$${source#$(dir $(SDC_FILE))}; mkdir -p $$(dirname $$copy); \
	  sed -E '/^[[:space:]]*set_driving_cell\b/d' $$source > $$copy; \
	done
	@if grep -rnE 'set_driving_cell' $(@D); then \
	  echo "set_driving_cell left in the derated view SDC"; rm -f $@; exit 1; fi
	@if ! grep -rqE '^[[:space:]]*set_timing_derate\b' $(@D); then \
	  echo "no set_timing_derate in $(SDC_SOURCES)"; rm -f $@; exit 1; fi

# A level fed only from bumps names no feed layer and keeps whole pins.
SUPPLY_FEED_LAYER ?=
export SUPPLY_FEED_LAYER

$(eval $(call settings_stamp,abstract,SUPPLY_FEED_LAYER))

$(VIEW_DIR)/$(DESIGN_NAME).lef: $(call stamps,$(RESULTS_DIR)/$(VIEW_STAGE).odb $(VIEW_SCRIPTS)) \
                                $(STAMP_DIR)/$(VIEW_STAGE).vars $(STAMP_DIR)/abstract.vars
	@mkdir -p $(@D) $(LOG_DIR)
	@echo "view $(notdir $@)"
	@STAGE_INPUT=$(RESULTS_DIR)/$(VIEW_STAGE).odb VIEW_DIR=$(VIEW_DIR) \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(FLOW_DIR)/common/abstract.tcl \
	  > $(LOG_DIR)/views_abstract.log 2>&1 || { tail -20 $(LOG_DIR)/views_abstract.log; exit 1; }

ifneq ($(VIEW_EXACT_ARCS),1)
$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_SDC) $(VIEW_DERATED_SDC) \
                                  $(call stamps,$(RESULTS_DIR)/$(VIEW_STAGE).odb $(VIEW_SCRIPTS) $(VIEW_SPEF_FILES) \
                                    $(VIEW_MERGE)) \
                                  $(STAMP_DIR)/$(VIEW_STAGE).vars $(VIEW_SETTINGS)
	@mkdir -p $(@D) $(LOG_DIR)
	@echo "view $(notdir $@)"
	@STAGE_INPUT=$(RESULTS_DIR)/$(VIEW_STAGE).odb VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* \
	  VIEW_SDC=$(VIEW_SDC) VIEW_DERATED_SDC=$(VIEW_DERATED_SDC) VIEW_LIB_FILES="$(LIB_FILES_$*)" \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(VIEW_LIB_SCRIPT) \
	  > $(LOG_DIR)/views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }
	$(if $(VIEW_MERGE),@$(PYTHON_EXE) $(VIEW_MERGE) --plain $(VIEW_DIR)/plain/$(notdir $@) \
	  --derated $(VIEW_DIR)/derated/$(notdir $@) --output $@ \
	  >> $(LOG_DIR)/views_$*.log 2>&1 || { tail -5 $(LOG_DIR)/views_$*.log; exit 1; })
else
$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_DIR)/$(VIEW_OWN_MODE)/$(DESIGN_NAME)_%.lib
	@mkdir -p $(VIEW_DIR)/extracted
	cp $(VIEW_SPEF_DIR)/$$(tr a-z A-Z <<< $*).spef $(VIEW_DIR)/extracted/$(DESIGN_NAME)_$*.spef
	cp $< $@
endif

# One mode's SDC copies, without port drivers and derates, and with the
# derates kept, and its views.
define view_mode
$(VIEW_DIR)/$(1)/sdc/$(DESIGN_NAME).$(1).sdc: $(call stamps,$(call VIEW_MODE_SDC,$(1)) $(filter-out $(SDC_FILE),$(SDC_SOURCES)))
	@mkdir -p $$(@D)/common
	@for source in $(call VIEW_MODE_SDC,$(1)) $(filter-out $(SDC_FILE),$(SDC_SOURCES)); do \
	  sed -E '/^[[:space:]]*($(VIEW_SDC_DROP))\b/d' $$$$source > $$(@D)/$$$${source#$(dir $(SDC_FILE))}; \
	done
	@if grep -rnE '$(VIEW_SDC_DROP)' $$(@D); then echo "$(VIEW_SDC_DROP) left in the view SDC"; rm -f $$@; exit 1; fi

$(VIEW_DIR)/$(1)/sdc_derated/$(DESIGN_NAME).$(1).sdc: $(call stamps,$(call VIEW_MODE_SDC,$(1)) $(filter-out $(SDC_FILE),$(SDC_SOURCES)))
	@mkdir -p $$(@D)/common
	@for source in $(call VIEW_MODE_SDC,$(1)) $(filter-out $(SDC_FILE),$(SDC_SOURCES)); do \
	  sed -E '/^[[:space:]]*set_driving_cell\b/d' $$$$source > $$(@D)/$$$${source#$(dir $(SDC_FILE))}; \
	done
	@if grep -rnE 'set_driving_cell' $$(@D); then echo "set_driving_cell left in the derated view SDC"; rm -f $$@; exit 1; fi
	@if ! grep -rqE '^[[:space:]]*set_timing_derate\b' $$(@D); then \
	  echo "no set_timing_derate in the $(1) constraints"; rm -f $$@; exit 1; fi

$(VIEW_DIR)/$(1)/$(DESIGN_NAME)_%.lib: $(VIEW_DIR)/$(1)/sdc/$(DESIGN_NAME).$(1).sdc \
                                       $(VIEW_DIR)/$(1)/sdc_derated/$(DESIGN_NAME).$(1).sdc \
                                       $(call stamps,$(RESULTS_DIR)/$(VIEW_STAGE).odb $(VIEW_ARCS_FILES) $(VIEW_SPEF_FILES)) \
                                       $(STAMP_DIR)/$(VIEW_STAGE).vars $(VIEW_SETTINGS) $(VIEW_ARCS_SETTINGS)
	@mkdir -p $$(@D)/derated_checks $(LOG_DIR)
	@echo "view $(1)/$$(notdir $$@)"
	@STAGE_INPUT=$(RESULTS_DIR)/$(VIEW_STAGE).odb VIEW_DIR=$$(@D) VIEW_CORNER=$$* VIEW_MODE=$(1) \
	  VIEW_SDC=$(VIEW_DIR)/$(1)/sdc/$(DESIGN_NAME).$(1).sdc \
	  VIEW_DERATED_SDC=$(VIEW_DIR)/$(1)/sdc_derated/$(DESIGN_NAME).$(1).sdc \
	  VIEW_LIB_FILES="$$(LIB_FILES_$$*)" VIEW_ARCS_PY=$(FLOW_DIR)/common/view_arcs.py PYTHON_EXE=$(PYTHON_EXE) \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_DIR)/common/view_arcs.tcl \
	  > $(LOG_DIR)/views_$(1)_$$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$(1)_$$*.log; exit 1; }
	@$(PYTHON_EXE) $(VIEW_MERGE) --plain $$(@D)/plain/$$(notdir $$@) --derated $$(@D)/derated/$$(notdir $$@) \
	  --output $$(@D)/derated_checks/$$(notdir $$@) >> $(LOG_DIR)/views_$(1)_$$*.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/views_$(1)_$$*.log; exit 1; }
	@$(PYTHON_EXE) $(FLOW_DIR)/common/view_arcs.py merge --model $$(@D)/derated_checks/$$(notdir $$@) \
	  --arcs $$(@D)/tables/$(DESIGN_NAME)_$$*.arcs --output $$@ >> $(LOG_DIR)/views_$(1)_$$*.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/views_$(1)_$$*.log; rm -f $$@; exit 1; }
endef

ifeq ($(VIEW_EXACT_ARCS),1)
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(mode))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval \
  $(VIEW_DIR)/$(mode)/$(DESIGN_NAME)_$(corner).lib: $(call stamps,$(filter $(BUILD_ROOT)/%,$(LIB_FILES_$(corner)))))))
endif

# A hardened block's view of the same corner counts like an input.
$(foreach corner,$(VIEW_CORNERS),$(eval \
  $(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib: $(call stamps,$(filter $(BUILD_ROOT)/%,$(LIB_FILES_$(corner))))))

$(VIEW_DIR)/$(DESIGN_NAME).gds: $(GDS_FILE)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(VIEW_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib) \
       $(VIEW_MODE_LIBS) $(VIEW_DIR)/$(DESIGN_NAME).gds
	@grep -h "^view" $(LOG_DIR)/views_abstract.log $(VIEW_LIB_LOGS)

# The Liberty views alone, for a finished level whose views are written
# again by another method into a folder of their own (VIEW_DIR, with
# STAMP_DIR and LOG_DIR beside them, and the final database taken as made).
.PHONY: liberty-views
liberty-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib) $(VIEW_MODE_LIBS)
	@grep -h "^view" $(VIEW_LIB_LOGS)

# ------------------------------------------------------------ clock report
# Insertion and spread of every clock at the registers of the routed level,
# by mode and corner, for the integration notes.
CLOCK_REPORTS   = $(foreach corner,$(VIEW_CORNERS),$(REPORTS_DIR)/clocks_$(corner).txt)

$(REPORTS_DIR)/clocks_%.txt: $(VIEW_DIR)/$(DESIGN_NAME)_%.lib tests/clock_report.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	@STAGE_INPUT=$(RESULTS_DIR)/$(VIEW_STAGE).odb REPORT_SPEF=$(VIEW_DIR)/extracted/$(DESIGN_NAME)_$*.spef \
	  REPORT_CORNER=$* REPORT_LIB_FILES="$(LIB_FILES_$*)" CLOCK_MODES="$(MODES)" REPORT_OUTPUT=$@ \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit tests/clock_report.tcl \
	  > $(LOG_DIR)/clocks_$*.log 2>&1 || { tail -20 $(LOG_DIR)/clocks_$*.log; exit 1; }

.PHONY: clock-report
clock-report: $(CLOCK_REPORTS)
	@cat $(CLOCK_REPORTS)

# ------------------------------------------------------------ timing by mode
# Placed timing of every mode at the slow and the fast corner, one session
# each, with ideal clocks and wires estimated from placement. The SRAMs
# have a typical view only, which both corners read. Hardened blocks are
# read through their view of the corner.
MODES           = func shift capture
MODE_CORNERS    = ss ff
MODE_STAGE      = 3_place
MODE_THREADS    = 4
MODES_DIR       = $(REPORTS_DIR)/modes
MODES_REPORT    = $(REPORTS_DIR)/modes.txt
MODE_RUNS       = $(foreach mode,$(MODES),$(foreach corner,$(MODE_CORNERS),$(mode)_$(corner)))
MODE_SDC        = $(dir $(SDC_FILE))$(DESIGN_NAME).$(1).sdc
MODE_LIBS_ss    = $(LIB_FILES)
MODE_LIBS_ff    = $(subst _ss.lib,_ff.lib,$(subst _SS_,_FF_,$(LIB_FILES)))
MODE_VIEWS_ss   = $(VIEW_FILES)
MODE_VIEWS_ff   = $(subst _ss.lib,_ff.lib,$(VIEW_FILES))

define mode_run
$(MODES_DIR)/$(1)_$(2).row: $(call stamps,$(RESULTS_DIR)/$(MODE_STAGE).odb $(call MODE_SDC,$(1)) \
                              $(wildcard $(dir $(SDC_FILE))common/$(DESIGN_NAME).sdc) \
                              $(FLOW_DIR)/common/report_modes.tcl $(MODE_VIEWS_$(2))) \
                            $(STAMP_DIR)/$(MODE_STAGE).vars
	@mkdir -p $$(@D) $(LOG_DIR)
	@rm -f $(MODES_DIR)/$(1)_$(2).*
	@echo "timing $(1) $(2)"
	@STAGE_INPUT=$(RESULTS_DIR)/$(MODE_STAGE).odb MODE=$(1) CORNER=$(2) MODES_DIR=$(MODES_DIR) \
	  MODE_SDC=$(call MODE_SDC,$(1)) MODE_LIB_FILES="$(MODE_LIBS_$(2))" \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(MODE_THREADS) -exit \
	  $(FLOW_DIR)/common/report_modes.tcl > $(LOG_DIR)/modes_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/modes_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(MODES),$(foreach corner,$(MODE_CORNERS),$(eval $(call mode_run,$(mode),$(corner)))))

MODE_COLUMNS    = "%-8s %-6s %10s %10s %6s %10s %10s %6s %6s %8s %6s\n"

$(MODES_REPORT): $(foreach run,$(MODE_RUNS),$(MODES_DIR)/$(run).row)
	@{ echo "$(DESIGN_NAME): placed timing by mode and corner, stage $(MODE_STAGE)"; \
	   md5sum $(RESULTS_DIR)/$(MODE_STAGE).odb; \
	   echo "Clocks are ideal, since no clock tree is built yet, and wires are"; \
	   echo "estimated from placement. Hold is not repaired yet. The SRAM views"; \
	   echo "are typical only and derated by the SDC at both corners."; \
	   $(if $(VIEW_FILES),echo "Hardened blocks are timed through these views:"; \
	     md5sum $(MODE_VIEWS_ss) $(filter %.lib,$(MODE_VIEWS_ff));) \
	   echo "Times are in ps, and ends counts the failing endpoints. Ports counts"; \
	   echo "ports with neither a delay nor a set_max_delay, untimed the endpoints"; \
	   echo "that no check or bound reaches, and other the warnings of read_sdc"; \
	   echo "and the remaining ones of check_setup. The paths of each run are in"; \
	   echo "$(MODES_DIR)."; \
	   echo; \
	   printf $(MODE_COLUMNS) mode corner setup_wns setup_tns ends hold_wns hold_tns ends ports untimed other; \
	   cat $(foreach run,$(MODE_RUNS),$(MODES_DIR)/$(run).row); \
	   echo; \
	   echo "worst path of each run: slack, launch clock, capture clock, start -> end"; \
	   cat $(foreach run,$(MODE_RUNS),$(MODES_DIR)/$(run).ends); } > $@
	@cat $@

.PHONY: timing-modes
timing-modes: $(MODES_REPORT)

# ------------------------------------------------------------ continuous integration
# The CI stage is checked afresh on every call: constraints, macros and
# supplies by the router's timer and database, then the floorplan and scan
# targets, then equivalence of its netlist with the RTL.
CI_STAGE        = 3_place
CI_INPUT       ?= $(RESULTS_DIR)/$(CI_STAGE).odb

.PHONY: ci ci-layout ci-checks floorplan-check
ci: ci-checks floorplan-check equivalence
ci-layout: ci-checks floorplan-check

ci-checks: $(CI_INPUT)
	STAGE=$(CI_STAGE) STAGE_INPUT=$< \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit \
	  $(FLOW_DIR)/common/ci_check.tcl > $(LOG_DIR)/$(CI_STAGE).checks.log 2>&1 \
	  || { grep "^FAIL" $(LOG_DIR)/$(CI_STAGE).checks.log || tail -30 $(LOG_DIR)/$(CI_STAGE).checks.log; exit 1; }
	@grep "^PASS" $(LOG_DIR)/$(CI_STAGE).checks.log

floorplan-check: $(basename $(CI_INPUT)).def
	$(PYTHON_EXE) $(FLOW_DIR)/check_floorplan.py $< \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(FLOORPLAN_CHECK_ARGS)

# ------------------------------------------------------------ equivalence
# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the real folder of the build with its inputs one below.
# The scan outputs leave the comparison and the scan enable is held low.
EQ_DIR          = $(BUILD_DIR)/eqcheck
EQ_STAGE        = $(CI_STAGE)
comma          := ,

$(EQ_DIR)/in/ref.v: $(call stamps,$(VERILOG_FILES)) $(STAMP_DIR)/synth.vars
	@mkdir -p $(@D)
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) \
	  --remove-port $(SCAN_OUT) --findings $(EQ_DIR)/in/ref.found -o $@ \
	  $(VERILOG_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

$(EQ_DIR)/in/net.v: $(call stamps,$(RESULTS_DIR)/$(EQ_STAGE).odb $(FLOW_DIR)/common/equivalence_netlist.tcl)
	@mkdir -p $(@D)
	STAGE_INPUT=$(RESULTS_DIR)/$(EQ_STAGE).odb NETLIST=$@ \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(FLOW_DIR)/common/equivalence_netlist.tcl \
	  > $(EQ_DIR)/net.log 2>&1 || { tail -20 $(EQ_DIR)/net.log; exit 1; }

.PHONY: equivalence
equivalence: $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/net.v $(SYNTH_NETLIST)
	@rm -rf $(EQ_DIR)/in/stages
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	   echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach f,$(LIB_FILES),'$(realpath $(f))'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['$(CLOCK_PORT)']"; \
	   echo "constants: {$(SCAN_ENABLE): 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(NUM_CORES)"; \
	   echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	   echo "report_json: 'eqcheck.json'"; } > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved equivalent"; exit 1; fi

# ------------------------------------------------------------ inspection
# Runs SCRIPT on a saved stage, as in: make inspect STAGE=3_place
.PHONY: inspect
inspect:
	STAGE_INPUT=$${STAGE_INPUT:-$(RESULTS_DIR)/$(STAGE).odb} \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(SCRIPT)


# ------------------------------------------------------------ hand-off constraints
# A standalone SDC of every mode and corner, written from the level's
# hand-off netlist and extracted wires with the libraries of that corner
# only. Its port budgets hold the corner's clock arrivals, so each file
# serves its own corner. The open timer writes it, as an integrator's
# timer reads it.
HANDOFF_SDC_EXE     = openroad
HANDOFF_SDC_DIR    ?= $(BUILD_DIR)/handoff_sdc
HANDOFF_SPEF_DIR   ?= $(VIEW_DIR)/extracted
HANDOFF_SDC_CORNERS = ss ff tt
HANDOFF_SDC_THREADS = 4
HANDOFF_SDC_FILES   = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
                        $(HANDOFF_SDC_DIR)/$(DESIGN_NAME).$(mode).$(corner).sdc))

define handoff_sdc
$(HANDOFF_SDC_DIR)/$(DESIGN_NAME).$(1).$(2).sdc: $(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_DIR)/$(DESIGN_NAME)_$(2).lib \
                                               $(HANDOFF_SPEF_DIR)/$(DESIGN_NAME)_$(2).spef \
                                               $(call stamps,$(call MODE_SDC,$(1)) \
                                                 $(wildcard $(dir $(SDC_FILE))common/$(DESIGN_NAME).sdc) \
                                                 $(FLOW_DIR)/common/handoff_sdc.tcl)
	@mkdir -p $$(@D) $(LOG_DIR)
	@HANDOFF_NETLIST=$(VIEW_DIR)/$(DESIGN_NAME).v HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$(DESIGN_NAME)_$(2).spef \
	  HANDOFF_LIB_FILES="$(LIB_FILES_$(2))" HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_SDC=$(call MODE_SDC,$(1)) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
	  $(HANDOFF_SDC_EXE) -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit \
	  $(FLOW_DIR)/common/handoff_sdc.tcl > $(LOG_DIR)/handoff_sdc_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/handoff_sdc_$(1)_$(2).log; exit 1; }
	@grep -h "^handoff" $(LOG_DIR)/handoff_sdc_$(1)_$(2).log
endef

$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDC_FILES)
