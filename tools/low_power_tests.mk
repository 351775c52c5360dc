# ==============================================================================
# low_power_tests.mk : clock-gating tests in poppy and Verilator
# ==============================================================================

# LOW_POWER_DESIGN names the RTL under test by its design description, whose
# file paths start at LOW_POWER_ROOT. Release 1.1's RTL is taken only when
# named here (LOW_POWER_DESIGN=build/eco/design.json), and its clock gate list
# is then the configuration gates alone.
LOW_POWER_DESIGN  ?= build/low_power/design.json
LOW_POWER_ROOT    ?= .
LOW_POWER_RELEASE ?= $(if $(findstring eco/design.json,$(LOW_POWER_DESIGN)),1.1,1.3)

LP_TESTS_BUILD   ?= $(abspath build)/low_power_tests
LP_TESTS_SEED    ?= 1
LP_TESTS_TIMEOUT ?= 120
LP_TESTS_DIR      = $(abspath tests/low_power)
LP_TESTS_RUNS     = stale_words late_enable gate_activity

LP_SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LP_SRAM_MODELS  = $(LP_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(LP_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LP_KIT_CELLS    = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
LP_BENCH_CELLS  = $(abspath tb/sg13g2_cell_models.sv)
LP_GATE_DEFINES = $(if $(filter 1.1,$(LOW_POWER_RELEASE)),+define+RELEASE_1_1)

LP_RTL = $(shell test -r $(LOW_POWER_DESIGN) && python3 -c 'import json, os, sys; \
  print(" ".join(os.path.abspath(os.path.join(sys.argv[2], f)) for f in json.load(open(sys.argv[1]))["files"]))' \
  $(LOW_POWER_DESIGN) $(LOW_POWER_ROOT))

LP_POPPY = timeout $(LP_TESTS_TIMEOUT) poppy sim --threads 1 --seed $(LP_TESTS_SEED)

# A run passes with exit status 0, its PASS line last and no FAIL line
# (log, pass line, status)
lp_verdict = test $(3) -eq 0 && test "$$(grep -v '^- ' $(1) | tail -n 1)" = "$(2)" && ! grep -q 'FAIL' $(1)

.PHONY: low-power-tests low-power-tests-verilator low-power-tests-fault low-power-cases low-power-design

low-power-design:
	@test -r $(LOW_POWER_DESIGN) || { echo "no $(LOW_POWER_DESIGN): run make low-power-src, or set" \
	  "LOW_POWER_DESIGN=build/eco/design.json for release 1.1"; exit 1; }
	@echo "low-power-tests: release $(LOW_POWER_RELEASE) RTL of $(LOW_POWER_DESIGN), $(words $(LP_RTL)) files"

low-power-cases: eco-src
	python3 tests/low_power/gen_low_power_cases.py

# ------------------------------------------------------------------------------
# File lists
# ------------------------------------------------------------------------------

# lp_bench_files: folder, RTL files, bench file
define lp_bench_files
mkdir -p $(1)
printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL $(LP_GATE_DEFINES) +incdir+$(dir $(3)) \
  $(LP_BENCH_CELLS) $(LP_SRAM_MODELS) $(2) $(3) > $(1)/bench.f
endef

# lp_gate_files: folder, RTL files, bench folder, extra defines
define lp_gate_files
mkdir -p $(1)
printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL -nospecify $(4) +incdir+$(3) \
  $(LP_KIT_CELLS) $(LP_SRAM_MODELS) $(2) $(3)/gate_clocks_tb.sv > $(1)/gates.f
endef

# lp_run: folder, run name, top, plusargs, pass line
define lp_run
$(LP_POPPY) -f $(1)/$(if $(filter gate_clocks,$(2)),gates,bench).f --top $(3) $(4) > $(1)/$(2).log 2>&1; \
  status=$$?; if $(call lp_verdict,$(1)/$(2).log,$(5),$$status); then echo "pass  $(2)"; \
  else echo "FAIL  $(2)  (see $(1)/$(2).log)"; false; fi
endef

# ------------------------------------------------------------------------------
# Simulator runs
# ------------------------------------------------------------------------------

low-power-tests: low-power-design eco-src
	@$(call lp_bench_files,$(LP_TESTS_BUILD)/sim,$(LP_RTL),$(LP_TESTS_DIR)/low_power_tb.sv)
	@$(call lp_gate_files,$(LP_TESTS_BUILD)/sim,$(LP_RTL),$(LP_TESTS_DIR),$(LP_GATE_DEFINES))
	@failed=0; \
	if python3 tests/low_power/gen_low_power_cases.py --check > $(LP_TESTS_BUILD)/sim/cases.log 2>&1; then \
	  echo "pass  cases"; else echo "FAIL  cases  (see $(LP_TESTS_BUILD)/sim/cases.log)"; failed=$$((failed + 1)); fi; \
	for run in $(LP_TESTS_RUNS); do \
	  $(call lp_run,$(LP_TESTS_BUILD)/sim,$$run,low_power_tb,+test=$$run +period_ns=6.944,BENCH PASS) \
	    || failed=$$((failed + 1)); \
	done; \
	$(call lp_run,$(LP_TESTS_BUILD)/sim,gate_clocks,gate_clocks_tb,,GATE CLOCKS PASS) || failed=$$((failed + 1)); \
	echo "low-power-tests: $$failed failed"; test $$failed -eq 0

# ------------------------------------------------------------------------------
# Verilator, as the sign-off bench check builds an extra bench
# ------------------------------------------------------------------------------

LP_VERILATOR_DIR = $(LP_TESTS_BUILD)/verilator

low-power-tests-verilator: low-power-design
	rm -rf $(LP_VERILATOR_DIR) && mkdir -p $(LP_VERILATOR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  $(LP_GATE_DEFINES) +incdir+$(LP_TESTS_DIR) -j 4 --top-module low_power_tb \
	  -Mdir $(LP_VERILATOR_DIR) -o low_power_tb \
	  $(LP_BENCH_CELLS) $(LP_SRAM_MODELS) $(LP_RTL) tests/low_power/low_power_tb.sv \
	  > $(LP_VERILATOR_DIR)/build.log 2>&1 || (tail -n 30 $(LP_VERILATOR_DIR)/build.log; exit 1)
	@failed=0; \
	for run in $(LP_TESTS_RUNS); do \
	  timeout $(LP_TESTS_TIMEOUT) $(LP_VERILATOR_DIR)/low_power_tb +test=$$run +period_ns=6.944 \
	    > $(LP_VERILATOR_DIR)/$$run.log 2>&1; status=$$?; \
	  if $(call lp_verdict,$(LP_VERILATOR_DIR)/$$run.log,BENCH PASS,$$status); then echo "pass  $$run"; \
	  else echo "FAIL  $$run  (see $(LP_VERILATOR_DIR)/$$run.log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "low-power-tests-verilator: $$failed failed"; test $$failed -eq 0

# ------------------------------------------------------------------------------
# Bad inputs that each check must reject
# ------------------------------------------------------------------------------

# Each fault is a copy of the bench, its case files or the RTL with one
# change, and the target fails if the change is missing or a run passes
LP_FAULT_DIR = $(LP_TESTS_BUILD)/fault

# lp_fault_rtl: fault folder, RTL file name, sed expression
define lp_fault_rtl
rm -rf $(1) && mkdir -p $(1)/rtl
cp $(LP_RTL) $(1)/rtl/
sed -i -e '$(3)' $(1)/rtl/$(2)
! cmp -s $(1)/rtl/$(2) $(filter %/$(2),$(LP_RTL)) || { echo "fault not applied to $(2)"; exit 1; }
endef

# lp_fault_bench: fault folder, case file, field, word
define lp_fault_bench
rm -rf $(1) && mkdir -p $(1)/cases
cp $(LP_TESTS_DIR)/low_power_tb.sv $(LP_TESTS_DIR)/gate_clocks_tb.sv $(LP_TESTS_DIR)/clock_gates.svh $(1)/
cp $(LP_TESTS_DIR)/cases/*.hex $(1)/cases/
python3 tests/low_power/change_word.py $(1)/cases/$(2) $(3) $(4)
endef

# lp_expect_fail: folder, run name, top, plusargs, pass line
define lp_expect_fail
if $(call lp_run,$(1),$(2),$(3),$(4),$(5)); then echo "$(1): passed with the fault"; exit 1; fi
grep -m 3 'FAIL\|rror' $(1)/$(2).log || true
endef

LP_RTL_COPY   = $(addprefix $(1)/rtl/,$(notdir $(LP_RTL)))

low-power-tests-fault: low-power-design eco-src
	@echo "-- a model word changed in a stale-word field"
	@$(call lp_fault_bench,$(LP_FAULT_DIR)/stale_word,stale_words.hex,1,5)
	@$(call lp_bench_files,$(LP_FAULT_DIR)/stale_word,$(LP_RTL),$(LP_FAULT_DIR)/stale_word/low_power_tb.sv)
	@$(call lp_expect_fail,$(LP_FAULT_DIR)/stale_word,stale_words,low_power_tb,+test=stale_words,BENCH PASS)
	@echo "-- a model word changed in the field after the core reset"
	@$(call lp_fault_bench,$(LP_FAULT_DIR)/late_word,late_enable.hex,2,2)
	@$(call lp_bench_files,$(LP_FAULT_DIR)/late_word,$(LP_RTL),$(LP_FAULT_DIR)/late_word/low_power_tb.sv)
	@$(call lp_expect_fail,$(LP_FAULT_DIR)/late_word,late_enable,low_power_tb,+test=late_enable,BENCH PASS)
	@echo "-- scan reads at bank address 0 skipped, so the capture registers keep the last word"
	@$(call lp_fault_rtl,$(LP_FAULT_DIR)/skipped_read,bank_port.sv,s/= record_take || scan_valid;/= record_take || (scan_valid \&\& |sweep_address);/; s/= neighbour_valid || scan_valid;/= neighbour_valid || (scan_valid \&\& |sweep_address);/)
	@$(call lp_bench_files,$(LP_FAULT_DIR)/skipped_read,$(call LP_RTL_COPY,$(LP_FAULT_DIR)/skipped_read),$(LP_TESTS_DIR)/low_power_tb.sv)
	@$(call lp_expect_fail,$(LP_FAULT_DIR)/skipped_read,stale_words,low_power_tb,+test=stale_words,BENCH PASS)
	@echo "-- record stage 0 loads only while a record is already in flight"
	@$(call lp_fault_rtl,$(LP_FAULT_DIR)/late_stage,bank_port.sv,s/^\( *\)\(record_stage_\(address\|charge\|shots\)\[0\] *<= \)/\1if (|record_stage_valid[3:0]) \2/)
	@$(call lp_bench_files,$(LP_FAULT_DIR)/late_stage,$(call LP_RTL_COPY,$(LP_FAULT_DIR)/late_stage),$(LP_TESTS_DIR)/low_power_tb.sv)
	@$(call lp_expect_fail,$(LP_FAULT_DIR)/late_stage,late_enable,low_power_tb,+test=late_enable,BENCH PASS)
	@echo "-- the neighbour gate held open by its first update term stuck at 1"
	@$(call lp_fault_rtl,$(LP_FAULT_DIR)/open_gate,bank_port.sv,s/neighbour_valid | request_update\[0\]/neighbour_valid | 1'\''b1/)
	@$(call lp_bench_files,$(LP_FAULT_DIR)/open_gate,$(call LP_RTL_COPY,$(LP_FAULT_DIR)/open_gate),$(LP_TESTS_DIR)/low_power_tb.sv)
	@$(call lp_expect_fail,$(LP_FAULT_DIR)/open_gate,gate_activity,low_power_tb,+test=gate_activity,BENCH PASS)
	@grep -q 'FAIL.*u_bank0.u_neighbour_gate' $(LP_FAULT_DIR)/open_gate/gate_activity.log \
	  || { echo "$(LP_FAULT_DIR)/open_gate: u_bank0.u_neighbour_gate stayed within its bound"; exit 1; }
	@echo "-- the copy gate's enable forced to X"
	@$(call lp_fault_rtl,$(LP_FAULT_DIR)/unknown_enable,config_shadow.sv,s/(copy_enable)/(1'\''bx)/)
	@$(call lp_gate_files,$(LP_FAULT_DIR)/unknown_enable,$(call LP_RTL_COPY,$(LP_FAULT_DIR)/unknown_enable),$(LP_TESTS_DIR),$(LP_GATE_DEFINES))
	@$(call lp_expect_fail,$(LP_FAULT_DIR)/unknown_enable,gate_clocks,gate_clocks_tb,,GATE CLOCKS PASS)
	@echo "-- a listed gate renamed in the RTL"
	@$(call lp_fault_rtl,$(LP_FAULT_DIR)/missing_gate,config_shadow.sv,s/u_activate_gate/u_activate_clock_gate/)
	@$(call lp_gate_files,$(LP_FAULT_DIR)/missing_gate,$(call LP_RTL_COPY,$(LP_FAULT_DIR)/missing_gate),$(LP_TESTS_DIR),$(LP_GATE_DEFINES))
	@$(call lp_expect_fail,$(LP_FAULT_DIR)/missing_gate,gate_clocks,gate_clocks_tb,,GATE CLOCKS PASS)
	@echo "low-power-tests-fault: every fault was rejected"
