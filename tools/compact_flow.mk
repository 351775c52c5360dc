# ==============================================================================
# compact_flow.mk : release 1.4, release 1.3 in the compact outline c0
# ==============================================================================

# Release 1.4 takes release 1.3's sources and design description
# (tools/low_power.mk) and runs the flow of flow.mk on them in
# build/compact/flow, with the base constraints and the settings of
# flow/compact on top of release 1.3's. COMPACT_REV is c0.
COMPACT_DESIGN  := build/low_power/design.json
COMPACT_FILES    = python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)"))["files"]))'
COMPACT_FLOW    ?= $(shell realpath -m build)/compact/flow
COMPACT_REV     ?= c0
COMPACT_INPUTS   = $(sort $(wildcard flow/compact/*.tcl flow/compact/*.mk) $(LOW_POWER_INPUTS))
COMPACT_RESULTS  = $(COMPACT_FLOW)/results/ihp-sg13g2/sfsched/$(COMPACT_REV)
COMPACT_REPORTS  = $(COMPACT_FLOW)/reports/ihp-sg13g2/sfsched/$(COMPACT_REV)

COMPACT_MAKE = $(MAKE) --no-print-directory REV=$(COMPACT_REV) FLOW_BUILD=$(COMPACT_FLOW) \
  DESIGN_SETTINGS=flow/compact/config.mk GRADE_INPUTS="$(COMPACT_INPUTS)" \
  RTL_FILES="$$($(COMPACT_FILES))"

.PHONY: compact-stage compact-layout compact-classes compact-density compact-equivalence compact-pins \
        compact-checks compact-outline-fault compact-gate-fault compact-ci-flow

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# COMPACT_STAGE is any target of flow.mk, run on c0
COMPACT_STAGE ?= layout

compact-stage: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) $(COMPACT_STAGE)

compact-layout: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) layout

# Failing endpoints by class at the stage TIMING_STAGE, in the functional mode
compact-classes: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) $(COMPACT_RESULTS)/$(TIMING_STAGE).odb
	mkdir -p $(COMPACT_REPORTS)
	ODB=$(COMPACT_RESULTS)/$(TIMING_STAGE).odb SDC=constraints/func.sdc MODE=func \
	  WIRES=$(if $(filter 4_cts,$(TIMING_STAGE)),placement,$(if $(filter 5_1_grt,$(TIMING_STAGE)),global_routing,$(COMPACT_RESULTS)/6_final.spef)) \
	  REPORT=$(COMPACT_REPORTS)/$(TIMING_STAGE)_func_timing.rpt CLASS_REPORT=$(COMPACT_REPORTS)/$(TIMING_STAGE)_func_classes.rpt \
	  $(LAYPNR) -threads $(THREADS) -exit flow/report_classes.tcl > $(COMPACT_REPORTS)/$(TIMING_STAGE)_classes.log 2>&1 \
	  || { tail -20 $(COMPACT_REPORTS)/$(TIMING_STAGE)_classes.log; exit 1; }
	head -4 $(COMPACT_REPORTS)/$(TIMING_STAGE)_func_timing.rpt
	sed -n '/^slow setup/,/^SRAM read/p' $(COMPACT_REPORTS)/$(TIMING_STAGE)_func_classes.rpt

# Placed density map of c0, standard cells over the free area of each bin
compact-density: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) views
	mkdir -p $(COMPACT_REPORTS)
	DEF=$(COMPACT_RESULTS)/3_place.def REPORT=$(COMPACT_REPORTS)/3_place_density.rpt \
	  openroad -exit flow/report_density.tcl > $(COMPACT_REPORTS)/3_place_density.log 2>&1 \
	  || { tail -20 $(COMPACT_REPORTS)/3_place_density.log; exit 1; }
	cat $(COMPACT_REPORTS)/3_place_density.rpt

# ------------------------------------------------------------------------------
# Equivalence of the final netlist with release 1.3's RTL
# ------------------------------------------------------------------------------

compact-equivalence: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) eqcheck EQ_NETLIST=$(COMPACT_RESULTS)/6_final.v

# ------------------------------------------------------------------------------
# Pins and supply feed points
# ------------------------------------------------------------------------------

# South and north pins keep release 1.0's a0 x, and west and east pins its
# order. The check must fail on a copy of c0 with two west pins swapped.
COMPACT_DEF       = $(COMPACT_RESULTS)/6_final.def
COMPACT_PINS_DIR  = $(COMPACT_FLOW)/pins_fault

compact-pins:
	tclsh scripts/compare_pins.tcl --compact $(call FINAL_DEF,a0) $(COMPACT_DEF)
	mkdir -p $(COMPACT_PINS_DIR)
	sed -e '/^PINS /,/^END PINS/{s/chg_data\[0\]/chg_data_swap/g;s/chg_data\[1\]/chg_data[0]/g;s/chg_data_swap/chg_data[1]/g}' \
	  $(COMPACT_DEF) > $(COMPACT_PINS_DIR)/swapped.def
	! cmp -s $(COMPACT_DEF) $(COMPACT_PINS_DIR)/swapped.def
	if tclsh scripts/compare_pins.tcl --compact $(call FINAL_DEF,a0) $(COMPACT_PINS_DIR)/swapped.def \
	  > $(COMPACT_PINS_DIR)/swapped.log; then \
	  echo "compare_pins passed c0 with two west pins swapped"; exit 1; \
	fi
	grep -q '^FAIL the west pins change their order' $(COMPACT_PINS_DIR)/swapped.log
	@echo "compare_pins failed on c0 with two west pins swapped, as it must"
	python3 scripts/pin_table.py --compact $(call FINAL_DEF,a0) $(COMPACT_DEF) --check doc/integration.rst
	python3 scripts/power_sources.py $(COMPACT_DEF) | cmp - signoff/power_sources_compact.toml
	python3 scripts/spare_table.py $(COMPACT_DEF) --check doc/integration.rst "compact spare table"

# ------------------------------------------------------------------------------
# Floorplan, scan flush, four-state run, views and scan capture
# ------------------------------------------------------------------------------

# The clock tree builder moves some gates off the centroid that they were
# placed at, c0's configuration copy gates by up to 152 um. A gate that was
# never moved lay 265 to 675 um from its registers' centroid in c0's
# placement, so the check holds each gate within 200 um.
COMPACT_GATE_REACH := 200

COMPACT_CHECKS = $(MAKE) --no-print-directory REV=$(COMPACT_REV) FLOW_BUILD=$(COMPACT_FLOW) \
  GRADE_INPUTS="$(COMPACT_INPUTS)" CHECK_RESULTS=$(COMPACT_RESULTS) NETLIST_STAGE=6_final \
  VIEWS_DIR=$(shell realpath -m build)/views/compact_$(COMPACT_REV) \
  VIEW_BASE_NAME=a0 VIEW_BASE_DIR=$(shell realpath -m build)/views/a0 VIEW_PIN_MODE=compact \
  SCAN_DIR=$(CHECKS_BUILD)/scan_shift/compact_$(COMPACT_REV)_6_final FOUR_STATE_DIR=$(CHECKS_BUILD)/four_state_compact \
  FOUR_STATE_RTL="$$($(COMPACT_FILES) | tr ' ' '\n' | sed 's|^|$(CURDIR)/|' | tr '\n' ' ')"

COMPACT_CAPTURE = $(MAKE) --no-print-directory LOW_POWER_REV=$(COMPACT_REV) LOW_POWER_RESULTS=$(COMPACT_RESULTS) \
  CAPTURE_DIR=$(CHECKS_BUILD)/scan_capture/compact_$(COMPACT_REV) \
  CAPTURE_FAULT_DIR=$(CHECKS_BUILD)/scan_capture_fault/compact_$(COMPACT_REV)

compact-checks: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory check-floorplan REV=$(COMPACT_REV) PLACED_DEF=$(COMPACT_DEF) CAPTURE_REACH=150 \
	  GATE_REACH=$(COMPACT_GATE_REACH)
	test "$$(grep -c 'u_bank[0-3]\.clipped' $(COMPACT_RESULTS)/3_3_scan_chains.txt)" = 4
	$(COMPACT_CHECKS) scan-shift
	$(COMPACT_CHECKS) four-state
	$(COMPACT_CHECKS) views-handoff
	$(COMPACT_CHECKS) views-check
	$(COMPACT_CAPTURE) low-power-scan-capture
	$(COMPACT_CAPTURE) low-power-scan-capture-fault

# The floorplan check must fail on c0's placed layout with the die one row
# taller, 941.22 um and over 2,000,000 um2
compact-outline-fault: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) views
	DEF_IN=$(COMPACT_RESULTS)/3_place.def DEF_OUT=$(COMPACT_RESULTS)/fault_raise_die.def \
	  openroad -exit tests/cases/floorplan_fault/raise_die.tcl > $(COMPACT_RESULTS)/fault_raise_die.log 2>&1 \
	  || { tail -20 $(COMPACT_RESULTS)/fault_raise_die.log; exit 1; }
	if $(MAKE) --no-print-directory check-floorplan REV=$(COMPACT_REV) PLACED_DEF=$(COMPACT_RESULTS)/fault_raise_die.def \
	  > $(COMPACT_RESULTS)/fault_raise_die.check; then \
	  cat $(COMPACT_RESULTS)/fault_raise_die.check; echo "check_floorplan passed a die over 2,000,000 um2"; exit 1; \
	elif grep -q '^FAIL die_area ' $(COMPACT_RESULTS)/fault_raise_die.check; then \
	  grep '^FAIL' $(COMPACT_RESULTS)/fault_raise_die.check; \
	  echo "check_floorplan failed on the die over 2,000,000 um2, as it must"; \
	else \
	  cat $(COMPACT_RESULTS)/fault_raise_die.check; echo "check_floorplan failed, but not on the die area"; exit 1; \
	fi

# The floorplan check must fail on c0's final layout with lane 0's pipeline
# gate moved 400 um from its registers
compact-gate-fault: $(COMPACT_DESIGN)
	DEF_IN=$(COMPACT_DEF) DEF_OUT=$(COMPACT_RESULTS)/fault_clock_gate.def \
	  openroad -exit tests/cases/floorplan_fault/move_clock_gate.tcl > $(COMPACT_RESULTS)/fault_clock_gate.log 2>&1 \
	  || { tail -20 $(COMPACT_RESULTS)/fault_clock_gate.log; exit 1; }
	if $(MAKE) --no-print-directory check-floorplan REV=$(COMPACT_REV) PLACED_DEF=$(COMPACT_RESULTS)/fault_clock_gate.def \
	  CAPTURE_REACH=150 GATE_REACH=$(COMPACT_GATE_REACH) > $(COMPACT_RESULTS)/fault_clock_gate.check; then \
	  cat $(COMPACT_RESULTS)/fault_clock_gate.check; echo "check_floorplan passed a clock gate far from its registers"; exit 1; \
	elif grep -q '^FAIL clock_gates .*u_lane0.u_pipeline_gate.u_cell lies' $(COMPACT_RESULTS)/fault_clock_gate.check; then \
	  grep '^FAIL' $(COMPACT_RESULTS)/fault_clock_gate.check; \
	  echo "check_floorplan failed on the moved clock gate, as it must"; \
	else \
	  cat $(COMPACT_RESULTS)/fault_clock_gate.check; echo "check_floorplan failed, but not on the clock gate"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# c0 through placement, its floorplan check on the placed layout and the
# check's fault case on the outline
compact-ci-flow: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) place
	$(COMPACT_MAKE) views
	$(MAKE) --no-print-directory check-floorplan REV=$(COMPACT_REV) PLACED_DEF=$(COMPACT_RESULTS)/3_place.def CAPTURE_REACH=150
	$(MAKE) --no-print-directory compact-outline-fault
