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

# ------------------------------------------------------------------------------
# Supply feed points for sign-off
# ------------------------------------------------------------------------------

FINAL_DEF = build/flow/results/ihp-sg13g2/sfsched/$(1)/6_final.def

.PHONY: power-sources
power-sources:
	python3 scripts/power_sources.py $(call FINAL_DEF,a0) $(call FINAL_DEF,b0) > signoff/power_sources.toml
