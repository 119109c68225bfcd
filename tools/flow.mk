# ============================================================================
# flow.mk : tool commands of the synthesis and layout flow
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
PYTHON_EXE         ?= python3

STAGE_TIMEOUT       = 40m
EQCHECK_WALL_S      = 1800

# ------------------------------------------------------------ folders
export BUILD_DIR    = build/$(DESIGN_NAME)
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

# ------------------------------------------------------------ layout stages
# $(1) stage, $(2) step script, $(3) input design, $(4) settings read.
# A level may name its own script for a step; VIEW_FILES are the views of
# hardened blocks that it reads, whose content counts like an input.
STAGE_COMMON    = $(FLOW_DIR)/common/stage.tcl $(FLOW_DIR)/common/open.tcl \
                  $(FLOW_DIR)/common/save.tcl

FLOORPLAN_TCL     ?= $(FLOW_DIR)/common/floorplan.tcl
PINS_TCL          ?= $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
MACROS_TCL        ?= $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
TAPS_TCL          ?= $(FLOW_DIR)/common/taps.tcl
SCAN_SWAP_TCL     ?= $(FLOW_DIR)/common/scan_swap.tcl
GLOBAL_PLACE_TCL  ?= $(FLOW_DIR)/common/global_place.tcl
SCAN_STITCH_TCL   ?= $(FLOW_DIR)/common/scan_stitch.tcl
RESIZE_TCL        ?= $(FLOW_DIR)/common/resize.tcl
DETAIL_PLACE_TCL  ?= $(FLOW_DIR)/common/detail_place.tcl
STAGE_SETTINGS  = DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES MIN_ROUTING_LAYER \
                  MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS SET_RC_TCL NUM_CORES

define stage
$(eval $(call settings_stamp,$(1),$(STAGE_SETTINGS) $(4)))

$(RESULTS_DIR)/$(1).odb: $(call stamps,$(3) $(2) $(SDC_SOURCES) $(STAGE_COMMON) $(VIEW_FILES)) \
                         $(STAMP_DIR)/$(1).vars
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	@echo "stage $(1)"
	@STAGE=$(1) STAGE_INPUT=$(3) STAGE_TCL=$(2) \
	  /usr/bin/time -f "$(1) %e s %M kB" -o $(LOG_DIR)/$(1).time \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD_EXE) \
	  -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_DIR)/common/stage.tcl \
	  > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
endef

FLOORPLAN_STEPS = 2_1_floorplan 2_2_pins 2_3_macros 2_4_taps 2_5_pdn 2_6_scan_swap
PLACE_STEPS     = 3_1_global_place 3_2_scan_stitch 3_3_resize 3_4_detail_place

$(eval $(call stage,2_1_floorplan,$(FLOORPLAN_TCL),$(SYNTH_NETLIST),\
  DIE_AREA CORE_AREA PLACE_SITE MAKE_TRACKS $(FLOORPLAN_SETTINGS)))
$(eval $(call stage,2_2_pins,$(PINS_TCL),$(RESULTS_DIR)/2_1_floorplan.odb,\
  IO_PLACER_H IO_PLACER_V CLOCK_PORT SCAN_CHAINS SCAN_IN SCAN_OUT BANK_GAP $(PINS_SETTINGS)))
$(eval $(call stage,2_3_macros,$(MACROS_TCL),$(RESULTS_DIR)/2_2_pins.odb,\
  BANK_SRAM BANK_GAP $(MACROS_SETTINGS)))
$(eval $(call stage,2_4_taps,$(TAPS_TCL),$(RESULTS_DIR)/2_3_macros.odb,\
  TAP_CELL_NAME TAPCELL_DISTANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y))
$(eval $(call stage,2_5_pdn,$(PDN_TCL),$(RESULTS_DIR)/2_4_taps.odb,\
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y $(PDN_SETTINGS)))
$(eval $(call stage,2_6_scan_swap,$(SCAN_SWAP_TCL),$(RESULTS_DIR)/2_5_pdn.odb,\
  FLOP_CELL SCAN_CELL SCAN_ENABLE SCAN_EXCLUDE))
$(eval $(call stage,3_1_global_place,$(GLOBAL_PLACE_TCL),$(RESULTS_DIR)/2_6_scan_swap.odb,\
  PLACE_DENSITY))
$(eval $(call stage,3_2_scan_stitch,$(SCAN_STITCH_TCL),$(RESULTS_DIR)/3_1_global_place.odb,\
  SCAN_CELL SCAN_CHAINS SCAN_IN SCAN_OUT $(SCAN_STITCH_SETTINGS)))
$(eval $(call stage,3_3_resize,$(RESIZE_TCL),$(RESULTS_DIR)/3_2_scan_stitch.odb,\
  PORT_BUFFER CLOCK_PORT $(RESIZE_SETTINGS)))
$(eval $(call stage,3_4_detail_place,$(DETAIL_PLACE_TCL),$(RESULTS_DIR)/3_3_resize.odb,))

.PHONY: floorplan place
floorplan: $(RESULTS_DIR)/2_6_scan_swap.odb
place: $(BUILD_DIR)/place/$(DESIGN_NAME).def

# placed design under the names that sign-off reads
$(BUILD_DIR)/place/$(DESIGN_NAME).def: $(RESULTS_DIR)/3_4_detail_place.odb
	@mkdir -p $(@D)
	cp $(RESULTS_DIR)/3_4_detail_place.def $@
	cp $(RESULTS_DIR)/3_4_detail_place.v $(@D)/$(DESIGN_NAME).v

# ------------------------------------------------------------ placement reports
PLACE_REPORT    = $(REPORTS_DIR)/3_4_detail_place.rpt
PLACE_IMAGE     = $(REPORTS_DIR)/3_4_detail_place.png

