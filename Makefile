# ============================================================================
# Makefile : builds and checks the equalizer
# ============================================================================

SHELL  := /bin/bash

STREAM = $(MAKE) -j 1 --no-print-directory -f tools/orfs.mk DESIGN_CONFIG=flow/cdeq_stream/config.mk
TOP    = $(MAKE) -j 1 --no-print-directory -f tools/orfs.mk DESIGN_CONFIG=flow/rishi_cdeq/config.mk
ECO1   = $(MAKE) -j 1 --no-print-directory -f tools/orfs.mk DESIGN_CONFIG=flow/rishi_cdeq_eco1/config.mk
STREAM2 = $(MAKE) -j 1 --no-print-directory -f tools/orfs.mk DESIGN_CONFIG=flow/cdeq_stream_eco2/config.mk
TOP2    = $(MAKE) -j 1 --no-print-directory -f tools/orfs.mk DESIGN_CONFIG=flow/rishi_cdeq_eco2/config.mk
STREAM3 = $(MAKE) -j 1 --no-print-directory -f tools/orfs.mk DESIGN_CONFIG=flow/cdeq_stream_eco3/config.mk
TOP3    = $(MAKE) -j 1 --no-print-directory -f tools/orfs.mk DESIGN_CONFIG=flow/rishi_cdeq_eco3/config.mk
TOP4    = $(MAKE) -j 1 --no-print-directory -f tools/orfs.mk DESIGN_CONFIG=flow/rishi_cdeq_eco4/config.mk
TOP5    = $(MAKE) -j 1 --no-print-directory -f tools/orfs.mk DESIGN_CONFIG=flow/rishi_cdeq_eco5/config.mk
TOP6    = $(MAKE) -j 1 --no-print-directory -f tools/orfs.mk DESIGN_CONFIG=flow/rishi_cdeq_eco6/config.mk
TOP7    = $(MAKE) -j 1 --no-print-directory -f tools/orfs.mk DESIGN_CONFIG=flow/rishi_cdeq_eco7/config.mk

# ------------------------------------------------------------ partition
.PHONY: synth-stream place-stream route-stream gds-stream ci-flow equivalence-stream views-stream

synth-stream:
	$(STREAM) synth

place-stream:
	$(STREAM) place-report

route-stream:
	$(STREAM) route-report

gds-stream:
	$(STREAM) gds

# The top is laid out on the partition's views and held to its floorplan,
# scan and constraint checks, also when a check of the partition fails; it
# adds under a minute.
ci-flow:
	@status=0; \
	$(STREAM) -k ci || status=1; \
	{ $(STREAM) views && $(TOP) -k ci-layout; } || status=1; \
	exit $$status

equivalence-stream:
	$(STREAM) equivalence

views-stream: gds-stream
	$(STREAM) views

# ------------------------------------------------------------ top
.PHONY: synth-top place-top route-top gds-top views-top

synth-top: views-stream
	$(TOP) synth

place-top: views-stream
	$(TOP) place-report

route-top: views-stream
	$(TOP) route-report

gds-top: views-stream
	$(TOP) gds

views-top: gds-top
	$(TOP) views

# ------------------------------------------------------------ hand-off views
# Release 1.7: the partition of release 1.3 and the top of ECO 7, each with its
# routed database and DEF, GDS, LEF, Liberty of every corner (the
# partition's also of every mode), netlist, the
# wires that sign-off extracted at every corner, a standalone SDC of every
# mode and corner, the scan chain description and the spare list (the
# used spares marked), gathered
# in build/handoff/FOLDER. Both keep their module names. The views are
# written on the level's own sign-off wires; the hand-off fails unless the
# level's sign-off run extracted the same wires, line for line but for the
# date and the cell named with *D at each driver. The set is written
# first; the target then fails if the partition's views are optimistic
# against flat timing by more than 0.5 ps at any pin, in any mode at SS
# or FF (the view check's optimism limit).
# Each SDC is written on the hand-off netlist and wires from the level's
# own constraints, with every port budget resolved to numbers, so it needs
# no helper; the check reads it into a fresh timer session and holds its
# slack to sign-off's within 1 ps.
HANDOFF = cdeq_stream:cdeq_stream_eco3 rishi_cdeq:rishi_cdeq_eco7

.PHONY: handoff-inputs handoff handoff-sdc-check

handoff-inputs: views-stream-eco3 views-eco7 eco3-scan-description eco7-scan-description

handoff: handoff-inputs
	@for pair in $(HANDOFF); do \
	  level=$${pair%%:*}; folder=$${pair##*:}; \
	  views=build/$$folder/views; out=build/handoff/$$folder; parasitics=build/signoff/$$folder/parasitics; \
	  test -d $$parasitics || { echo "handoff: no sign-off run of $$folder in build/signoff"; exit 1; }; \
	  for corner in ss ff tt; do \
	    upper=$$(echo $$corner | tr a-z A-Z); \
	    cmp -s <(grep -v '^\*DATE ' $$views/extracted/$${level}_$$corner.spef | sed -E 's/ \*D [^ ]+$$//') \
	           <(grep -v '^\*DATE ' $$parasitics/$$upper.spef | sed -E 's/ \*D [^ ]+$$//') || \
	      { echo "handoff: $$folder's $$corner view was written on other wires than sign-off's"; exit 1; }; \
	  done; \
	  rm -rf $$out; mkdir -p $$out/sdc; \
	  cp build/$$folder/results/6_final.odb $$out/$$level.odb || exit 1; \
	  cp build/$$folder/final/$$level.def $$out/$$level.def || exit 1; \
	  cp $$views/$$level.gds $$views/$$level.lef $$views/$$level.v $$views/$$level.scan \
	     $$views/$${level}_ss.lib $$views/$${level}_ff.lib $$views/$${level}_tt.lib $$out/ || exit 1; \
	  cp $$parasitics/SS.spef $$out/$${level}_ss.spef && cp $$parasitics/FF.spef $$out/$${level}_ff.spef && \
	    cp $$parasitics/TT.spef $$out/$${level}_tt.spef || exit 1; \
	  python3 flow/common/spare_list.py build/$$folder/final/$$level.def -o $$out/$$level.spares --mark-used || exit 1; \
	  for mode in func shift capture; do \
	    test -d $$views/$$mode || continue; \
	    for corner in ss ff tt; do \
	      cp $$views/$$mode/$${level}_$$corner.lib $$out/$$level.$${mode}_$$corner.lib || exit 1; \
	    done; \
	  done; \
	done
	$(STREAM3) -j 3 handoff-sdc HANDOFF_SDC_DIR=build/handoff/cdeq_stream_eco3/sdc HANDOFF_SPEF_DIR=build/handoff/cdeq_stream_eco3
	$(TOP7) -j 3 handoff-sdc HANDOFF_SDC_DIR=build/handoff/rishi_cdeq_eco7/sdc HANDOFF_SPEF_DIR=build/handoff/rishi_cdeq_eco7
	@for pair in $(HANDOFF); do echo "handoff $${pair##*:}: $$(ls build/handoff/$${pair##*:} | tr '\n' ' ')"; done
	python3 tests/view_check.py --top-build $(ECO7_TOP) --stream-build $(ECO3_STREAM) --optimism-only \
	  --work build/view_check/handoff --jobs 4

handoff-sdc-check:
	python3 tests/handoff_sdc.py --jobs 2 --threads 2 --levels $(HANDOFF) \
	  --netlist "build/handoff/{folder}/{level}.v" --spef "build/handoff/{folder}/{level}_{corner}.spef"

# ------------------------------------------------------------ functional ECO 1
# The frozen RTL, benches, vector generator and model are copied to
# build/rishi_cdeq_eco1/src, the patches in eco/ are applied there, and the
# patched generator writes the block vectors beside them. Files whose
# content is unchanged keep their dates.
ECO_DIR     = build/rishi_cdeq_eco1
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

eco-src:
	@rm -rf $(ECO_DIR)/src.new
	@mkdir -p $(ECO_DIR)/src.new
	@cp -r rtl tb tests model $(ECO_DIR)/src.new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_DIR)/src.new --no-backup-if-mismatch -i $(abspath $$patch) || exit 1; \
	done
	@rm -rf $(ECO_DIR)/src.new/tests/cases/block
	@cd $(ECO_DIR)/src.new && python3 tests/gen_block_cases.py --output tests/cases/block > /dev/null
	@mkdir -p $(ECO_SRC)
	@rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/src.new
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# The ECO level starts from the routed top of release 1.0, whose final
# DEFs must still be those of run r21 byte for byte.
.PHONY: base-check synth-eco1 route-eco1 gds-eco1 views-eco1 eco1-frozen

base-check: gds-stream gds-top
	md5sum -c tests/cases/release_1_0.md5

synth-eco1: eco-src views-stream
	$(ECO1) synth

route-eco1: base-check synth-eco1
	$(ECO1) route-report

gds-eco1: route-eco1
	$(ECO1) gds

views-eco1: gds-eco1
	$(ECO1) views

