# ==============================================================================
# field_power_flow.mk : release 1.5 laid out at 144 MHz
# ==============================================================================

# Release 1.5 takes its sources from field-power-src (tools/field_power.mk)
# and runs the flow of flow.mk on them in build/field_power/flow, with the
# base constraints and the settings of flow/field_power on top of release
# 1.3's. Synthesis, equivalence and the report scripts take the map's views
# beside the banks'. FIELD_POWER_REV is a0 or b0.
FIELD_POWER_FLOW    ?= $(shell realpath -m build)/field_power/flow
FIELD_POWER_REV     ?= a0
FIELD_POWER_INPUTS   = $(sort $(filter-out $(FIELD_POWER_PREAMBLE),$(wildcard flow/field_power/*.tcl flow/field_power/*.mk)) \
                         $(LOW_POWER_INPUTS))
FIELD_POWER_RESULTS  = $(FIELD_POWER_FLOW)/results/ihp-sg13g2/sfsched/$(FIELD_POWER_REV)
FIELD_POWER_REPORTS  = $(FIELD_POWER_FLOW)/reports/ihp-sg13g2/sfsched/$(FIELD_POWER_REV)
FIELD_POWER_FILES    = python3 -c 'import json; print(" ".join(json.load(open("$(FIELD_POWER_DESIGN)"))["files"]))'
FIELD_POWER_LIBS     = $(SLOW_LIBS) $(SRAM_LIB_DIR)/$(FIELD_POWER_MAP)_slow_1p08V_125C.lib
FIELD_POWER_PREAMBLE = flow/field_power/views.tcl

FIELD_POWER_MAKE = $(MAKE) --no-print-directory REV=$(FIELD_POWER_REV) FLOW_BUILD=$(FIELD_POWER_FLOW) \
  DESIGN_SETTINGS=flow/field_power/config.mk GRADE_INPUTS="$(FIELD_POWER_INPUTS)" \
  RTL_FILES="$$($(FIELD_POWER_FILES))" SYNTH_MACROS="$(FIELD_POWER_MACROS)" \
  SLOW_LIBS="$(FIELD_POWER_LIBS)" SCRIPT_PREAMBLE=$(FIELD_POWER_PREAMBLE)

.PHONY: field-power-stage field-power-layout field-power-classes field-power-equivalence field-power-pins \
        field-power-checks field-power-capture-fault field-power-gate-fault field-power-floorplan-faults field-power-ci-flow

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# FIELD_POWER_STAGE is any target of flow.mk, run on release 1.5
FIELD_POWER_STAGE ?= layout

field-power-stage: field-power-src
	$(FIELD_POWER_MAKE) $(FIELD_POWER_STAGE)

field-power-layout: field-power-src
	$(FIELD_POWER_MAKE) layout

# Failing endpoints by class at the stage TIMING_STAGE, in the functional mode
field-power-classes: field-power-src
	$(FIELD_POWER_MAKE) $(FIELD_POWER_RESULTS)/$(TIMING_STAGE).odb
	mkdir -p $(FIELD_POWER_REPORTS)
	ODB=$(FIELD_POWER_RESULTS)/$(TIMING_STAGE).odb SDC=constraints/func.sdc MODE=func \
	  WIRES=$(if $(filter 4_cts,$(TIMING_STAGE)),placement,$(if $(filter 5_1_grt,$(TIMING_STAGE)),global_routing,$(FIELD_POWER_RESULTS)/6_final.spef)) \
	  REPORT=$(FIELD_POWER_REPORTS)/$(TIMING_STAGE)_func_timing.rpt CLASS_REPORT=$(FIELD_POWER_REPORTS)/$(TIMING_STAGE)_func_classes.rpt \
	  SCRIPT=flow/report_classes.tcl $(LAYPNR) -threads $(THREADS) -exit $(FIELD_POWER_PREAMBLE) \
	  > $(FIELD_POWER_REPORTS)/$(TIMING_STAGE)_classes.log 2>&1 \
	  || { tail -20 $(FIELD_POWER_REPORTS)/$(TIMING_STAGE)_classes.log; exit 1; }
	head -4 $(FIELD_POWER_REPORTS)/$(TIMING_STAGE)_func_timing.rpt
	sed -n '/^slow setup/,/^SRAM read/p' $(FIELD_POWER_REPORTS)/$(TIMING_STAGE)_func_classes.rpt

# ------------------------------------------------------------------------------
# Equivalence of the final netlist with release 1.5's RTL
# ------------------------------------------------------------------------------

field-power-equivalence: field-power-src
	$(FIELD_POWER_MAKE) eqcheck EQ_NETLIST=$(FIELD_POWER_RESULTS)/6_final.v

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every pin of each layout is that of release 1.3's layout of its revision,
# and a0 and b0 keep the west, east and south pins equal. Release 1.3's b0
# must differ from release 1.5's a0, as a case that the comparison can fail.
# The supply feed points are those that the sign-off configuration includes.
FIELD_POWER_DEF = $(FIELD_POWER_FLOW)/results/ihp-sg13g2/sfsched/$(1)/6_final.def

field-power-pins:
	cmp <($(call PINS_OF,$(call LOW_POWER_DEF,a0))) <($(call PINS_OF,$(call FIELD_POWER_DEF,a0)))
	cmp <($(call PINS_OF,$(call LOW_POWER_DEF,b0))) <($(call PINS_OF,$(call FIELD_POWER_DEF,b0)))
	! cmp -s <($(call PINS_OF,$(call LOW_POWER_DEF,b0))) <($(call PINS_OF,$(call FIELD_POWER_DEF,a0)))
	tclsh scripts/compare_pins.tcl $(call FIELD_POWER_DEF,a0) $(call FIELD_POWER_DEF,b0)
	python3 scripts/power_sources.py $(call FIELD_POWER_DEF,a0) $(call FIELD_POWER_DEF,b0) | cmp - signoff/power_sources.toml
	python3 scripts/spare_table.py $(call FIELD_POWER_DEF,a0) $(call FIELD_POWER_DEF,b0) --check doc/integration.rst "field power spare table"

# ------------------------------------------------------------------------------
# Floorplan, scan flush, four-state run, views and scan capture
# ------------------------------------------------------------------------------

# As release 1.3's checks, with the map's simulation model and Liberty beside
# the banks', and the map held to the band by the floorplan check
FIELD_POWER_MODEL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(FIELD_POWER_MAP).v
FIELD_POWER_VIEW  = $(SRAM_LIB_DIR)/$(FIELD_POWER_MAP)
# Each clock gate is held in place through the tree and its repairs, and
# ends within 9.2 um of its registers' centroid in the trial layouts of a0,
# b0 and c0, so the floorplan check holds it within 20 um behind the tree.
FIELD_POWER_GATE_REACH := 20
FIELD_POWER_FLOOR = $(MAKE) --no-print-directory check-floorplan REV=$(FIELD_POWER_REV) \
  CAPTURE_REACH=$(LOW_POWER_CAPTURE_REACH) BAND_MACROS=$(FIELD_POWER_MAP) GATE_REACH=$(FIELD_POWER_GATE_REACH)

FIELD_POWER_CHECKS = $(MAKE) --no-print-directory REV=$(FIELD_POWER_REV) FLOW_BUILD=$(FIELD_POWER_FLOW) \
  GRADE_INPUTS="$(FIELD_POWER_INPUTS)" CHECK_RESULTS=$(FIELD_POWER_RESULTS) NETLIST_STAGE=6_final \
  VIEWS_DIR=$(shell realpath -m build)/views/field_power_$(FIELD_POWER_REV) \
  SCAN_DIR=$(CHECKS_BUILD)/scan_shift/field_power_$(FIELD_POWER_REV)_6_final \
  FOUR_STATE_DIR=$(CHECKS_BUILD)/four_state_field_power \
  FOUR_STATE_RTL="$$($(FIELD_POWER_FILES) | tr ' ' '\n' | sed 's|^|$(CURDIR)/|' | tr '\n' ' ')" \
  SRAM_MODELS="$(SRAM_MODELS) $(FIELD_POWER_MODEL)" \
  VIEW_LIBS_slow="$(VIEW_LIBS_slow) $(FIELD_POWER_VIEW)_slow_1p08V_125C.lib" \
  VIEW_LIBS_typ="$(VIEW_LIBS_typ) $(FIELD_POWER_VIEW)_typ_1p20V_25C.lib" \
  VIEW_LIBS_fast="$(VIEW_LIBS_fast) $(FIELD_POWER_VIEW)_fast_1p32V_m55C.lib"

FIELD_POWER_CAPTURE = $(MAKE) --no-print-directory LOW_POWER_REV=$(FIELD_POWER_REV) \
  LOW_POWER_RESULTS=$(FIELD_POWER_RESULTS) SRAM_MODELS="$(SRAM_MODELS) $(FIELD_POWER_MODEL)" \
  CAPTURE_DIR=$(CHECKS_BUILD)/scan_capture/field_power_$(FIELD_POWER_REV) \
  CAPTURE_FAULT_DIR=$(CHECKS_BUILD)/scan_capture_fault/field_power_$(FIELD_POWER_REV)

field-power-checks: field-power-src
	$(FIELD_POWER_FLOOR) PLACED_DEF=$(FIELD_POWER_RESULTS)/6_final.def
	test "$$(grep -c 'u_bank[0-3]\.clipped' $(FIELD_POWER_RESULTS)/3_3_scan_chains.txt)" = 4
	$(FIELD_POWER_CHECKS) scan-shift
	$(FIELD_POWER_CHECKS) four-state
	$(FIELD_POWER_CHECKS) views-handoff
	$(FIELD_POWER_CHECKS) views-check
	$(FIELD_POWER_CAPTURE) low-power-scan-capture
	$(FIELD_POWER_CAPTURE) low-power-scan-capture-fault

# The floorplan check must fail on a placed layout with one capture register
# moved 400 um from its SRAM pin, once for bank 0's charge RAM and once for
# the map. The fault script reads the map's LEF through the report preamble.
FIELD_POWER_FAULTS = u_bank0.u_charge_ram.u_macro u_map.u_map_ram.u_macro

field-power-capture-fault: field-power-src
	$(FIELD_POWER_MAKE) views
	for macro in $(FIELD_POWER_FAULTS); do \
	  fault=$(FIELD_POWER_RESULTS)/fault_capture_$${macro%%.*}; \
	  DEF_IN=$(FIELD_POWER_RESULTS)/3_place.def DEF_OUT=$$fault.def MACRO=$$macro \
	    SCRIPT=tests/cases/floorplan_fault/move_capture_register.tcl openroad -exit $(FIELD_POWER_PREAMBLE) \
	    > $$fault.log 2>&1 || { tail -20 $$fault.log; exit 1; }; \
	  if $(FIELD_POWER_FLOOR) PLACED_DEF=$$fault.def > $$fault.check; then \
	    cat $$fault.check; echo "check_floorplan passed a capture register far from $$macro"; exit 1; \
	  elif grep -q "^FAIL capture_registers .*$$macro/A_DOUT.0" $$fault.check; then \
	    grep '^FAIL' $$fault.check; \
	    echo "check_floorplan failed on the register moved from $$macro, as it must"; \
	  else \
	    cat $$fault.check; echo "check_floorplan failed, but not on the register moved from $$macro"; exit 1; \
	  fi; \
	done

# The floorplan check must fail on the final layout with lane 0's pipeline
# gate moved 400 um from its registers
field-power-gate-fault: field-power-src
	$(FIELD_POWER_MAKE) views
	DEF_IN=$(FIELD_POWER_RESULTS)/6_final.def DEF_OUT=$(FIELD_POWER_RESULTS)/fault_clock_gate.def \
	  SCRIPT=tests/cases/floorplan_fault/move_clock_gate.tcl openroad -exit $(FIELD_POWER_PREAMBLE) \
	  > $(FIELD_POWER_RESULTS)/fault_clock_gate.log 2>&1 || { tail -20 $(FIELD_POWER_RESULTS)/fault_clock_gate.log; exit 1; }
	if $(FIELD_POWER_FLOOR) PLACED_DEF=$(FIELD_POWER_RESULTS)/fault_clock_gate.def > $(FIELD_POWER_RESULTS)/fault_clock_gate.check; then \
	  cat $(FIELD_POWER_RESULTS)/fault_clock_gate.check; echo "check_floorplan passed a clock gate far from its registers"; exit 1; \
	elif grep -q '^FAIL clock_gates .*u_lane0.u_pipeline_gate.u_cell lies' $(FIELD_POWER_RESULTS)/fault_clock_gate.check; then \
	  grep '^FAIL' $(FIELD_POWER_RESULTS)/fault_clock_gate.check; \
	  echo "check_floorplan failed on the moved clock gate, as it must"; \
	else \
	  cat $(FIELD_POWER_RESULTS)/fault_clock_gate.check; echo "check_floorplan failed, but not on the clock gate"; exit 1; \
	fi

# The floorplan check must fail on each of these release 1.5 layouts: a cell
# inside the map's keep-out and a spare group without its mux (placed), and a
# port without its diode and a signal wire on TopMetal1 (routed). Each fault
# script reads the map's LEF through the report preamble.
FIELD_POWER_FAULT_CASES = \
  enter_map_keepout:3_place:keepouts.*u_map.word \
  drop_spare_mux:3_place:spares.*group.r1c3.has.0.sg13g2_mux2_1 \
  drop_port_diode:6_final:port_diodes.*chg_valid.has.0.diodes \
  lift_signal_wire:6_final:routing_layers.*chg_ready.is.routed.on.TopMetal1

field-power-floorplan-faults: field-power-src
	$(FIELD_POWER_MAKE) views
	for case in $(FIELD_POWER_FAULT_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; stage=$${rest%%:*}; expected=$${rest#*:}; \
	  fault=$(FIELD_POWER_RESULTS)/fault_$$name; \
	  DEF_IN=$(FIELD_POWER_RESULTS)/$$stage.def DEF_OUT=$$fault.def \
	    SCRIPT=tests/cases/floorplan_fault/$$name.tcl openroad -exit $(FIELD_POWER_PREAMBLE) \
	    > $$fault.log 2>&1 || { tail -20 $$fault.log; exit 1; }; \
	  if $(FIELD_POWER_FLOOR) PLACED_DEF=$$fault.def > $$fault.check; then \
	    cat $$fault.check; echo "check_floorplan passed the $$name fault"; exit 1; \
	  elif grep -q "^FAIL $$expected" $$fault.check; then \
	    grep '^FAIL' $$fault.check; echo "check_floorplan failed on the $$name fault, as it must"; \
	  else \
	    cat $$fault.check; echo "check_floorplan failed, but not on the $$name fault"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# a0 through placement with the floorplan check on the placed layout, the map
# held to the band
field-power-ci-flow: field-power-src
	$(FIELD_POWER_MAKE) place
	$(FIELD_POWER_MAKE) views
	$(FIELD_POWER_FLOOR) PLACED_DEF=$(FIELD_POWER_RESULTS)/3_place.def