$(PLACE_REPORT): $(call stamps,$(RESULTS_DIR)/3_4_detail_place.odb $(SDC_SOURCES) $(STAGE_COMMON) \
                  $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/report_place.tcl)
	@mkdir -p $(REPORTS_DIR)
	STAGE=3_4_detail_place STAGE_INPUT=$(RESULTS_DIR)/3_4_detail_place.odb \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit \
	  $(FLOW_DIR)/common/report.tcl > $(LOG_DIR)/3_4_report.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/3_4_report.log; exit 1; }
	@cat $(wildcard $(SYNTH_DIR)/synth.time $(foreach s,$(FLOORPLAN_STEPS) $(PLACE_STEPS),$(LOG_DIR)/$(s).time)) \
	  > $(REPORTS_DIR)/run_times.txt
	@cat $@ $(REPORTS_DIR)/run_times.txt

$(PLACE_IMAGE): $(call stamps,$(RESULTS_DIR)/3_4_detail_place.def $(FLOW_DIR)/common/picture.tcl)
	@mkdir -p $(REPORTS_DIR)
	@rm -f $@
	STAGE_INPUT=$(RESULTS_DIR)/3_4_detail_place.def IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_EXE) -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl \
	  > $(LOG_DIR)/3_4_picture.log 2>&1 || { tail -20 $(LOG_DIR)/3_4_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; tail -5 $(LOG_DIR)/3_4_picture.log; exit 1; }

.PHONY: place-report
place-report: $(PLACE_REPORT) $(PLACE_IMAGE) $(BUILD_DIR)/place/$(DESIGN_NAME).def

# ------------------------------------------------------------ block views
# LEF abstract, netlist and a Liberty view for each corner, written from
# the latest placed database for the level above. Each corner has a session
# of its own, or every view takes the slow clock-to-output. The SDC is a
# copy without set_driving_cell, which would count the port driver into
# every arc. Clocks are still ideal, so these are trial views. The typical
# view serves sign-off's power and drop at the level above.
VIEW_DIR        = $(BUILD_DIR)/views
VIEW_STAGE      = 3_4_detail_place
VIEW_CORNERS    = ss ff tt
VIEW_SDC        = $(VIEW_DIR)/sdc/$(notdir $(SDC_FILE))
VIEW_SCRIPTS    = $(FLOW_DIR)/common/abstract.tcl $(FLOW_DIR)/common/timing_view.tcl
LIB_FILES_ss    = $(LIB_FILES)
LIB_FILES_ff    = $(subst _SS_,_FF_,$(LIB_FILES))
LIB_FILES_tt    = $(subst _SS_,_TT_,$(LIB_FILES))

$(VIEW_SDC): $(call stamps,$(SDC_SOURCES))
	@mkdir -p $(@D)
	@for source in $(SDC_SOURCES); do \
	  copy=$(VIEW_DIR)/sdc/$${source#$(dir $(SDC_FILE))}; mkdir -p $$(dirname $$copy); \
	  sed '/^[[:space:]]*set_driving_cell\b/d' $$source > $$copy; \
	done
	@if grep -rn set_driving_cell $(VIEW_DIR)/sdc; then \
	  echo "set_driving_cell left in the view SDC"; rm -f $@; exit 1; fi

$(VIEW_DIR)/$(DESIGN_NAME).lef: $(call stamps,$(RESULTS_DIR)/$(VIEW_STAGE).odb $(VIEW_SCRIPTS)) \
                                $(STAMP_DIR)/$(VIEW_STAGE).vars
	@mkdir -p $(@D) $(LOG_DIR)
	@echo "view $(notdir $@)"
	@STAGE_INPUT=$(RESULTS_DIR)/$(VIEW_STAGE).odb VIEW_DIR=$(VIEW_DIR) \
	  $(OPENROAD_EXE) -no_init -no_splash -exit $(FLOW_DIR)/common/abstract.tcl \
	  > $(LOG_DIR)/views_abstract.log 2>&1 || { tail -20 $(LOG_DIR)/views_abstract.log; exit 1; }

$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_SDC) \
                                  $(call stamps,$(RESULTS_DIR)/$(VIEW_STAGE).odb $(VIEW_SCRIPTS)) \
                                  $(STAMP_DIR)/$(VIEW_STAGE).vars
	@mkdir -p $(@D) $(LOG_DIR)
	@echo "view $(notdir $@)"
	@STAGE_INPUT=$(RESULTS_DIR)/$(VIEW_STAGE).odb VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* \
	  VIEW_SDC=$(VIEW_SDC) VIEW_LIB_FILES="$(LIB_FILES_$*)" \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_DIR)/common/timing_view.tcl \
	  > $(LOG_DIR)/views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }

.PHONY: views
views: $(VIEW_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib)
	@grep -h "^view" $(LOG_DIR)/views_abstract.log $(foreach corner,$(VIEW_CORNERS),$(LOG_DIR)/views_$(corner).log)

# ------------------------------------------------------------ continuous integration
# The CI stage is checked afresh on every call: constraints, macros and
# supplies by the router's timer and database, then the floorplan and scan
# targets, then equivalence of its netlist with the RTL.
CI_STAGE        = 3_4_detail_place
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

floorplan-check: $(CI_INPUT)
	$(PYTHON_EXE) $(FLOW_DIR)/check_floorplan.py $(basename $<).def \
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
# Runs SCRIPT on a saved stage, as in: make inspect STAGE=3_4_detail_place
.PHONY: inspect
inspect:
	STAGE_INPUT=$${STAGE_INPUT:-$(RESULTS_DIR)/$(STAGE).odb} \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(SCRIPT)
