# ==============================================================================
# fast.mk : the fast grade, release 1.1's RTL laid out for 166.7 MHz
# ==============================================================================

# The grade takes release 1.1's patched sources (eco-src) and runs the flow
# of flow.mk on them in build/fast/flow, with the constraints of
# constraints/fast and the hooks of flow/fast. Release 1.0's and 1.1's
# results are never touched. FAST_REV is a0 or b0.
FAST_PERIOD  := 6.0
FAST_SDC_DIR := constraints/fast
FAST_BUILD   := build/fast
FAST_FLOW     = $(shell realpath -m build)/fast/flow
FAST_REV     ?= a0
FAST_INPUTS   = $(sort $(wildcard $(FAST_SDC_DIR)/*.sdc flow/fast/*.tcl))
FAST_RESULTS  = $(FAST_FLOW)/results/ihp-sg13g2/sfsched/$(FAST_REV)
FAST_REPORTS  = $(FAST_FLOW)/reports/ihp-sg13g2/sfsched/$(FAST_REV)
FAST_FILES    = python3 -c 'import json; print(" ".join(json.load(open("$(FAST_BUILD)/design.json"))["files"]))'

FAST_MAKE = $(MAKE) --no-print-directory REV=$(FAST_REV) FLOW_BUILD=$(FAST_FLOW) \
  FLOW_SDC=$(FAST_SDC_DIR)/flow.sdc MODE_SDC_DIR=$(FAST_SDC_DIR) GRADE_INPUTS="$(FAST_INPUTS)" \
  GRADE_ORFS="SDC_FILE=$(CURDIR)/$(FAST_SDC_DIR)/flow.sdc SFSCHED_SDC=$(CURDIR)/$(FAST_SDC_DIR)/flow.sdc \
    POST_CTS_TCL=$(CURDIR)/flow/fast/cts_repair.tcl" RTL_FILES="$$($(FAST_FILES))"

.PHONY: fast-src fast-stage fast-layout fast-classes

# ------------------------------------------------------------------------------
# Sources and design description
# ------------------------------------------------------------------------------

$(FAST_BUILD)/design.json: build/eco/design.json scripts/grade_design.py
	mkdir -p $(FAST_BUILD)
	python3 scripts/grade_design.py $< $(FAST_PERIOD) $(FAST_SDC_DIR) > $@.tmp
	mv $@.tmp $@

fast-src: eco-src $(FAST_BUILD)/design.json

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# FAST_STAGE is any target of flow.mk (synth, place, cts, grt, layout,
# mode-timing, eqcheck and so on), run on the grade
FAST_STAGE ?= layout

fast-stage: fast-src
	$(FAST_MAKE) $(FAST_STAGE)

fast-layout: fast-src
	$(FAST_MAKE) layout

# Failing endpoints by class at the stage TIMING_STAGE, in the functional mode
fast-classes: fast-src
	$(FAST_MAKE) $(FAST_RESULTS)/$(TIMING_STAGE).odb
	ODB=$(FAST_RESULTS)/$(TIMING_STAGE).odb SDC=$(FAST_SDC_DIR)/func.sdc MODE=func \
	  WIRES=$(if $(filter 4_cts,$(TIMING_STAGE)),placement,$(if $(filter 5_1_grt,$(TIMING_STAGE)),global_routing,$(FAST_RESULTS)/6_final.spef)) \
	  REPORT=$(FAST_REPORTS)/$(TIMING_STAGE)_func_timing.rpt CLASS_REPORT=$(FAST_REPORTS)/$(TIMING_STAGE)_func_classes.rpt \
	  $(LAYPNR) -threads $(THREADS) -exit flow/report_classes.tcl > $(FAST_REPORTS)/$(TIMING_STAGE)_classes.log 2>&1 \
	  || { tail -20 $(FAST_REPORTS)/$(TIMING_STAGE)_classes.log; exit 1; }
	head -4 $(FAST_REPORTS)/$(TIMING_STAGE)_func_timing.rpt
	sed -n '/^slow setup/,/^SRAM read/p' $(FAST_REPORTS)/$(TIMING_STAGE)_func_classes.rpt