# The frozen exceptions (the removed gates and the new registers) are
# written again from the ECO stage's lists and must equal the committed
# file that sign-off reads.
eco1-frozen: route-eco1
	python3 flow/rishi_cdeq_eco1/frozen_except.py --removed $(ECO_DIR)/reports/5_3_eco1.removed.txt \
	  --patch $(ECO_DIR)/results/5_3_eco1.patch.tcl --output $(ECO_DIR)/frozen.toml
	@cmp -s $(ECO_DIR)/frozen.toml signoff/rishi_cdeq_eco1.frozen.toml || \
	  { echo "signoff/rishi_cdeq_eco1.frozen.toml differs from $(ECO_DIR)/frozen.toml"; exit 1; }

# The nine runs of the release 1.0 bench, unpatched, on the ECO RTL. The
# runs ahb and sweep fail by the rules of release 1.1 (SKIP in SWEEP_CFG,
# the refill end with a busy partition) and stand on the pending list, so
# the target fails.
.PHONY: eco1-compat

eco1-compat: eco-src
	python3 tests/eco_compat.py --design designs/rishi_cdeq_eco1.json --work build/eco1_compat

# ------------------------------------------------------------ ECO 2 leakage swap
# Sign-off's wires of a routed level, taken from its own parasitics check.
# The check runs again only when the level's DEF changes, since each run
# writes a new date into the SPEF. The swap
# leaves every wire in place, so the wires of the base levels serve the
# swap, the new partition's views and both new levels.
WIRES                      = build/wires
WIRES_DEF_cdeq_stream      = build/cdeq_stream/final/cdeq_stream.def
WIRES_DEF_rishi_cdeq_eco1  = build/rishi_cdeq_eco1/final/rishi_cdeq.def

.PHONY: wires-cdeq_stream wires-rishi_cdeq_eco1

wires-cdeq_stream: gds-stream
wires-rishi_cdeq_eco1: gds-eco1

wires-cdeq_stream wires-rishi_cdeq_eco1:
	@level=$(@:wires-%=%); mkdir -p $(WIRES)/$$level; \
	if md5sum $(WIRES_DEF_$(@:wires-%=%)) | cmp -s - $(WIRES)/$$level/layout.md5; then \
	  echo "$@: sign-off's wires are those of the current DEF"; \
	else \
	  rm -f $(WIRES)/$$level/layout.md5; \
	  signoff run signoff/$$level.toml --only parasitics --out $(WIRES)/$$level/run -j 4 || exit 1; \
	  for corner in SS FF TT; do \
	    cp $(WIRES)/$$level/run/parasitics/$$corner.spef $(WIRES)/$$level/$$corner.spef || exit 1; \
	  done; \
	  md5sum $(WIRES_DEF_$(@:wires-%=%)) > $(WIRES)/$$level/layout.md5; \
	fi

.PHONY: gds-stream-eco2 views-stream-eco2 gds-eco2 views-eco2

# Both swaps start from the routed levels of releases 1.0 and 1.1, whose
# final DEFs must still be those of runs r21 and r23 byte for byte.
.PHONY: eco1-check

eco1-check: gds-eco1
	md5sum -c tests/cases/release_1_1.md5

gds-stream-eco2: base-check wires-cdeq_stream
	$(STREAM2) route-report gds

views-stream-eco2: gds-stream-eco2
	$(STREAM2) views

gds-eco2: views-stream-eco2 eco1-check wires-rishi_cdeq_eco1
	$(TOP2) route-report gds

views-eco2: gds-eco2
	$(TOP2) views

# ------------------------------------------------------------ ECO 3 spare cells
# Both levels start from the routed levels of release 1.2, whose final
# DEFs must still be those of run r26 byte for byte. Each level's views
# are written on its own sign-off wires.
WIRES_DEF_cdeq_stream_eco3 = build/cdeq_stream_eco3/final/cdeq_stream.def
WIRES_DEF_rishi_cdeq_eco3  = build/rishi_cdeq_eco3/final/rishi_cdeq.def

.PHONY: eco2-check gds-stream-eco3 views-stream-eco3 gds-eco3 views-eco3 \
        wires-cdeq_stream_eco3 wires-rishi_cdeq_eco3

eco2-check: gds-stream-eco2 gds-eco2
	md5sum -c tests/cases/release_1_2.md5

gds-stream-eco3: eco2-check
	$(STREAM3) route-report gds

wires-cdeq_stream_eco3: gds-stream-eco3
wires-rishi_cdeq_eco3: gds-eco3

wires-cdeq_stream_eco3 wires-rishi_cdeq_eco3:
	@level=$(@:wires-%=%); mkdir -p $(WIRES)/$$level; \
	if md5sum $(WIRES_DEF_$(@:wires-%=%)) | cmp -s - $(WIRES)/$$level/layout.md5; then \
	  echo "$@: sign-off's wires are those of the current DEF"; \
	else \
	  rm -f $(WIRES)/$$level/layout.md5; \
	  signoff run signoff/$$level.toml --only parasitics --out $(WIRES)/$$level/run -j 4 || exit 1; \
	  for corner in SS FF TT; do \
	    cp $(WIRES)/$$level/run/parasitics/$$corner.spef $(WIRES)/$$level/$$corner.spef || exit 1; \
	  done; \
	  md5sum $(WIRES_DEF_$(@:wires-%=%)) > $(WIRES)/$$level/layout.md5; \
	fi

views-stream-eco3: gds-stream-eco3 wires-cdeq_stream_eco3
	$(STREAM3) views

gds-eco3: views-stream-eco3
	$(TOP3) route-report gds

views-eco3: gds-eco3 wires-rishi_cdeq_eco3
	$(TOP3) views

