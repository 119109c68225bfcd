# ============================================================================
# Makefile : builds and checks the equalizer
# ============================================================================

STREAM = $(MAKE) --no-print-directory -f tools/flow.mk DESIGN_CONFIG=flow/cdeq_stream/config.mk
TOP    = $(MAKE) --no-print-directory -f tools/flow.mk DESIGN_CONFIG=flow/rishi_cdeq/config.mk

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

views-stream:
	$(STREAM) views

# ------------------------------------------------------------ top
.PHONY: synth-top place-top route-top gds-top

synth-top: views-stream
	$(TOP) synth

place-top: views-stream
	$(TOP) place-report

route-top: views-stream
	$(TOP) route-report

gds-top: views-stream
	$(TOP) gds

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

# ------------------------------------------------------------ scan shift
.PHONY: scan-sim

scan-sim:
	python3 tests/scan_shift.py --work build/scan_sim --threads 4
# ------------------------------------------------------------ flat timing
.PHONY: flat-timing

flat-timing:
	python3 tests/flat_timing.py --build build/flat_timing --jobs 4

# ------------------------------------------------------------ cell and floorplan targets
# SLVT share, hold-buffer area, utilization, channels and pin sides of the
# routed levels
.PHONY: targets

targets:
	python3 tests/targets.py


# ------------------------------------------------------------ sign-off
# Both levels from a clean checkout to GDS, the partition's views, the
# sign-off of each level (partition first, since the top's levels check
# reads its run) and the project's own checks.
.PHONY: signoff

signoff: gds-stream views-stream gds-top
	signoff run signoff/cdeq_stream.toml
	signoff run signoff/rishi_cdeq.toml
	$(MAKE) reset-sim scan-sim flat-timing
