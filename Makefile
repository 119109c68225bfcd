# ============================================================================
# Makefile : builds and checks the equalizer
# ============================================================================

STREAM = $(MAKE) --no-print-directory -f tools/flow.mk DESIGN_CONFIG=flow/cdeq_stream/config.mk

# ------------------------------------------------------------ partition
.PHONY: synth-stream place-stream ci-flow equivalence-stream

synth-stream:
	$(STREAM) synth

place-stream:
	$(STREAM) place-report

ci-flow:
	$(STREAM) -k ci

equivalence-stream:
	$(STREAM) equivalence
