# ==============================================================================
# views.mk : hand-off views of one revision for the chip
# ==============================================================================

# A speed grade names its own folder and its constraints (MODE_SDC_DIR)
VIEWS_DIR   ?= $(shell realpath -m build)/views/$(REV)
VIEW_SOURCES = $(addprefix $(RESULTS)/6_final.,odb spef gds v)
VIEW_CORNERS = slow typ fast
VIEW_FILES   = $(addprefix $(VIEWS_DIR)/sfsched,.gds .lef .v .sdc \
                 $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
SRAM_VIEW    = $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: views-handoff
.NOTPARALLEL: views-handoff

views-handoff: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------

# The flow's results are read, never made, from here: a rule that named them
# would let make rebuild the layout. Their content goes into one stamp.
$(VIEWS_DIR)/layout.sha: FORCE
	mkdir -p $(VIEWS_DIR)
	set -o pipefail; { cat $(VIEW_SOURCES) $(CONSTRAINTS) tools/views.mk && echo '$(REV)'; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/sfsched.gds: $(VIEWS_DIR)/layout.sha
	cp $(RESULTS)/6_final.gds $@

$(VIEWS_DIR)/sfsched.v: $(VIEWS_DIR)/layout.sha
	cp $(RESULTS)/6_final.v $@

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The layout is extracted once, with the kit's nominal rules. Slow and fast
# take its capacitance 12% up and down through the SPEF unit, the spread with
# which sign-off times those corners.
VIEW_CAP_slow = 1.12
VIEW_CAP_typ  = 1
VIEW_CAP_fast = 0.88

$(VIEWS_DIR)/sfsched_%.spef: $(VIEWS_DIR)/layout.sha
	awk -v unit='$(VIEW_CAP_$*)' '!done && /^\*C_UNIT/ { if ($$0 != "*C_UNIT 1 PF") exit 1; \
	  $$0 = "*C_UNIT " unit " PF"; done = 1 } { print } END { if (!done) exit 1 }' \
	  $(RESULTS)/6_final.spef > $@.tmp || { echo "$@: no '*C_UNIT 1 PF' header"; exit 1; }
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own with only that corner's
# libraries loaded, because with several corners loaded every model takes the
# slow clock-to-output
VIEW_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEW)_slow_1p08V_125C.lib
VIEW_LIBS_typ  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEW)_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEW)_fast_1p32V_m55C.lib

define VIEW_TIMING_TCL
foreach lib $$::env(VIEW_LIBS) {
  read_liberty $$lib
}
read_db $$::env(VIEW_ODB)
read_spef $$::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $$::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $$::env(VIEW_SPEF)

write_timing_model -library_name sfsched_$$::env(VIEW_CORNER) -cell_name sfsched $$::env(VIEW_OUT)
endef

$(VIEWS_DIR)/sfsched_%.lib: export VIEW_SCRIPT = $(VIEW_TIMING_TCL)
$(VIEWS_DIR)/sfsched_%.lib: $(VIEWS_DIR)/sfsched_%.spef
	printf '%s\n' "$$VIEW_SCRIPT" > $(VIEWS_DIR)/timing_$*.tcl
	VIEW_LIBS='$(VIEW_LIBS_$*)' VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$< VIEW_CORNER=$* \
	  VIEW_SDC=$(CURDIR)/$(MODE_SDC_DIR)/views.sdc VIEW_OUT=$@.tmp \
	  $(LAYPNR) -threads $(THREADS) -exit $(VIEWS_DIR)/timing_$*.tcl > $(VIEWS_DIR)/sfsched_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/sfsched_$*.log; exit 1; }
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Abstract and constraints
# ------------------------------------------------------------------------------

# The abstract blocks Metal1 to Metal5 over the whole block, leaving the pins.
# The constraints are the functional mode as signed off, drivers included,
# written flat at the slow corner.
define VIEW_ABSTRACT_TCL
foreach lib $$::env(VIEW_LIBS) {
  read_liberty $$lib
}
read_db $$::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $$::env(VIEW_LEF)

read_spef $$::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $$::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $$::env(VIEW_SPEF)
write_sdc -no_timestamp $$::env(VIEW_CONSTRAINTS)
endef

