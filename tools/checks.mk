# ==============================================================================
# checks.mk : scan shift and four-state simulations in poppy
# ==============================================================================

# NETLIST_STAGE names the netlist among the flow's results (3_place, 6_final)
NETLIST_STAGE  ?= 3_place
CHECKS_BUILD   ?= $(abspath build)/checks
CHECKS_JOBS    ?= 3
CHECKS_SEED    ?= 1
CHECKS_TIMEOUT ?= 300
POPPY          ?= poppy

CHECK_RESULTS  = $(abspath build)/flow/results/ihp-sg13g2/sfsched/$(REV)
CHECK_NETLIST  = $(CHECK_RESULTS)/$(NETLIST_STAGE).v
CHAIN_LIST     = $(CHECK_RESULTS)/3_3_scan_chains.txt

CELL_MODELS    = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
SRAM_MODELS    = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                   RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CHECK_RTL     := $(abspath $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# One simulation thread keeps runs repeatable; the build may use more
POPPY_RUN = timeout $(CHECKS_TIMEOUT) $(POPPY) sim --threads 1 --build-threads $(CHECKS_JOBS) --seed $(CHECKS_SEED)

# A run passes only with exit status 0 and its own PASS line in the log $(1)
check_verdict = status=$$?; tail -n 14 $(1); \
  if [ $$status -ne 0 ] || ! grep -qx '$(2) PASS' $(1); then echo "$(2) FAIL (see $(1))"; exit 1; fi

.PHONY: scan-shift scan-shift-fault four-state four-state-rtl four-state-netlist four-state-fault

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Every listed register is checked in place while the chains are full, and
# every scan_out for two chain lengths after its flush
SCAN_DIR ?= $(CHECKS_BUILD)/scan_shift/$(REV)_$(NETLIST_STAGE)

scan-shift:
	@test -n "$(REV)" || { echo "scan-shift: REV is not set"; exit 1; }
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	tclsh tests/scan_shift/chains.tcl $(CHECK_NETLIST) $(CHAIN_LIST) $(SCAN_DIR)/chains.svh
	printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL -nospecify +incdir+$(SCAN_DIR) \
	  $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) $(abspath tests/scan_shift/scan_shift_tb.sv) > $(SCAN_DIR)/files.f
	@echo "scan-shift: $(CHECK_NETLIST)"
	@start=$$(date +%s.%N); $(POPPY_RUN) -f $(SCAN_DIR)/files.f --top scan_shift_tb > $(SCAN_DIR)/run.log 2>&1; \
	  $(call check_verdict,$(SCAN_DIR)/run.log,SCAN SHIFT); \
	  printf 'scan-shift: %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc)

# Two faulty copies of the netlist, each of which the flush must reject
SCAN_FAULT_DIR = $(CHECKS_BUILD)/scan_shift_fault/$(REV)_$(NETLIST_STAGE)

scan-shift-fault:
	rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	for fault in swap skip; do \
	  tclsh tests/scan_shift/chains.tcl $(CHECK_NETLIST) $(CHAIN_LIST) $(SCAN_FAULT_DIR)/chains.svh \
	    $$fault $(SCAN_FAULT_DIR)/$$fault.v || exit 1; \
	  if $(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(SCAN_FAULT_DIR)/$$fault.v \
	      SCAN_DIR=$(SCAN_FAULT_DIR)/$$fault; then \
	    echo "scan-shift-fault: the $$fault netlist passed"; exit 1; \
	  fi; \
	  grep -q 'SCAN SHIFT FAIL' $(SCAN_FAULT_DIR)/$$fault/run.log || exit 1; \
	  echo "scan-shift-fault: the $$fault netlist failed, as it must"; \
	done

# ------------------------------------------------------------------------------
# Four-state run after reset
# ------------------------------------------------------------------------------

FOUR_STATE_DIR ?= $(CHECKS_BUILD)/four_state
FOUR_STATE_RTL ?= $(CHECK_RTL)
FOUR_STATE_TB   = $(abspath tests/four_state/four_state_tb.sv)

four-state: four-state-rtl four-state-netlist

# The RTL's clock gates and clock mux are kit cells and take the kit's models
four-state-rtl:
	mkdir -p $(FOUR_STATE_DIR)/rtl
	printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL -nospecify \
	  $(CELL_MODELS) $(SRAM_MODELS) $(FOUR_STATE_RTL) $(FOUR_STATE_TB) > $(FOUR_STATE_DIR)/rtl/files.f
	@echo "four-state-rtl: $(words $(FOUR_STATE_RTL)) files"
	@$(POPPY_RUN) -f $(FOUR_STATE_DIR)/rtl/files.f --top four_state_tb > $(FOUR_STATE_DIR)/rtl/run.log 2>&1; \
	  $(call check_verdict,$(FOUR_STATE_DIR)/rtl/run.log,FOUR STATE)

four-state-netlist:
	@test -n "$(REV)" || { echo "four-state-netlist: REV is not set"; exit 1; }
	@test -r $(CHECK_NETLIST) || { echo "four-state-netlist: no netlist $(CHECK_NETLIST)"; exit 1; }
	mkdir -p $(FOUR_STATE_DIR)/$(REV)_$(NETLIST_STAGE)
	printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL -nospecify \
	  $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) $(FOUR_STATE_TB) > $(FOUR_STATE_DIR)/$(REV)_$(NETLIST_STAGE)/files.f
	@echo "four-state-netlist: $(CHECK_NETLIST)"
	@$(POPPY_RUN) -f $(FOUR_STATE_DIR)/$(REV)_$(NETLIST_STAGE)/files.f --top four_state_tb \
	  > $(FOUR_STATE_DIR)/$(REV)_$(NETLIST_STAGE)/run.log 2>&1; \
	  $(call check_verdict,$(FOUR_STATE_DIR)/$(REV)_$(NETLIST_STAGE)/run.log,FOUR STATE)

# An RTL copy whose output buffer keeps its valid bits through reset
FOUR_STATE_FAULT_DIR = $(CHECKS_BUILD)/four_state_fault

four-state-fault:
	rm -rf $(FOUR_STATE_FAULT_DIR) && mkdir -p $(FOUR_STATE_FAULT_DIR)/rtl
	cp $(CHECK_RTL) $(FOUR_STATE_FAULT_DIR)/rtl/
	tclsh tests/four_state/remove_reset.tcl rtl/order_output.sv $(FOUR_STATE_FAULT_DIR)/rtl/order_output.sv entry_valid
	if $(MAKE) --no-print-directory four-state-rtl FOUR_STATE_DIR=$(FOUR_STATE_FAULT_DIR) \
	    FOUR_STATE_RTL="$(addprefix $(FOUR_STATE_FAULT_DIR)/rtl/,$(notdir $(CHECK_RTL)))"; then \
	  echo "four-state-fault: the RTL without the reset passed"; exit 1; \
	fi
	grep -q 'FOUR STATE FAIL' $(FOUR_STATE_FAULT_DIR)/rtl/run.log
	@echo "four-state-fault: the RTL without the reset failed, as it must"