# ------------------------------------------------------------ functional ECO 4
# The sources of ECO 1 are copied to build/rishi_cdeq_eco4/src and the
# patches in eco/eco4 are applied there, after ECO 1's, so that the RTL
# and benches of releases 1.0 to 1.3 stay as they are. Files whose
# content is unchanged keep their dates.
ECO4_DIR     = build/rishi_cdeq_eco4
ECO4_SRC     = $(ECO4_DIR)/src
ECO4_PATCHES = $(sort $(wildcard eco/eco4/*.patch))

.PHONY: eco4-src

eco4-src: eco-src
	@rm -rf $(ECO4_DIR)/src.new
	@mkdir -p $(ECO4_DIR)/src.new
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/model $(ECO4_DIR)/src.new/
	@for patch in $(ECO4_PATCHES); do \
	  patch -s -p1 -d $(ECO4_DIR)/src.new --no-backup-if-mismatch -i $(abspath $$patch) || exit 1; \
	done
	@mkdir -p $(ECO4_SRC)
	@rsync -rc --delete $(ECO4_DIR)/src.new/ $(ECO4_SRC)/
	@rm -rf $(ECO4_DIR)/src.new
	@echo "eco4-src: $(words $(ECO4_PATCHES)) patches applied in $(ECO4_SRC)"

# The hand patch is connected on the routed top of release 1.3, whose
# final DEFs must still be those of run r29 byte for byte. The patched RTL
# is synthesized as the equivalence check's reference.
ECO4_TOP    = build/rishi_cdeq_eco4
ECO4_CHECKS = build/eco4_checks
ECO4_LEVELS = --top-build $(ECO4_TOP) --stream-build $(ECO3_STREAM)
WIRES_DEF_rishi_cdeq_eco4 = build/rishi_cdeq_eco4/final/rishi_cdeq.def

.PHONY: eco3-check synth-eco4 gds-eco4 wires-rishi_cdeq_eco4 views-eco4 eco4-scan-description

eco3-check: gds-stream-eco3 gds-eco3
	md5sum -c tests/cases/release_1_3.md5

synth-eco4: eco4-src views-stream-eco3
	$(TOP4) synth

gds-eco4: eco3-check synth-eco4
	$(TOP4) route-report gds

wires-rishi_cdeq_eco4: gds-eco4
	@level=$(@:wires-%=%); mkdir -p $(WIRES)/$$level; \
	if md5sum $(WIRES_DEF_$(@:wires-%=%)) | cmp -s - $(WIRES)/$$level/layout.md5; then \
	  echo "$@: sign-off's wires are those of the current DEF"; \
	else \
	  rm -f $(WIRES)/$$level/layout.md5; \
	  signoff run signoff/$$level.toml --only parasitics --out $(WIRES)/$$level/run -j 4 || exit 1; \
	  for corner in SS FF TT; do \
	    cp $(WIRES)/$$level/run/parasitics/$$corner.spef $(WIRES)/$$level/$$corner.spef || exit 1; \
	  done; \
	  md5sum $(WIRES_DEF_$(@:wires-%=%)) > $(WIRES)/$$level/layout.md5; \
	fi

views-eco4: gds-eco4 wires-rishi_cdeq_eco4
	$(TOP4) views

eco4-scan-description: gds-stream-eco3 gds-eco4
	python3 flow/common/scan_description.py $(ECO4_TOP)/final/rishi_cdeq.def \
	  --partition $(ECO3_STREAM)/final/cdeq_stream.def --leaf-order \
	  -o $(ECO4_TOP)/views/rishi_cdeq.scan

# Release 1.3's bench, unchanged, on the ECO 4 RTL. Its mismatches by the
# rules of release 1.4 are listed in tests/cases/eco4_compat.txt, and a run
# passes only when its failures are exactly those.
.PHONY: eco4-compat eco4-reset-sim eco4-scan-sim eco4-flat-timing eco4-targets eco4-shift-ir \
        eco4-worst-paths eco4-scan-en-share eco4-power-slack eco4-spread

eco4-compat: eco4-src
	python3 tests/eco_compat.py --bench designs/rishi_cdeq_eco1.json --design designs/rishi_cdeq_eco4.json \
	  --expected tests/cases/eco4_compat.txt --work build/eco4_compat

# Own checks of the ECO 4 top with the partition of release 1.3, each
# writing under build/eco4_checks. Flat timing also reports the worst
# paths through the patch's spares.
eco4-reset-sim:
	python3 tests/reset_sim.py --level final --rtl-dir $(ECO4_SRC)/rtl $(ECO4_LEVELS) \
	  --output $(ECO4_CHECKS)/reset_sim

eco4-scan-sim: eco3-scan-description eco4-scan-description
	python3 tests/scan_shift.py $(ECO4_LEVELS) --work $(ECO4_CHECKS)/scan_sim --threads 3

eco4-flat-timing:
	@mkdir -p $(ECO4_CHECKS)
	cp $(ECO4_TOP)/results/6_final.spares.txt $(ECO4_CHECKS)/patch_cells.txt
	python3 tests/flat_timing.py $(ECO4_LEVELS) --build $(ECO4_CHECKS)/flat_timing --jobs 4 \
	  --through $(ECO4_CHECKS)/patch_cells.txt

eco4-targets:
	python3 tests/targets.py $(ECO4_LEVELS)

eco4-shift-ir:
	python3 tests/shift_ir.py $(ECO4_LEVELS) --work $(ECO4_CHECKS)/shift_ir --activity $(ECO4_CHECKS)/scan_sim

eco4-worst-paths:
	python3 tests/worst_paths.py --flat $(ECO4_CHECKS)/flat_timing --rst
	python3 tests/worst_paths.py --flat $(ECO4_CHECKS)/flat_timing --cells $(ECO4_CHECKS)/patch_cells.txt --rst
	python3 tests/worst_paths.py rishi_cdeq_eco4 --rst

eco4-scan-en-share:
	python3 tests/scan_en_share.py --top-build $(ECO4_TOP) --partition-build $(ECO3_STREAM)

eco4-power-slack:
	python3 tests/power_slack.py --level rishi_cdeq_eco4 --def $(ECO4_TOP)/final/rishi_cdeq.def \
	  --signoff-run build/signoff/rishi_cdeq_eco4 --views $(ECO3_STREAM)/views \
	  --work build/power_slack/rishi_cdeq_eco4 --out build/power_slack/rishi_cdeq_eco4.txt

# Cells of the ECO 4 top against release 1.3's by name, master and place;
# it stands in for sign-off's cells_added figure (signoff/pending).
.PHONY: eco4-cells

eco4-cells:
	python3 tests/def_cells.py $(ECO3_TOP)/final/rishi_cdeq.def $(ECO4_TOP)/final/rishi_cdeq.def

# The spread of the spares left after the patch is reported and not
# judged: the script's verdict against the 50 um bar is printed with it.
eco4-spread: gds-eco4
	@python3 tests/spare_spread.py $(ECO4_TOP)/final/rishi_cdeq.def --lef $(ECO3_STREAM)/views/cdeq_stream.lef \
	  --bar 50 --out $(ECO4_CHECKS)/spread; \
	  echo "eco4-spread: spread of the remaining spares reported, not judged (bar 50 um, script exit $$?)"

# ------------------------------------------------------------ functional ECO 5
# The sources of ECO 4 are copied to build/rishi_cdeq_eco5/src and the
# patches in eco/eco5 are applied there, after ECO 4's, so that the RTL
# and benches of releases 1.0 to 1.4 stay as they are. Files whose
# content is unchanged keep their dates.
ECO5_DIR     = build/rishi_cdeq_eco5
ECO5_SRC     = $(ECO5_DIR)/src
ECO5_PATCHES = $(sort $(wildcard eco/eco5/*.patch))

.PHONY: eco5-src

eco5-src: eco4-src
	@rm -rf $(ECO5_DIR)/src.new
	@mkdir -p $(ECO5_DIR)/src.new
	@cp -r $(ECO4_SRC)/rtl $(ECO4_SRC)/tb $(ECO4_SRC)/tests $(ECO4_SRC)/model $(ECO5_DIR)/src.new/
	@for patch in $(ECO5_PATCHES); do \
	  patch -s -p1 -d $(ECO5_DIR)/src.new --no-backup-if-mismatch -i $(abspath $$patch) || exit 1; \
	done
	@mkdir -p $(ECO5_SRC)
	@rsync -rc --delete $(ECO5_DIR)/src.new/ $(ECO5_SRC)/
	@rm -rf $(ECO5_DIR)/src.new
	@echo "eco5-src: $(words $(ECO5_PATCHES)) patches applied in $(ECO5_SRC)"

# The patch is taken from the synthesized netlists of releases 1.4 and 1.5
# and applied to the routed top of release 1.4, whose final DEF must still
# be that of run r33 byte for byte. The frozen exceptions are written
# again from the ECO stage's lists and must equal the committed file.
ECO5_TOP    = build/rishi_cdeq_eco5
ECO5_CHECKS = build/eco5_checks
ECO5_LEVELS = --top-build $(ECO5_TOP) --stream-build $(ECO3_STREAM)
WIRES_DEF_rishi_cdeq_eco5 = build/rishi_cdeq_eco5/final/rishi_cdeq.def

.PHONY: eco4-check synth-eco5 route-eco5 gds-eco5 wires-rishi_cdeq_eco5 views-eco5 eco5-scan-description \
        eco5-frozen

eco4-check: gds-stream-eco3 gds-eco4
	md5sum -c tests/cases/release_1_4.md5

synth-eco5: eco5-src views-stream-eco3
	$(TOP5) synth

route-eco5: eco4-check synth-eco4 synth-eco5
	$(TOP5) route-report

gds-eco5: route-eco5
	$(TOP5) gds

wires-rishi_cdeq_eco5: gds-eco5
	@level=$(@:wires-%=%); mkdir -p $(WIRES)/$$level; \
	if md5sum $(WIRES_DEF_$(@:wires-%=%)) | cmp -s - $(WIRES)/$$level/layout.md5; then \
	  echo "$@: sign-off's wires are those of the current DEF"; \
	else \
	  rm -f $(WIRES)/$$level/layout.md5; \
	  signoff run signoff/$$level.toml --only parasitics --out $(WIRES)/$$level/run -j 4 || exit 1; \
	  for corner in SS FF TT; do \
	    cp $(WIRES)/$$level/run/parasitics/$$corner.spef $(WIRES)/$$level/$$corner.spef || exit 1; \
	  done; \
	  md5sum $(WIRES_DEF_$(@:wires-%=%)) > $(WIRES)/$$level/layout.md5; \
	fi

views-eco5: gds-eco5 wires-rishi_cdeq_eco5
	$(TOP5) views

eco5-scan-description: gds-stream-eco3 gds-eco5
	python3 flow/common/scan_description.py $(ECO5_TOP)/final/rishi_cdeq.def \
	  --partition $(ECO3_STREAM)/final/cdeq_stream.def --leaf-order \
	  -o $(ECO5_TOP)/views/rishi_cdeq.scan

eco5-frozen: route-eco5
	python3 flow/rishi_cdeq_eco1/frozen_except.py --removed $(ECO5_TOP)/reports/5_3_eco1.removed.txt \
	  --patch $(ECO5_TOP)/results/5_3_eco1.patch.tcl --output $(ECO5_TOP)/frozen.toml \
	  --level rishi_cdeq_eco5 --eco 5
	@cmp -s $(ECO5_TOP)/frozen.toml signoff/rishi_cdeq_eco5.frozen.toml || \
	  { echo "signoff/rishi_cdeq_eco5.frozen.toml differs from $(ECO5_TOP)/frozen.toml"; exit 1; }

# Release 1.4's bench, unchanged, on the ECO 5 RTL. Its mismatches by the
# rules of release 1.5 are listed in tests/cases/eco5_compat.txt, and a run
# passes only when its failures are exactly those.
.PHONY: eco5-compat eco5-reset-sim eco5-scan-sim eco5-flat-timing eco5-targets eco5-shift-ir \
        eco5-worst-paths eco5-scan-en-share eco5-power-slack

eco5-compat: eco5-src
	python3 tests/eco_compat.py --bench designs/rishi_cdeq_eco4.json --design designs/rishi_cdeq_eco5.json \
	  --expected tests/cases/eco5_compat.txt --work build/eco5_compat

# Own checks of the ECO 5 top with the partition of release 1.3, each
# writing under build/eco5_checks. Flat timing also reports the worst
# paths through the cells that the patch added.
eco5-reset-sim:
	python3 tests/reset_sim.py --level final --rtl-dir $(ECO5_SRC)/rtl $(ECO5_LEVELS) \
	  --output $(ECO5_CHECKS)/reset_sim

eco5-scan-sim: eco3-scan-description eco5-scan-description
	python3 tests/scan_shift.py $(ECO5_LEVELS) --work $(ECO5_CHECKS)/scan_sim --threads 3

eco5-flat-timing:
	@mkdir -p $(ECO5_CHECKS)
	cp $(ECO5_TOP)/results/5_3_eco1.added.txt $(ECO5_CHECKS)/patch_cells.txt
	python3 tests/flat_timing.py $(ECO5_LEVELS) --build $(ECO5_CHECKS)/flat_timing --jobs 4 \
	  --through $(ECO5_CHECKS)/patch_cells.txt

eco5-targets:
	python3 tests/targets.py $(ECO5_LEVELS)

eco5-shift-ir:
	python3 tests/shift_ir.py $(ECO5_LEVELS) --work $(ECO5_CHECKS)/shift_ir --activity $(ECO5_CHECKS)/scan_sim

eco5-worst-paths:
	python3 tests/worst_paths.py --flat $(ECO5_CHECKS)/flat_timing --rst
	python3 tests/worst_paths.py --flat $(ECO5_CHECKS)/flat_timing --cells $(ECO5_CHECKS)/patch_cells.txt --rst
	python3 tests/worst_paths.py rishi_cdeq_eco5 --rst

eco5-scan-en-share:
	python3 tests/scan_en_share.py --top-build $(ECO5_TOP) --partition-build $(ECO3_STREAM)

eco5-power-slack:
	python3 tests/power_slack.py --level rishi_cdeq_eco5 --def $(ECO5_TOP)/final/rishi_cdeq.def \
	  --signoff-run build/signoff/rishi_cdeq_eco5 --views $(ECO3_STREAM)/views \
	  --work build/power_slack/rishi_cdeq_eco5 --out build/power_slack/rishi_cdeq_eco5.txt

# ------------------------------------------------------------ functional ECO 6
# The sources of ECO 5 are copied to build/rishi_cdeq_eco6/src and the
# patches in eco/eco6 are applied there, after ECO 5's, so that the RTL
# and benches of releases 1.0 to 1.5 stay as they are. Files whose
# content is unchanged keep their dates.
ECO6_DIR     = build/rishi_cdeq_eco6
ECO6_SRC     = $(ECO6_DIR)/src
ECO6_PATCHES = $(sort $(wildcard eco/eco6/*.patch))

.PHONY: eco6-src

eco6-src: eco5-src
	@rm -rf $(ECO6_DIR)/src.new
	@mkdir -p $(ECO6_DIR)/src.new
	@cp -r $(ECO5_SRC)/rtl $(ECO5_SRC)/tb $(ECO5_SRC)/tests $(ECO5_SRC)/model $(ECO6_DIR)/src.new/
	@for patch in $(ECO6_PATCHES); do \
	  patch -s -p1 -d $(ECO6_DIR)/src.new --no-backup-if-mismatch -i $(abspath $$patch) || exit 1; \
	done
	@mkdir -p $(ECO6_SRC)
	@rsync -rc --delete $(ECO6_DIR)/src.new/ $(ECO6_SRC)/
	@rm -rf $(ECO6_DIR)/src.new
	@echo "eco6-src: $(words $(ECO6_PATCHES)) patches applied in $(ECO6_SRC)"

# The patch is taken from the synthesized netlists of releases 1.5 and 1.6
# and applied to the routed top of release 1.5, whose final DEF must still
# be that of run r35 byte for byte. The frozen exceptions are written
# again from the ECO stage's lists and must equal the committed file.
ECO6_TOP    = build/rishi_cdeq_eco6
ECO6_CHECKS = build/eco6_checks
ECO6_LEVELS = --top-build $(ECO6_TOP) --stream-build $(ECO3_STREAM)
WIRES_DEF_rishi_cdeq_eco6 = build/rishi_cdeq_eco6/final/rishi_cdeq.def

.PHONY: eco5-check synth-eco6 route-eco6 gds-eco6 wires-rishi_cdeq_eco6 views-eco6 eco6-scan-description \
        eco6-frozen

eco5-check: gds-stream-eco3 gds-eco5
	md5sum -c tests/cases/release_1_5.md5

synth-eco6: eco6-src views-stream-eco3
	$(TOP6) synth

route-eco6: eco5-check synth-eco5 synth-eco6
	$(TOP6) route-report

gds-eco6: route-eco6
	$(TOP6) gds

wires-rishi_cdeq_eco6: gds-eco6
	@level=$(@:wires-%=%); mkdir -p $(WIRES)/$$level; \
	if md5sum $(WIRES_DEF_$(@:wires-%=%)) | cmp -s - $(WIRES)/$$level/layout.md5; then \
	  echo "$@: sign-off's wires are those of the current DEF"; \
	else \
	  rm -f $(WIRES)/$$level/layout.md5; \
	  signoff run signoff/$$level.toml --only parasitics --out $(WIRES)/$$level/run -j 4 || exit 1; \
	  for corner in SS FF TT; do \
	    cp $(WIRES)/$$level/run/parasitics/$$corner.spef $(WIRES)/$$level/$$corner.spef || exit 1; \
	  done; \
	  md5sum $(WIRES_DEF_$(@:wires-%=%)) > $(WIRES)/$$level/layout.md5; \
	fi

views-eco6: gds-eco6 wires-rishi_cdeq_eco6
	$(TOP6) views

eco6-scan-description: gds-stream-eco3 gds-eco6
	python3 flow/common/scan_description.py $(ECO6_TOP)/final/rishi_cdeq.def \
	  --partition $(ECO3_STREAM)/final/cdeq_stream.def --leaf-order \
	  -o $(ECO6_TOP)/views/rishi_cdeq.scan

eco6-frozen: route-eco6
	python3 flow/rishi_cdeq_eco1/frozen_except.py --removed $(ECO6_TOP)/reports/5_3_eco1.removed.txt \
	  --patch $(ECO6_TOP)/results/5_3_eco1.patch.tcl --output $(ECO6_TOP)/frozen.toml \
	  --level rishi_cdeq_eco6 --eco 6
	@cmp -s $(ECO6_TOP)/frozen.toml signoff/rishi_cdeq_eco6.frozen.toml || \
	  { echo "signoff/rishi_cdeq_eco6.frozen.toml differs from $(ECO6_TOP)/frozen.toml"; exit 1; }

# Release 1.5's bench, unchanged, on the ECO 6 RTL. Its mismatches by the
# rules of release 1.6 are listed in tests/cases/eco6_compat.txt, and a run
# passes only when its failures are exactly those.
.PHONY: eco6-compat eco6-reset-sim eco6-scan-sim eco6-flat-timing eco6-targets eco6-shift-ir \
        eco6-worst-paths eco6-scan-en-share eco6-power-slack

eco6-compat: eco6-src
	python3 tests/eco_compat.py --bench designs/rishi_cdeq_eco5.json --design designs/rishi_cdeq_eco6.json \
	  --expected tests/cases/eco6_compat.txt --work build/eco6_compat

# Own checks of the ECO 6 top with the partition of release 1.3, each
# writing under build/eco6_checks. Flat timing also reports the worst
# paths through the cells that the patch added.
eco6-reset-sim:
	python3 tests/reset_sim.py --level final --rtl-dir $(ECO6_SRC)/rtl $(ECO6_LEVELS) \
	  --output $(ECO6_CHECKS)/reset_sim

eco6-scan-sim: eco3-scan-description eco6-scan-description
	python3 tests/scan_shift.py $(ECO6_LEVELS) --work $(ECO6_CHECKS)/scan_sim --threads 3

eco6-flat-timing:
	@mkdir -p $(ECO6_CHECKS)
	cp $(ECO6_TOP)/results/5_3_eco1.added.txt $(ECO6_CHECKS)/patch_cells.txt
	python3 tests/flat_timing.py $(ECO6_LEVELS) --build $(ECO6_CHECKS)/flat_timing --jobs 4 \
	  --through $(ECO6_CHECKS)/patch_cells.txt

eco6-targets:
	python3 tests/targets.py $(ECO6_LEVELS)

eco6-shift-ir:
	python3 tests/shift_ir.py $(ECO6_LEVELS) --work $(ECO6_CHECKS)/shift_ir --activity $(ECO6_CHECKS)/scan_sim

eco6-worst-paths:
	python3 tests/worst_paths.py --flat $(ECO6_CHECKS)/flat_timing --rst
	python3 tests/worst_paths.py --flat $(ECO6_CHECKS)/flat_timing --cells $(ECO6_CHECKS)/patch_cells.txt --rst
	python3 tests/worst_paths.py rishi_cdeq_eco6 --rst

eco6-scan-en-share:
	python3 tests/scan_en_share.py --top-build $(ECO6_TOP) --partition-build $(ECO3_STREAM)

eco6-power-slack:
	python3 tests/power_slack.py --level rishi_cdeq_eco6 --def $(ECO6_TOP)/final/rishi_cdeq.def \
	  --signoff-run build/signoff/rishi_cdeq_eco6 --views $(ECO3_STREAM)/views \
	  --work build/power_slack/rishi_cdeq_eco6 --out build/power_slack/rishi_cdeq_eco6.txt

# ------------------------------------------------------------ functional ECO 7
# The sources of ECO 6 are copied to build/rishi_cdeq_eco7/src and the
# patches in eco/eco7 are applied there, after ECO 6's, so that the RTL
# and benches of releases 1.0 to 1.6 stay as they are.
ECO7_DIR     = build/rishi_cdeq_eco7
ECO7_SRC     = $(ECO7_DIR)/src
ECO7_PATCHES = $(sort $(wildcard eco/eco7/*.patch))

.PHONY: eco7-src

eco7-src: eco6-src
	@rm -rf $(ECO7_DIR)/src.new
	@mkdir -p $(ECO7_DIR)/src.new
	@cp -r $(ECO6_SRC)/rtl $(ECO6_SRC)/tb $(ECO6_SRC)/tests $(ECO6_SRC)/model $(ECO7_DIR)/src.new/
	@for patch in $(ECO7_PATCHES); do \
	  patch -s -p1 -d $(ECO7_DIR)/src.new --no-backup-if-mismatch -i $(abspath $$patch) || exit 1; \
	done
	@mkdir -p $(ECO7_SRC)
	@rsync -rc --delete $(ECO7_DIR)/src.new/ $(ECO7_SRC)/
	@rm -rf $(ECO7_DIR)/src.new
	@echo "eco7-src: $(words $(ECO7_PATCHES)) patches applied in $(ECO7_SRC)"

# The patch is taken from the synthesized netlists of releases 1.6 and 1.7
# and applied to the routed top of release 1.6, whose final DEF must still
# be that of run r36 byte for byte. The frozen exceptions are written
# again from the ECO stage's lists and must equal the committed file.
ECO7_TOP    = build/rishi_cdeq_eco7
ECO7_CHECKS = build/eco7_checks
ECO7_LEVELS = --top-build $(ECO7_TOP) --stream-build $(ECO3_STREAM)
WIRES_DEF_rishi_cdeq_eco7 = build/rishi_cdeq_eco7/final/rishi_cdeq.def

.PHONY: eco6-check synth-eco7 route-eco7 gds-eco7 wires-rishi_cdeq_eco7 views-eco7 eco7-scan-description \
        eco7-frozen

eco6-check: gds-stream-eco3 gds-eco6
	md5sum -c tests/cases/release_1_6.md5

synth-eco7: eco7-src views-stream-eco3
	$(TOP7) synth

route-eco7: eco6-check synth-eco6 synth-eco7
	$(TOP7) route-report

gds-eco7: route-eco7
	$(TOP7) gds

wires-rishi_cdeq_eco7: gds-eco7
	@level=$(@:wires-%=%); mkdir -p $(WIRES)/$$level; \
	if md5sum $(WIRES_DEF_$(@:wires-%=%)) | cmp -s - $(WIRES)/$$level/layout.md5; then \
	  echo "$@: sign-off's wires are those of the current DEF"; \
	else \
	  rm -f $(WIRES)/$$level/layout.md5; \
	  signoff run signoff/$$level.toml --only parasitics --out $(WIRES)/$$level/run -j 4 || exit 1; \
	  for corner in SS FF TT; do \
	    cp $(WIRES)/$$level/run/parasitics/$$corner.spef $(WIRES)/$$level/$$corner.spef || exit 1; \
	  done; \
	  md5sum $(WIRES_DEF_$(@:wires-%=%)) > $(WIRES)/$$level/layout.md5; \
	fi

views-eco7: gds-eco7 wires-rishi_cdeq_eco7
	$(TOP7) views

eco7-scan-description: gds-stream-eco3 gds-eco7
	python3 flow/common/scan_description.py $(ECO7_TOP)/final/rishi_cdeq.def \
	  --partition $(ECO3_STREAM)/final/cdeq_stream.def --leaf-order \
	  -o $(ECO7_TOP)/views/rishi_cdeq.scan

eco7-frozen: route-eco7
	python3 flow/rishi_cdeq_eco1/frozen_except.py --removed $(ECO7_TOP)/reports/5_3_eco1.removed.txt \
	  --patch $(ECO7_TOP)/results/5_3_eco1.patch.tcl --output $(ECO7_TOP)/frozen.toml \
	  --level rishi_cdeq_eco7 --eco 7
	@cmp -s $(ECO7_TOP)/frozen.toml signoff/rishi_cdeq_eco7.frozen.toml || \
	  { echo "signoff/rishi_cdeq_eco7.frozen.toml differs from $(ECO7_TOP)/frozen.toml"; exit 1; }

# Release 1.6's bench, unchanged, on the ECO 7 RTL. Its mismatches by the
# rules of release 1.7 are listed in tests/cases/eco7_compat.txt, and a run
# passes only when its failures are exactly those.
.PHONY: eco7-compat eco7-reset-sim eco7-scan-sim eco7-flat-timing eco7-targets eco7-shift-ir \
        eco7-worst-paths eco7-scan-en-share eco7-power-slack

eco7-compat: eco7-src
	python3 tests/eco_compat.py --bench designs/rishi_cdeq_eco6.json --design designs/rishi_cdeq_eco7.json \
	  --expected tests/cases/eco7_compat.txt --work build/eco7_compat

# Own checks of the ECO 7 top with the partition of release 1.3, each
# writing under build/eco7_checks. Flat timing also reports the worst
# paths through the cells that the patch added.
eco7-reset-sim:
	python3 tests/reset_sim.py --level final --rtl-dir $(ECO7_SRC)/rtl $(ECO7_LEVELS) \
	  --output $(ECO7_CHECKS)/reset_sim

eco7-scan-sim: eco3-scan-description eco7-scan-description
	python3 tests/scan_shift.py $(ECO7_LEVELS) --work $(ECO7_CHECKS)/scan_sim --threads 3

eco7-flat-timing:
	@mkdir -p $(ECO7_CHECKS)
	cp $(ECO7_TOP)/results/5_3_eco1.added.txt $(ECO7_CHECKS)/patch_cells.txt
	python3 tests/flat_timing.py $(ECO7_LEVELS) --build $(ECO7_CHECKS)/flat_timing --jobs 4 \
	  --through $(ECO7_CHECKS)/patch_cells.txt

eco7-targets:
	python3 tests/targets.py $(ECO7_LEVELS)

eco7-shift-ir:
	python3 tests/shift_ir.py $(ECO7_LEVELS) --work $(ECO7_CHECKS)/shift_ir --activity $(ECO7_CHECKS)/scan_sim

eco7-worst-paths:
	python3 tests/worst_paths.py --flat $(ECO7_CHECKS)/flat_timing --rst
	python3 tests/worst_paths.py --flat $(ECO7_CHECKS)/flat_timing --cells $(ECO7_CHECKS)/patch_cells.txt --rst
	python3 tests/worst_paths.py rishi_cdeq_eco7 --rst

eco7-scan-en-share:
	python3 tests/scan_en_share.py --top-build $(ECO7_TOP) --partition-build $(ECO3_STREAM)

eco7-power-slack:
	python3 tests/power_slack.py --level rishi_cdeq_eco7 --def $(ECO7_TOP)/final/rishi_cdeq.def \
	  --signoff-run build/signoff/rishi_cdeq_eco7 --views $(ECO3_STREAM)/views \
	  --work build/power_slack/rishi_cdeq_eco7 --out build/power_slack/rishi_cdeq_eco7.txt

# ------------------------------------------------------------ timing by mode
.PHONY: timing-modes

timing-modes: views-stream
	$(STREAM) timing-modes
	$(TOP) timing-modes

# ------------------------------------------------------------ checks
.PHONY: ci

ci:
	tests/ci_steps.sh

# ------------------------------------------------------------ four-state reset simulation
# RTL, then the synthesized netlists of both levels
.PHONY: reset-sim

reset-sim:
	python3 tests/reset_sim.py

# ------------------------------------------------------------ scan chain description
# Traced from each level's final DEF; the top's takes the partition's chains
# from the partition's final DEF. Each fails unless every chain leaves each
# clock-tree leaf only once.
.PHONY: scan-description

scan-description: gds-stream gds-top
	python3 flow/common/scan_description.py build/cdeq_stream/final/cdeq_stream.def \
	  --leaf-order -o build/cdeq_stream/views/cdeq_stream.scan
	python3 flow/common/scan_description.py build/rishi_cdeq/final/rishi_cdeq.def \
	  --partition build/cdeq_stream/final/cdeq_stream.def --leaf-order \
	  -o build/rishi_cdeq/views/rishi_cdeq.scan

.PHONY: eco2-scan-description

eco2-scan-description: gds-stream-eco2 gds-eco2
	python3 flow/common/scan_description.py build/cdeq_stream_eco2/final/cdeq_stream.def \
	  --leaf-order -o build/cdeq_stream_eco2/views/cdeq_stream.scan
	python3 flow/common/scan_description.py build/rishi_cdeq_eco2/final/rishi_cdeq.def \
	  --partition build/cdeq_stream_eco2/final/cdeq_stream.def --leaf-order \
	  -o build/rishi_cdeq_eco2/views/rishi_cdeq.scan

.PHONY: eco1-scan-description

eco1-scan-description: gds-stream gds-eco1
	python3 flow/common/scan_description.py $(ECO_DIR)/final/rishi_cdeq.def \
	  --partition build/cdeq_stream/final/cdeq_stream.def --leaf-order \
	  -o $(ECO_DIR)/views/rishi_cdeq.scan

# ------------------------------------------------------------ scan shift
.PHONY: scan-sim

scan-sim: scan-description
	python3 tests/scan_shift.py --work build/scan_sim --threads 3

# ------------------------------------------------------------ flat timing
.PHONY: flat-timing

flat-timing:
	python3 tests/flat_timing.py --build build/flat_timing --jobs 4

# ------------------------------------------------------------ scan enable share
# The top's share of the scan_en bound (its own bound less the partition's,
# read from both capture constraints) at every partition's scan_en pin, at
# SS, FF and TT, on sign-off's wires where they exist. The share must equal
# the layout's repair target (constraints/rishi_cdeq.capture.layout.sdc),
# and the block's own constraints may not bound those pins.
.PHONY: scan-en-share eco1-scan-en-share eco2-scan-en-share

scan-en-share:
	python3 tests/scan_en_share.py --top-build build/rishi_cdeq

eco1-scan-en-share:
	python3 tests/scan_en_share.py --top-build $(ECO_DIR)

eco2-scan-en-share:
	python3 tests/scan_en_share.py --top-build build/rishi_cdeq_eco2 --partition-build build/cdeq_stream_eco2

# ------------------------------------------------------------ leakage and power
# Power by group, leakage by flavor and kind, and each cell's worst setup
# slack of the ECO 2 levels, after their sign-off runs.
.PHONY: eco2-power-slack

eco2-power-slack:
	python3 tests/power_slack.py --level cdeq_stream_eco2 --def build/cdeq_stream_eco2/final/cdeq_stream.def \
	  --signoff-run build/signoff/cdeq_stream_eco2 --work build/power_slack/cdeq_stream_eco2 \
	  --out build/power_slack/cdeq_stream_eco2.txt
	python3 tests/power_slack.py --level rishi_cdeq_eco2 --def build/rishi_cdeq_eco2/final/rishi_cdeq.def \
	  --signoff-run build/signoff/rishi_cdeq_eco2 --views build/cdeq_stream_eco2/views \
	  --work build/power_slack/rishi_cdeq_eco2 --out build/power_slack/rishi_cdeq_eco2.txt

# ------------------------------------------------------------ cell and floorplan targets
# SLVT share, hold-buffer area, utilization, channels and pin sides of the
# routed levels
.PHONY: targets

targets:
	python3 tests/targets.py

# ------------------------------------------------------------ shift IR
# static drop of both levels at 1.25 times scan shift power, with the
# switching activity that scan-sim leaves in build/scan_sim
.PHONY: shift-ir

shift-ir:
	python3 tests/shift_ir.py --work build/shift_ir --activity build/scan_sim

# ------------------------------------------------------------ own checks of the ECO top
# The same checks on the top of functional ECO 1 with the unchanged
# partition, each writing under build/eco1_checks.
ECO_CHECKS = build/eco1_checks

.PHONY: eco1-reset-sim eco1-scan-sim eco1-flat-timing eco1-targets eco1-shift-ir eco1-worst-paths

eco1-reset-sim:
	python3 tests/reset_sim.py --rtl-dir $(ECO_SRC)/rtl --top-synth $(ECO_DIR)/synth/rishi_cdeq.v \
	  --output $(ECO_CHECKS)/reset_sim

eco1-scan-sim: scan-description eco1-scan-description
	python3 tests/scan_shift.py --top-build $(ECO_DIR) --work $(ECO_CHECKS)/scan_sim --threads 3

eco1-flat-timing:
	python3 tests/worst_paths.py --new-cells $(ECO_DIR) --base build/rishi_cdeq --cells $(ECO_CHECKS)/new_cells.txt
	python3 tests/flat_timing.py --top-build $(ECO_DIR) --build $(ECO_CHECKS)/flat_timing --jobs 4 \
	  --through $(ECO_CHECKS)/new_cells.txt

eco1-targets:
	python3 tests/targets.py --top-build $(ECO_DIR)

eco1-shift-ir:
	python3 tests/shift_ir.py --top-build $(ECO_DIR) --work $(ECO_CHECKS)/shift_ir --activity $(ECO_CHECKS)/scan_sim

# The five worst setup and hold paths of each mode at both corners through
# the ECO's new cells, from the reports of eco1-flat-timing.
eco1-worst-paths:
	python3 tests/worst_paths.py --flat $(ECO_CHECKS)/flat_timing --cells $(ECO_CHECKS)/new_cells.txt --rst

# ------------------------------------------------------------ own checks of release 1.2
# The same checks on the swapped partition and top, each writing under
# build/eco2_checks. Their RTL is ECO 1's, so the reset simulation runs
# their final netlists, which must hold no cell without a model.
ECO2_CHECKS = build/eco2_checks
ECO2_STREAM = build/cdeq_stream_eco2
ECO2_TOP    = build/rishi_cdeq_eco2
ECO2_LEVELS = --top-build $(ECO2_TOP) --stream-build $(ECO2_STREAM)

.PHONY: eco2-reset-sim eco2-scan-sim eco2-flat-timing eco2-targets eco2-shift-ir eco2-worst-paths

eco2-reset-sim:
	python3 tests/reset_sim.py --level final --rtl-dir $(ECO_SRC)/rtl $(ECO2_LEVELS) \
	  --output $(ECO2_CHECKS)/reset_sim

eco2-scan-sim: eco2-scan-description
	python3 tests/scan_shift.py $(ECO2_LEVELS) --work $(ECO2_CHECKS)/scan_sim --threads 3

# Flat timing also reports the worst paths through the top's own cells,
# which the top's sign-off times on the partition's views.
eco2-flat-timing:
	python3 tests/worst_paths.py --level-cells $(ECO2_TOP) --cells $(ECO2_CHECKS)/top_cells.txt
	python3 tests/flat_timing.py $(ECO2_LEVELS) --build $(ECO2_CHECKS)/flat_timing --jobs 4 \
	  --through $(ECO2_CHECKS)/top_cells.txt

eco2-targets:
	python3 tests/targets.py $(ECO2_LEVELS)

eco2-shift-ir:
	python3 tests/shift_ir.py $(ECO2_LEVELS) --work $(ECO2_CHECKS)/shift_ir --activity $(ECO2_CHECKS)/scan_sim

# The five worst setup and hold paths of each mode: flat across the
# hierarchy from eco2-flat-timing, and through the top's own cells at both
# corners, then each level at sign-off.
eco2-worst-paths:
	python3 tests/worst_paths.py --flat $(ECO2_CHECKS)/flat_timing --rst
	python3 tests/worst_paths.py --flat $(ECO2_CHECKS)/flat_timing --cells $(ECO2_CHECKS)/top_cells.txt --rst
	python3 tests/worst_paths.py cdeq_stream_eco2 --rst
	python3 tests/worst_paths.py rishi_cdeq_eco2 --rst

# The worst setup paths from two scan inputs into the partitions, which
# flat timing finds in func at SS, timed on the partition's views of
# release 1.2 and of release 1.1 (runs/r26_eco2.rst, section 5); after
# the sign-off of both tops.
.PHONY: eco2-view-path

eco2-view-path:
	python3 tests/view_path.py --top-build $(ECO2_TOP) --stream-build $(ECO2_STREAM) \
	  --spef build/signoff/rishi_cdeq_eco2/parasitics/SS.spef --out $(ECO2_CHECKS)/view_path/eco2.rpt \
	  'scan_in[60]' 'scan_in[46]'
	python3 tests/view_path.py --top-build $(ECO_DIR) --stream-build build/cdeq_stream \
	  --spef build/signoff/rishi_cdeq_eco1/parasitics/SS.spef --out $(ECO2_CHECKS)/view_path/eco1.rpt \
	  'scan_in[60]' 'scan_in[46]'

# ------------------------------------------------------------ own checks of release 1.3
# The same checks on the spare levels, each writing under build/eco3_checks,
# and the checks of the spares themselves: their spread, and the
# partition's views against flat timing.
ECO3_CHECKS = build/eco3_checks
ECO3_STREAM = build/cdeq_stream_eco3
ECO3_TOP    = build/rishi_cdeq_eco3
ECO3_LEVELS = --top-build $(ECO3_TOP) --stream-build $(ECO3_STREAM)

.PHONY: eco3-scan-description eco3-spread eco3-trial eco3-view-check eco3-reset-sim eco3-scan-sim \
        eco3-flat-timing eco3-targets eco3-shift-ir eco3-worst-paths eco3-scan-en-share eco3-power-slack

eco3-scan-description: gds-stream-eco3 gds-eco3
	python3 flow/common/scan_description.py $(ECO3_STREAM)/final/cdeq_stream.def \
	  --leaf-order -o $(ECO3_STREAM)/views/cdeq_stream.scan
	python3 flow/common/scan_description.py $(ECO3_TOP)/final/rishi_cdeq.def \
	  --partition $(ECO3_STREAM)/final/cdeq_stream.def --leaf-order \
	  -o $(ECO3_TOP)/views/rishi_cdeq.scan

SPARE_KINDS = flop0 flop1 oa21 maj tielo0 tielo1 buf tiehi inv nand2 nor2 ao21 xor2

eco3-spread: gds-stream-eco3 gds-eco3
	python3 tests/spare_spread.py $(ECO3_STREAM)/final/cdeq_stream.def --bar 25 --mix $(SPARE_KINDS) \
	  --out $(ECO3_CHECKS)/spread/cdeq_stream_eco3
	python3 tests/spare_spread.py $(ECO3_TOP)/final/rishi_cdeq.def --lef $(ECO3_STREAM)/views/cdeq_stream.lef \
	  --bar 50 --mix $(SPARE_KINDS) --out $(ECO3_CHECKS)/spread/rishi_cdeq_eco3

# Design review R20's trial on a scratch copy of the released top, never
# released: a spare NAND2 and a spare flop wired by metal alone into an
# observation register, the flop spliced into its chain, then the frozen
# check (base layers unchanged), timing and the scan shift simulation.
TRIAL = build/spare_trial

.PHONY: eco3-trial

eco3-trial: gds-eco3 eco3-scan-description
	$(TOP3) spare-trial
	python3 flow/common/scan_description.py $(TRIAL)/final/rishi_cdeq.def \
	  --partition $(ECO3_STREAM)/final/cdeq_stream.def --leaf-order -o $(TRIAL)/views/rishi_cdeq.scan
	signoff run signoff/rishi_cdeq_eco3_trial.toml --only frozen,slack,electrical --out $(TRIAL)/signoff -j 4
	python3 tests/scan_shift.py --top-build $(TRIAL) --stream-build $(ECO3_STREAM) --work $(TRIAL)/scan_sim \
	  --threads 3

eco3-reset-sim:
	python3 tests/reset_sim.py --level final --rtl-dir $(ECO_SRC)/rtl $(ECO3_LEVELS) \
	  --output $(ECO3_CHECKS)/reset_sim

eco3-scan-sim: eco3-scan-description
	python3 tests/scan_shift.py $(ECO3_LEVELS) --work $(ECO3_CHECKS)/scan_sim --threads 3

eco3-flat-timing:
	python3 tests/worst_paths.py --level-cells $(ECO3_TOP) --cells $(ECO3_CHECKS)/top_cells.txt
	python3 tests/flat_timing.py $(ECO3_LEVELS) --build $(ECO3_CHECKS)/flat_timing --jobs 4 \
	  --through $(ECO3_CHECKS)/top_cells.txt

eco3-targets:
	python3 tests/targets.py $(ECO3_LEVELS)

eco3-shift-ir:
	python3 tests/shift_ir.py $(ECO3_LEVELS) --work $(ECO3_CHECKS)/shift_ir --activity $(ECO3_CHECKS)/scan_sim

eco3-worst-paths:
	python3 tests/worst_paths.py --flat $(ECO3_CHECKS)/flat_timing --rst
	python3 tests/worst_paths.py --flat $(ECO3_CHECKS)/flat_timing --cells $(ECO3_CHECKS)/top_cells.txt --rst
	python3 tests/worst_paths.py cdeq_stream_eco3 --rst
	python3 tests/worst_paths.py rishi_cdeq_eco3 --rst

eco3-scan-en-share:
	python3 tests/scan_en_share.py --top-build $(ECO3_TOP) --partition-build $(ECO3_STREAM)

eco3-power-slack:
	python3 tests/power_slack.py --level cdeq_stream_eco3 --def $(ECO3_STREAM)/final/cdeq_stream.def \
	  --signoff-run build/signoff/cdeq_stream_eco3 --work build/power_slack/cdeq_stream_eco3 \
	  --out build/power_slack/cdeq_stream_eco3.txt
	python3 tests/power_slack.py --level rishi_cdeq_eco3 --def $(ECO3_TOP)/final/rishi_cdeq.def \
	  --signoff-run build/signoff/rishi_cdeq_eco3 --views $(ECO3_STREAM)/views \
	  --work build/power_slack/rishi_cdeq_eco3 --out build/power_slack/rishi_cdeq_eco3.txt

# The top on the partition's views against flat timing of both netlists,
# at every partition pin, in every mode at SS and FF (4 one-thread
# sessions), after the sign-off runs of both levels; the hand-off fails
# through it.
.PHONY: eco3-view-check

eco3-view-check:
	python3 tests/view_check.py --top-build $(ECO3_TOP) --stream-build $(ECO3_STREAM) \
	  --work build/view_check/rishi_cdeq_eco3 --jobs 4

# ------------------------------------------------------------ release 1.2 on views of the new method
# Release 1.2's partition with Liberty views written by the method of
# release 1.3, in a folder of their own. The final database is taken as
# made (-o), and the stamps and logs lie beside the views, so release
# 1.2's views and stamps are not touched. The LEF, GDS and netlist are
# release 1.2's. The top of release 1.2 timed by sign-off on those views is
# the reference of release 1.3's top (design review R21); the view check
# on release 1.2's own views fails, since they are optimistic. The checks
# read the sign-off runs of release 1.2's levels.
ECO2_CHECKED = build/cdeq_stream_eco2/views_checked

.PHONY: views-stream-eco2-checked signoff-r21 eco2-view-check eco2-view-check-checked

views-stream-eco2-checked: views-stream-eco2
	$(STREAM2) -o build/cdeq_stream_eco2/results/6_final.odb VIEW_CHECK_DERATE=1 VIEW_EXACT_ARCS=1 \
	  VIEW_MODES="func shift capture" VIEW_DIR=$(ECO2_CHECKED) STAMP_DIR=$(ECO2_CHECKED)/stamps \
	  LOG_DIR=$(ECO2_CHECKED)/logs NUM_CORES=4 liberty-views
	cp build/cdeq_stream_eco2/views/cdeq_stream.lef build/cdeq_stream_eco2/views/cdeq_stream.gds \
	  build/cdeq_stream_eco2/views/cdeq_stream.v $(ECO2_CHECKED)/

signoff-r21: views-stream-eco2-checked
	signoff run signoff/rishi_cdeq_eco2.toml -D stream_views=$(ECO2_CHECKED) --only timing \
	  --out build/signoff_r21/rishi_cdeq_eco2 -j 4

eco2-view-check:
	python3 tests/view_check.py --top-build build/rishi_cdeq_eco2 --stream-build build/cdeq_stream_eco2 \
	  --work build/view_check/release_1_2_views --jobs 4

eco2-view-check-checked: views-stream-eco2-checked
	python3 tests/view_check.py --top-build build/rishi_cdeq_eco2 --stream-build build/cdeq_stream_eco2 \
	  --views $(ECO2_CHECKED) --work build/view_check/release_1_2_checked_views --jobs 4

# ------------------------------------------------------------ sign-off
# Every level from a clean checkout to GDS, the seven ECOs included, the
# sign-off of each of the eleven levels (a partition before its tops, since
# their levels check reads its run), the hand-off set of release 1.7,
# which takes sign-off's wires, and the project's own checks of every
# release. Run it with make -j 4: the sign-offs and checks that do not
# wait for one another run side by side. Every step runs, each writes its
# log and exit status under build/signoff_status, and the target fails if
# any of them failed, but for a step whose name stands in signoff/pending,
# which is reported as open, as sign-off reports its own pending items.
# SIGNOFF_ARGS=--record renews the levels' rows in runs/signoff.csv.
SIGNOFF_LEVELS = cdeq_stream rishi_cdeq rishi_cdeq_eco1 cdeq_stream_eco2 rishi_cdeq_eco2 \
                 cdeq_stream_eco3 rishi_cdeq_eco3 rishi_cdeq_eco4 rishi_cdeq_eco5 rishi_cdeq_eco6 \
                 rishi_cdeq_eco7
SIGNOFF_JOBS   = 4
STATUS         = build/signoff_status

.PHONY: layouts signoff $(SIGNOFF_LEVELS:%=signoff-%)

layouts: views-top views-eco1 views-eco2 views-eco3 views-eco4 views-eco5 views-eco6 views-eco7 \
         scan-description eco1-scan-description eco2-scan-description eco3-scan-description \
         eco4-scan-description eco5-scan-description eco6-scan-description eco7-scan-description

signoff-cdeq_stream:      gds-stream
signoff-rishi_cdeq:       signoff-cdeq_stream views-top
signoff-rishi_cdeq_eco1:  signoff-cdeq_stream views-eco1
signoff-cdeq_stream_eco2: views-stream-eco2
signoff-rishi_cdeq_eco2:  signoff-cdeq_stream_eco2 views-eco2
signoff-cdeq_stream_eco3: views-stream-eco3
signoff-rishi_cdeq_eco3:  signoff-cdeq_stream_eco3 views-eco3
signoff-rishi_cdeq_eco4:  signoff-cdeq_stream_eco3 views-eco4
signoff-rishi_cdeq_eco5:  signoff-cdeq_stream_eco3 views-eco5
signoff-rishi_cdeq_eco6:  signoff-cdeq_stream_eco3 views-eco6
signoff-rishi_cdeq_eco7:  signoff-cdeq_stream_eco3 views-eco7

$(SIGNOFF_LEVELS:%=signoff-%):
	@mkdir -p $(STATUS)
	@level=$(@:signoff-%=%); \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(STATUS)/$$level.log 2>&1; \
	  echo $$? > $(STATUS)/$$level.status; \
	  echo "$$level: $$(tail -1 $(STATUS)/$$level.log)"

# Own checks of releases 1.0 to 1.7, each after the layouts and the
# sign-off runs whose wires or reports it reads.
CHECKS_1_0 = reset-sim scan-sim flat-timing targets shift-ir scan-en-share
CHECKS_1_1 = eco1-frozen eco1-reset-sim eco1-scan-sim eco1-flat-timing eco1-targets eco1-shift-ir \
             eco1-worst-paths eco1-scan-en-share
CHECKS_1_2 = eco2-reset-sim eco2-scan-sim eco2-flat-timing eco2-targets eco2-shift-ir \
             eco2-worst-paths eco2-scan-en-share eco2-power-slack
CHECKS_1_3 = eco3-spread eco3-trial eco3-reset-sim eco3-scan-sim eco3-flat-timing eco3-targets \
             eco3-shift-ir eco3-worst-paths eco3-scan-en-share eco3-power-slack eco3-view-check
CHECKS_1_4 = eco4-compat eco4-cells eco4-reset-sim eco4-scan-sim eco4-flat-timing eco4-targets \
             eco4-shift-ir eco4-worst-paths eco4-scan-en-share eco4-power-slack eco4-spread
CHECKS_1_5 = eco5-frozen eco5-compat eco5-reset-sim eco5-scan-sim eco5-flat-timing eco5-targets \
             eco5-shift-ir eco5-worst-paths eco5-scan-en-share eco5-power-slack
CHECKS_1_6 = eco6-frozen eco6-compat eco6-reset-sim eco6-scan-sim eco6-flat-timing eco6-targets \
             eco6-shift-ir eco6-worst-paths eco6-scan-en-share eco6-power-slack
CHECKS_1_7 = handoff-sdc-check eco7-frozen eco7-compat eco7-reset-sim eco7-scan-sim eco7-flat-timing eco7-targets \
             eco7-shift-ir eco7-worst-paths eco7-scan-en-share eco7-power-slack
CHECKS     = $(CHECKS_1_0) $(CHECKS_1_1) $(CHECKS_1_2) $(CHECKS_1_3) $(CHECKS_1_4) $(CHECKS_1_5) $(CHECKS_1_6) \
             $(CHECKS_1_7)

.PHONY: $(CHECKS:%=check-%)

$(CHECKS:%=check-%): layouts

check-flat-timing check-scan-en-share:                 signoff-cdeq_stream signoff-rishi_cdeq
check-eco1-flat-timing check-eco1-scan-en-share:       signoff-rishi_cdeq_eco1
check-eco2-flat-timing check-eco2-scan-en-share \
  check-eco2-power-slack:                              signoff-cdeq_stream_eco2 signoff-rishi_cdeq_eco2
check-eco3-flat-timing check-eco3-scan-en-share \
  check-eco3-power-slack check-eco3-view-check:        signoff-cdeq_stream_eco3 signoff-rishi_cdeq_eco3
check-eco4-flat-timing check-eco4-scan-en-share \
  check-eco4-power-slack:                              signoff-cdeq_stream_eco3 signoff-rishi_cdeq_eco4
check-eco5-flat-timing check-eco5-scan-en-share \
  check-eco5-power-slack:                              signoff-cdeq_stream_eco3 signoff-rishi_cdeq_eco5
check-eco6-flat-timing check-eco6-scan-en-share \
  check-eco6-power-slack:                              signoff-cdeq_stream_eco3 signoff-rishi_cdeq_eco6
check-eco7-flat-timing check-eco7-scan-en-share \
  check-eco7-power-slack check-handoff-sdc-check:      signoff-cdeq_stream_eco3 signoff-rishi_cdeq_eco7
check-shift-ir:                                        check-scan-sim
check-eco1-shift-ir:                                   check-eco1-scan-sim
check-eco2-shift-ir:                                   check-eco2-scan-sim
check-eco3-shift-ir:                                   check-eco3-scan-sim
check-eco4-shift-ir:                                   check-eco4-scan-sim
check-eco5-shift-ir:                                   check-eco5-scan-sim
check-eco6-shift-ir:                                   check-eco6-scan-sim
check-eco7-shift-ir:                                   check-eco7-scan-sim
check-eco1-worst-paths:                                check-eco1-flat-timing
check-eco2-worst-paths:                                check-eco2-flat-timing
check-eco3-worst-paths:                                check-eco3-flat-timing
check-eco4-worst-paths:                                check-eco4-flat-timing
check-eco5-worst-paths:                                check-eco5-flat-timing
check-eco6-worst-paths:                                check-eco6-flat-timing
check-eco7-worst-paths:                                check-eco7-flat-timing

# Each check runs in a make of its own, serial, that takes the layouts as
# made, so that two checks never remake the same file at once.
LAYOUT_TARGETS = gds-stream views-stream gds-top views-top eco-src base-check synth-eco1 route-eco1 \
                 gds-eco1 views-eco1 eco1-check wires-cdeq_stream wires-rishi_cdeq_eco1 \
                 gds-stream-eco2 views-stream-eco2 gds-eco2 views-eco2 eco2-check \
                 gds-stream-eco3 wires-cdeq_stream_eco3 views-stream-eco3 gds-eco3 wires-rishi_cdeq_eco3 \
                 views-eco3 scan-description eco1-scan-description eco2-scan-description \
                 eco3-scan-description eco4-src eco3-check synth-eco4 gds-eco4 wires-rishi_cdeq_eco4 views-eco4 \
                 eco4-scan-description eco5-src eco4-check synth-eco5 route-eco5 gds-eco5 wires-rishi_cdeq_eco5 \
                 views-eco5 eco5-scan-description eco6-src eco5-check synth-eco6 route-eco6 gds-eco6 \
                 wires-rishi_cdeq_eco6 views-eco6 eco6-scan-description eco7-src eco6-check synth-eco7 \
                 route-eco7 gds-eco7 wires-rishi_cdeq_eco7 views-eco7 eco7-scan-description handoff-inputs
AS_MADE        = -j 1 $(addprefix -o ,$(LAYOUT_TARGETS))

$(CHECKS:%=check-%):
	@mkdir -p $(STATUS)
	@$(MAKE) $(AS_MADE) --no-print-directory $(@:check-%=%) > $(STATUS)/$(@:check-%=%).log 2>&1; \
	  echo $$? > $(STATUS)/$(@:check-%=%).status; \
	  echo "$(@:check-%=%): exit $$(cat $(STATUS)/$(@:check-%=%).status)"

check-handoff-sdc-check: handoff-for-check

.PHONY: handoff-for-check
handoff-for-check: layouts signoff-cdeq_stream_eco3 signoff-rishi_cdeq_eco7
	@mkdir -p $(STATUS)
	@$(MAKE) $(AS_MADE) --no-print-directory handoff > $(STATUS)/handoff.log 2>&1; \
	  echo $$? > $(STATUS)/handoff.status; echo "handoff: exit $$(cat $(STATUS)/handoff.status)"

signoff: $(SIGNOFF_LEVELS:%=signoff-%) $(CHECKS:%=check-%) handoff-for-check
	@status=0; \
	for name in $(SIGNOFF_LEVELS) handoff $(CHECKS); do \
	  code=$$(cat $(STATUS)/$$name.status 2>/dev/null || echo missing); \
	  if [ "$$code" != 0 ] && grep -q "^$$name " signoff/pending; then \
	    printf '%-22s %s, open (signoff/pending)\n' $$name $$code; \
	  else \
	    printf '%-22s %s\n' $$name $$code; \
	    [ "$$code" = 0 ] || status=1; \
	  fi; \
	done; \
	exit $$status