$(VIEWS_DIR)/sfsched.lef $(VIEWS_DIR)/sfsched.sdc: export VIEW_SCRIPT = $(VIEW_ABSTRACT_TCL)
$(VIEWS_DIR)/sfsched.lef $(VIEWS_DIR)/sfsched.sdc &: $(VIEWS_DIR)/sfsched_slow.spef
	printf '%s\n' "$$VIEW_SCRIPT" > $(VIEWS_DIR)/abstract.tcl
	VIEW_LIBS='$(VIEW_LIBS_slow)' VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$< \
	  VIEW_SDC=$(CURDIR)/$(MODE_SDC_DIR)/func.sdc VIEW_LEF=$(VIEWS_DIR)/sfsched.lef.tmp \
	  VIEW_CONSTRAINTS=$(VIEWS_DIR)/sfsched.sdc.tmp \
	  $(LAYPNR) -threads $(THREADS) -exit $(VIEWS_DIR)/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	mv $(VIEWS_DIR)/sfsched.lef.tmp $(VIEWS_DIR)/sfsched.lef
	mv $(VIEWS_DIR)/sfsched.sdc.tmp $(VIEWS_DIR)/sfsched.sdc

# ==============================================================================
# Checks of the views
# ==============================================================================

# openroad reads the abstract as a chip would, laypnr times the flat netlist
# and the black box, and OpenSTA reads the constraints. Each check writes its
# log beside the views, or into CHECK_DIR for the fault cases.
CHECK_THREADS   = 2
CHECK_DIR      ?= $(VIEWS_DIR)
CHECK_LEF      ?= $(VIEWS_DIR)/sfsched.lef
CHECK_LIB_DIR  ?= $(VIEWS_DIR)
CHECK_SDC      ?= $(VIEWS_DIR)/sfsched.sdc
CHECK_CORNERS  ?= $(VIEW_CORNERS)
CHECK_MARGIN_PS = 20
TECH_LEF        = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STA            ?= sta
OPENROAD       ?= openroad

.PHONY: views-check views-check-lef views-check-timing views-check-sdc views-check-pins views-check-fault views-pin-table

# Every check runs, and the target fails after them if any failed
views-check:
	@failed=; for check in lef pins timing sdc; do \
	  $(MAKE) --no-print-directory views-check-$$check REV=$(REV) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check $(REV): FAIL ($$failed )"; exit 1; fi; \
	echo "views-check $(REV): PASS"

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The router reports its pin access only as counts on its own output; a pin
# that it can't reach stops the script with DRT-0073
views-check-lef:
	@test -r $(CHECK_LEF) || { echo "views-check-lef: no abstract $(CHECK_LEF)"; exit 1; }
	mkdir -p $(CHECK_DIR)
	@TECH_LEF=$(TECH_LEF) VIEW_LEF=$(CHECK_LEF) VIEW_DEF=$(RESULTS)/6_final.def VIEW_TABLE=$(CHECK_DIR)/check_lef_pins.txt \
	  $(OPENROAD) -threads $(CHECK_THREADS) -exit scripts/check_views_lef.tcl > $(CHECK_DIR)/check_lef.log 2>&1; status=$$?; \
	  grep -E '^(check_views_lef|FAIL)|^#macro|ERROR|^Error' $(CHECK_DIR)/check_lef.log; \
	  if [ $$status -ne 0 ]; then echo "views-check-lef $(REV): FAIL (see $(CHECK_DIR)/check_lef.log)"; exit 1; fi; \
	  if ! grep -Eq '^#macroNoAp += 0$$' $(CHECK_DIR)/check_lef.log || \
	     ! grep -Eq '^#macroValidPlanarAp += [1-9]' $(CHECK_DIR)/check_lef.log || \
	     ! grep -qx 'check_views_lef: PASS' $(CHECK_DIR)/check_lef.log; then \
	    echo "views-check-lef $(REV): FAIL, no pin access counts or no PASS line"; exit 1; \
	  fi; \
	  echo "views-check-lef $(REV): PASS"

# ------------------------------------------------------------------------------
# Pins against the base
# ------------------------------------------------------------------------------

# b0 is compared with a0 (north pins lower by the height difference), a1 with
# a0 and b1 with b0 (identical), and a speed grade, whose views lie outside
# build/views, with release 1.0's layout of the same revision (identical).
# a0 is the reference and has no base. VIEW_BASE_NAME is the base's release
# 1.0 revision, whose own abstract check is run again first to give its table.
VIEWS_HOME      = $(shell realpath -m build)/views
VIEWS_FLOW      = $(shell realpath -m build)/flow
VIEW_GRADED     = $(filter-out $(VIEWS_HOME)/$(REV),$(shell realpath -m $(VIEWS_DIR)))
VIEW_BASE_OF_b0 = a0
VIEW_BASE_OF_a1 = a0
VIEW_BASE_OF_b1 = b0
VIEW_BASE_NAME ?= $(if $(VIEW_GRADED),$(filter a0 b0,$(REV)),$(VIEW_BASE_OF_$(REV)))
VIEW_BASE_DIR  ?= $(VIEWS_HOME)/$(VIEW_BASE_NAME)
VIEW_PIN_MODE  ?= $(if $(VIEW_GRADED),same,$(if $(filter b0,$(REV)),north_lower,same))
VIEW_NAME      ?= $(REV)$(if $(VIEW_GRADED), of $(patsubst $(shell realpath -m build)/%,build/%,$(VIEW_GRADED)))

# check_release_lef revision folder, for a release layout in its own folder
check_release_lef = $(MAKE) --no-print-directory views-check-lef REV=$(1) FLOW_BUILD=$(VIEWS_FLOW) \
  VIEWS_DIR=$(2) CHECK_DIR=$(2) CHECK_LEF=$(2)/sfsched.lef > /dev/null

views-check-pins:
	@if [ -z "$(VIEW_BASE_NAME)" ]; then \
	  if [ "$(REV)" = a0 ] && [ -z "$(VIEW_GRADED)" ]; then echo "views-check-pins: a0 is the reference, every other layout is compared with its base"; exit 0; fi; \
	  echo "views-check-pins: no base for $(VIEW_NAME); give VIEW_BASE_NAME and VIEW_BASE_DIR"; exit 1; \
	fi; \
	$(call check_release_lef,$(VIEW_BASE_NAME),$(VIEW_BASE_DIR)) \
	  || { echo "views-check-pins: the $(VIEW_BASE_NAME) abstract in $(VIEW_BASE_DIR) fails its own check"; exit 1; }; \
	test -r $(CHECK_DIR)/check_lef_pins.txt || { echo "views-check-pins: no pin table of $(VIEW_NAME); run views-check-lef first"; exit 1; }; \
	tclsh scripts/compare_views_pins.tcl $(VIEW_PIN_MODE) $(VIEW_BASE_DIR)/check_lef_pins.txt $(CHECK_DIR)/check_lef_pins.txt \
	  '$(VIEW_NAME)' '$(VIEW_BASE_NAME)'

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# One session a corner for the flat netlist with its SPEF, one for the model
# in a wrapper, both with the functional budgets the views were timed with
views-check-timing:
	@mkdir -p $(CHECK_DIR)
	@failed=; for corner in $(CHECK_CORNERS); do \
	  case $$corner in slow) libs='$(VIEW_LIBS_slow)';; typ) libs='$(VIEW_LIBS_typ)';; fast) libs='$(VIEW_LIBS_fast)';; \
	    *) echo "views-check-timing: unknown corner $$corner"; exit 1;; esac; \
	  test -r $(CHECK_LIB_DIR)/sfsched_$$corner.lib || { echo "views-check-timing: no $(CHECK_LIB_DIR)/sfsched_$$corner.lib"; exit 1; }; \
	  for side in flat model; do \
	    VIEW_SIDE=$$side VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_NETLIST=$(VIEWS_DIR)/sfsched.v \
	      VIEW_SPEF=$(VIEWS_DIR)/sfsched_$$corner.spef VIEW_LIB=$(CHECK_LIB_DIR)/sfsched_$$corner.lib \
	      VIEW_WORK=$(CHECK_DIR) VIEW_SDC=$(CURDIR)/$(MODE_SDC_DIR)/views.sdc VIEW_TABLE=$(CHECK_DIR)/check_timing_$${corner}_$$side.txt \
	      $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/check_views_timing.tcl \
	      > $(CHECK_DIR)/check_timing_$${corner}_$$side.log 2>&1 \
	      || { tail -5 $(CHECK_DIR)/check_timing_$${corner}_$$side.log; echo "views-check-timing $(REV) $$corner: $$side session failed"; exit 1; }; \
	  done; \
	  tclsh scripts/compare_views_timing.tcl $(CHECK_DIR)/check_timing_$${corner}_flat.txt $(CHECK_DIR)/check_timing_$${corner}_model.txt \
	    $(CHECK_MARGIN_PS) "$(REV) $$corner" > $(CHECK_DIR)/check_timing_$$corner.rpt; status=$$?; \
	  cat $(CHECK_DIR)/check_timing_$$corner.rpt; \
	  test $$status -eq 0 || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check-timing $(REV): FAIL ($$failed )"; exit 1; fi; \
	echo "views-check-timing $(REV): PASS"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Any warning or error that the session prints fails the check
views-check-sdc:
	@test -r $(CHECK_SDC) || { echo "views-check-sdc: no constraints $(CHECK_SDC)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@VIEW_LIBS='$(VIEW_LIBS_slow)' VIEW_NETLIST=$(VIEWS_DIR)/sfsched.v VIEW_SDC=$(CHECK_SDC) \
	  VIEW_SETUP=$(CHECK_DIR)/check_sdc_setup.rpt \
	  $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/check_views_sdc.tcl > $(CHECK_DIR)/check_sdc.log 2>&1; status=$$?; \
	  grep '^check_views_sdc' $(CHECK_DIR)/check_sdc.log; \
	  if grep -Ein 'warning|error' $(CHECK_DIR)/check_sdc.log; then \
	    echo "views-check-sdc $(REV): FAIL, $$(grep -Eic 'warning|error' $(CHECK_DIR)/check_sdc.log) warnings or errors"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^check_views_sdc: clocks' $(CHECK_DIR)/check_sdc.log; then \
	    tail -5 $(CHECK_DIR)/check_sdc.log; echo "views-check-sdc $(REV): FAIL, the session did not finish"; exit 1; \
	  fi; \
	  echo "views-check-sdc $(REV): PASS (check_setup, for information:)"; grep '^Warning' $(CHECK_DIR)/check_sdc_setup.rpt || true

# ------------------------------------------------------------------------------
# Fault cases
# ------------------------------------------------------------------------------

# Each faulty copy must fail its check with the expected line
FAULT_DIR = $(shell realpath -m build)/views_check/fault/$(REV)
FAULT     = tclsh tests/cases/views_fault/make_fault.tcl

# expect_failure case target expected-line variables...
expect_failure = rm -rf $(FAULT_DIR)/$(1) && mkdir -p $(FAULT_DIR)/$(1) && $(3) && \
  if $(MAKE) --no-print-directory $(2) REV=$(REV) CHECK_DIR=$(FAULT_DIR)/$(1) $(4) > $(FAULT_DIR)/$(1)/check.out 2>&1; then \
    cat $(FAULT_DIR)/$(1)/check.out; echo "views-check-fault: $(1) passed"; exit 1; \
  elif grep -Eq '$(5)' $(FAULT_DIR)/$(1)/check.out; then \
    grep -E '$(5)' $(FAULT_DIR)/$(1)/check.out | head -3; echo "views-check-fault: $(1) failed, as it must"; \
  else \
    cat $(FAULT_DIR)/$(1)/check.out; echo "views-check-fault: $(1) failed, but not on its fault"; exit 1; \
  fi

views-check-fault:
	@$(call expect_failure,pin_step,views-check-lef,\
	  $(FAULT) pin_step $(VIEWS_DIR)/sfsched.lef $(FAULT_DIR)/pin_step/sfsched.lef,\
	  CHECK_LEF=$(FAULT_DIR)/pin_step/sfsched.lef,^FAIL chg_data\[0\] shapes differ)
	@$(call expect_failure,pin_buried,views-check-lef,\
	  $(FAULT) pin_buried $(VIEWS_DIR)/sfsched.lef $(FAULT_DIR)/pin_buried/sfsched.lef,\
	  CHECK_LEF=$(FAULT_DIR)/pin_buried/sfsched.lef,DRT-0073.*chg_data\[0\])
	@$(call expect_failure,metal2_open,views-check-lef,\
	  $(FAULT) metal2_open $(VIEWS_DIR)/sfsched.lef $(FAULT_DIR)/metal2_open/sfsched.lef,\
	  CHECK_LEF=$(FAULT_DIR)/metal2_open/sfsched.lef,^FAIL the obstructions on Metal2)
	@$(call expect_failure,arc_scaled,views-check-timing,\
	  $(FAULT) arc_scaled $(VIEWS_DIR)/sfsched_fast.lib $(FAULT_DIR)/arc_scaled/sfsched_fast.lib,\
	  CHECK_LIB_DIR=$(FAULT_DIR)/arc_scaled CHECK_CORNERS=fast,^FAIL pick_valid (setup|hold))
	@$(call expect_failure,port_misspelled,views-check-sdc,\
	  $(FAULT) port_misspelled $(VIEWS_DIR)/sfsched.sdc $(FAULT_DIR)/port_misspelled/sfsched.sdc,\
	  CHECK_SDC=$(FAULT_DIR)/port_misspelled/sfsched.sdc,chg_dat\[0\].*not found)
	@$(call check_release_lef,a0,$(VIEWS_HOME)/a0) || { echo "views-check-fault: the a0 abstract fails its own check"; exit 1; }
	@$(call check_release_lef,b0,$(VIEWS_HOME)/b0) || { echo "views-check-fault: the b0 abstract fails its own check"; exit 1; }
	@$(call check_release_lef,a1,$(VIEWS_HOME)/a1) || { echo "views-check-fault: the a1 abstract fails its own check"; exit 1; }
	@rm -rf $(FAULT_DIR)/north_kept && mkdir -p $(FAULT_DIR)/north_kept
	@$(FAULT) north_kept $(VIEWS_HOME)/b0/check_lef_pins.txt $(FAULT_DIR)/north_kept/check_lef_pins.txt
	@if tclsh scripts/compare_views_pins.tcl north_lower $(VIEWS_HOME)/a0/check_lef_pins.txt $(FAULT_DIR)/north_kept/check_lef_pins.txt \
	    b0 a0 > $(FAULT_DIR)/north_kept/check.out; then \
	  cat $(FAULT_DIR)/north_kept/check.out; echo "views-check-fault: north_kept passed"; exit 1; \
	elif grep -q '^FAIL ring_in\[0\] (north)' $(FAULT_DIR)/north_kept/check.out; then \
	  grep '^FAIL' $(FAULT_DIR)/north_kept/check.out; echo "views-check-fault: north_kept failed, as it must"; \
	else \
	  cat $(FAULT_DIR)/north_kept/check.out; echo "views-check-fault: north_kept failed, but not on its fault"; exit 1; \
	fi
	@rm -rf $(FAULT_DIR)/pin_moved && mkdir -p $(FAULT_DIR)/pin_moved
	@$(FAULT) pin_moved $(VIEWS_HOME)/a1/check_lef_pins.txt $(FAULT_DIR)/pin_moved/check_lef_pins.txt
	@if $(MAKE) --no-print-directory views-check-pins REV=a1 VIEWS_DIR=$(VIEWS_HOME)/a1 CHECK_DIR=$(FAULT_DIR)/pin_moved \
	    > $(FAULT_DIR)/pin_moved/check.out 2>&1; then \
	  cat $(FAULT_DIR)/pin_moved/check.out; echo "views-check-fault: pin_moved passed"; exit 1; \
	elif grep -q '^FAIL pick_data\[25\] (east)' $(FAULT_DIR)/pin_moved/check.out; then \
	  grep -E '^(compare_views_pins: a1|FAIL)' $(FAULT_DIR)/pin_moved/check.out; echo "views-check-fault: pin_moved failed, as it must"; \
	else \
	  cat $(FAULT_DIR)/pin_moved/check.out; echo "views-check-fault: pin_moved failed, but not on its fault"; exit 1; \
	fi
	@echo "views-check-fault $(REV): every fault case failed its check"

# ------------------------------------------------------------------------------
# Pin table of the integration notes
# ------------------------------------------------------------------------------

# Fails when the table in the notes no longer matches the routed DEFs, and
# prints the table to paste
views-pin-table:
	python3 scripts/pin_table.py $(FLOW_BUILD)/results/ihp-sg13g2/sfsched/a0/6_final.def \
	  $(FLOW_BUILD)/results/ihp-sg13g2/sfsched/b0/6_final.def --check doc/integration.rst
