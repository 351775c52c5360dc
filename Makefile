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
