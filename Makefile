# ==============================================================================
# Makefile : sfsched build targets
# ==============================================================================

.DEFAULT_GOAL := help
SHELL         := bash

include $(sort $(wildcard tools/*.mk))

.PHONY: help
help:
	@echo "make synth | floorplan | place   layout steps (REV=a0 or b0)"
	@echo "make ci-flow                      flow through placement with its checks"
	@echo "make bench | bench-long            testbench runs, and the full-field run"
	@echo "make scan-shift | four-state       scan flush and unknown-output checks"
	@echo "make ci                            every check run at a landing"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh
