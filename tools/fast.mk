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
FAST_FLOW    ?= $(shell realpath -m build)/fast/flow
FAST_REV     ?= a0
FAST_INPUTS   = $(sort $(wildcard $(FAST_SDC_DIR)/*.sdc flow/fast/*.tcl flow/fast/*.mk))
FAST_RESULTS  = $(FAST_FLOW)/results/ihp-sg13g2/sfsched/$(FAST_REV)
FAST_REPORTS  = $(FAST_FLOW)/reports/ihp-sg13g2/sfsched/$(FAST_REV)
FAST_FILES    = python3 -c 'import json; print(" ".join(json.load(open("$(FAST_BUILD)/design.json"))["files"]))'

FAST_MAKE = $(MAKE) --no-print-directory REV=$(FAST_REV) FLOW_BUILD=$(FAST_FLOW) \
  FLOW_SDC=$(FAST_SDC_DIR)/flow.sdc MODE_SDC_DIR=$(FAST_SDC_DIR) DESIGN_SETTINGS=flow/fast/config.mk \
  GRADE_INPUTS="$(FAST_INPUTS)" RTL_FILES="$$($(FAST_FILES))"

.PHONY: fast-src fast-stage fast-layout fast-classes fast-equivalence fast-pins fast-checks fast-bench-long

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

# ------------------------------------------------------------------------------
# Equivalence of the final netlist with release 1.1's RTL
# ------------------------------------------------------------------------------

fast-equivalence: fast-src
	$(FAST_MAKE) eqcheck EQ_NETLIST=$(FAST_RESULTS)/6_final.v

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every pin of each grade layout is that of release 1.0's layout of its
# revision, and the grade's a0 and b0 keep the west, east and south pins
# equal. Release 1.0's b0 must differ from the grade's a0, as a case that the
# comparison can fail.
FAST_DEF = $(FAST_FLOW)/results/ihp-sg13g2/sfsched/$(1)/6_final.def

fast-pins:
	cmp <($(call PINS_OF,$(call FINAL_DEF,a0))) <($(call PINS_OF,$(call FAST_DEF,a0)))
	cmp <($(call PINS_OF,$(call FINAL_DEF,b0))) <($(call PINS_OF,$(call FAST_DEF,b0)))
	! cmp -s <($(call PINS_OF,$(call FINAL_DEF,b0))) <($(call PINS_OF,$(call FAST_DEF,a0)))
	tclsh scripts/compare_pins.tcl $(call FAST_DEF,a0) $(call FAST_DEF,b0)
	python3 scripts/power_sources.py $(call FAST_DEF,a0) $(call FAST_DEF,b0) | cmp - signoff/power_sources.toml
	python3 scripts/spare_table.py $(call FAST_DEF,a0) $(call FAST_DEF,b0) --check doc/integration.rst "fast spare table"

# ------------------------------------------------------------------------------
# Floorplan, scan flush, four-state run and views
# ------------------------------------------------------------------------------

# The clip flags are ordinary scanned registers in the grade, so the chain
# list must hold all four before the flush checks every listed register
FAST_CHECKS = $(MAKE) --no-print-directory REV=$(FAST_REV) FLOW_BUILD=$(FAST_FLOW) MODE_SDC_DIR=$(FAST_SDC_DIR) \
  GRADE_INPUTS="$(FAST_INPUTS)" CHECK_RESULTS=$(FAST_RESULTS) NETLIST_STAGE=6_final \
  VIEWS_DIR=$(shell realpath -m build)/views/fast_$(FAST_REV) \
  SCAN_DIR=$(CHECKS_BUILD)/scan_shift/fast_$(FAST_REV)_6_final FOUR_STATE_DIR=$(CHECKS_BUILD)/four_state_fast \
  FOUR_STATE_RTL="$$($(FAST_FILES) | tr ' ' '\n' | sed 's|^|$(CURDIR)/|' | tr '\n' ' ')"

fast-checks: fast-src
	$(MAKE) --no-print-directory check-floorplan REV=$(FAST_REV) PLACED_DEF=$(FAST_RESULTS)/6_final.def
	test "$$(grep -c 'u_bank[0-3]\.clipped' $(FAST_RESULTS)/3_3_scan_chains.txt)" = 4
	$(FAST_CHECKS) scan-shift
	$(FAST_CHECKS) four-state
	$(FAST_CHECKS) views-handoff
	$(FAST_CHECKS) views-check

# ------------------------------------------------------------------------------
# Full-field run at 6.0 ns
# ------------------------------------------------------------------------------

fast-bench-long: fast-src
	$(MAKE) --no-print-directory bench-long-eco ECO_SIM_BUILD=$(abspath $(FAST_BUILD))/sim CORE_PERIOD=$(FAST_PERIOD)
