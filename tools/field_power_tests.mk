# ==============================================================================
# field_power_tests.mk : release 1.5 tests in poppy
# ==============================================================================

# FIELD_POWER_DESIGN names release 1.5's RTL by its design description, whose
# file paths start at FIELD_POWER_ROOT
FIELD_POWER_DESIGN ?= build/field_power/design.json
FIELD_POWER_ROOT   ?= .

FP_TESTS_BUILD   ?= $(abspath build)/field_power_tests
FP_TESTS_SEED    ?= 1
FP_TESTS_TIMEOUT ?= 300
FP_TESTS_DIR      = $(abspath tests/field_power)
FP_LP_DIR         = $(abspath tests/low_power)
FP_LP_RUNS        = stale_words late_enable gate_activity
FP_BENCH_RUNS     = workload backpressure ties accumulate commit core_reset ring_reset both_resets \
                    decay reset_edges random test_clock

FP_SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FP_SRAM_MODELS = $(FP_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(FP_SRAM_DIR)/RM_IHPSG13_1P_256x8_c3_bm_bist.v \
                 $(FP_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FP_KIT_CELLS   = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
FP_BENCH_CELLS = $(abspath tb/sg13g2_cell_models.sv)

# fp_design_list: key path into the design description
fp_design_list = $(shell test -r $(FIELD_POWER_DESIGN) && python3 -c 'import json, os, sys; \
  d = json.load(open(sys.argv[1])); print(" ".join(os.path.abspath(os.path.join(sys.argv[2], f)) for f in $(1)))' \
  $(FIELD_POWER_DESIGN) $(FIELD_POWER_ROOT))

FP_RTL       = $(call fp_design_list,d["files"])
FP_BENCH     = $(call fp_design_list,d["bench"]["files"])
FP_BENCH_TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' \
  $(FIELD_POWER_DESIGN) 2>/dev/null)

FP_POPPY = timeout $(FP_TESTS_TIMEOUT) poppy sim --threads 1 --seed $(FP_TESTS_SEED)

# A run passes with exit status 0, its pass line last and no FAIL line. The
# probe's own line comes after the pass line, from its final block.
# (log, pass line, status)
fp_verdict = test $(3) -eq 0 && test "$$(grep -v '^- \|^PROBE ' $(1) | tail -n 1)" = "$(2)" && ! grep -q 'FAIL' $(1)

.PHONY: field-power-tests field-power-tests-fault field-power-bench-probe field-power-cases field-power-design

field-power-design:
	@test -r $(FIELD_POWER_DESIGN) || { echo "no $(FIELD_POWER_DESIGN): build release 1.5's patched copy" \
	  "first, or set FIELD_POWER_DESIGN"; exit 1; }
	@grep -q candidate_map $(FIELD_POWER_DESIGN) || { echo "$(FIELD_POWER_DESIGN) has no candidate map"; exit 1; }
	@echo "field-power-tests: release 1.5 RTL of $(FIELD_POWER_DESIGN), $(words $(FP_RTL)) files"

field-power-cases: eco-src
	python3 tests/field_power/gen_field_power_cases.py

# ------------------------------------------------------------------------------
# File lists
# ------------------------------------------------------------------------------

# fp_bench_files: folder, RTL files, field-power bench folder, low-power bench folder
define fp_bench_files
mkdir -p $(1)
printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL $(FP_BENCH_CELLS) $(FP_SRAM_MODELS) $(2) \
  $(3)/field_power_probe.sv $(3)/field_power_tb.sv > $(1)/field_power.f
printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL +define+RELEASE_1_5 +incdir+$(4) \
  $(FP_BENCH_CELLS) $(FP_SRAM_MODELS) $(2) $(4)/low_power_tb.sv > $(1)/low_power.f
printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL +define+RELEASE_1_5 -nospecify +incdir+$(4) \
  $(FP_KIT_CELLS) $(FP_SRAM_MODELS) $(2) $(4)/gate_clocks_tb.sv > $(1)/gates.f
endef

# fp_run: folder, file list, log name, top, plusargs, pass line
define fp_run
$(FP_POPPY) -f $(1)/$(2).f --top $(4) $(5) > $(1)/$(3).log 2>&1; \
  status=$$?; if $(call fp_verdict,$(1)/$(3).log,$(6),$$status); then echo "pass  $(3)"; \
  else echo "FAIL  $(3)  (see $(1)/$(3).log)"; false; fi
endef

# ------------------------------------------------------------------------------
# Simulator runs
# ------------------------------------------------------------------------------

FP_SIM = $(FP_TESTS_BUILD)/sim

field-power-tests: field-power-design eco-src
	@$(call fp_bench_files,$(FP_SIM),$(FP_RTL),$(FP_TESTS_DIR),$(FP_LP_DIR))
	@failed=0; \
	if python3 tests/field_power/gen_field_power_cases.py --check > $(FP_SIM)/cases.log 2>&1; then \
	  echo "pass  cases"; else echo "FAIL  cases  (see $(FP_SIM)/cases.log)"; failed=$$((failed + 1)); fi; \
	for case in workload full_field; do \
	  $(call fp_run,$(FP_SIM),field_power,read_activity_$$case,field_power_tb,+test=read_activity +case=$$case,BENCH PASS) \
	    || failed=$$((failed + 1)); \
	  grep -h '^all banks' $(FP_SIM)/read_activity_$$case.log | sed 's/^/      /'; \
	done; \
	$(call fp_run,$(FP_SIM),field_power,two_banks,field_power_tb,+test=two_banks,BENCH PASS) \
	  || failed=$$((failed + 1)); \
	for run in $(FP_LP_RUNS); do \
	  $(call fp_run,$(FP_SIM),low_power,$$run,low_power_tb,+test=$$run +period_ns=6.944,BENCH PASS) \
	    || failed=$$((failed + 1)); \
	done; \
	$(call fp_run,$(FP_SIM),gates,gate_clocks,gate_clocks_tb,,GATE CLOCKS PASS) || failed=$$((failed + 1)); \
	echo "field-power-tests: $$failed failed"; test $$failed -eq 0

# The testbench's own runs with the probe bound into the design, which
# counts the cycles in which two banks write records, one of them held
FP_BENCH_DIR = $(FP_TESTS_BUILD)/bench

field-power-bench-probe: field-power-design
	@mkdir -p $(FP_BENCH_DIR)
	@printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL $(FP_BENCH_CELLS) $(FP_SRAM_MODELS) $(FP_RTL) \
	  $(FP_BENCH) $(FP_TESTS_DIR)/field_power_probe.sv > $(FP_BENCH_DIR)/bench.f
	@failed=0; \
	for run in $(FP_BENCH_RUNS); do \
	  start=""; \
	  case $$run in both_resets|reset_edges) start="--two-state=random:$(FP_TESTS_SEED) --two-state-module sfsched";; esac; \
	  $(FP_POPPY) -f $(FP_BENCH_DIR)/bench.f --top $(FP_BENCH_TOP) $$start +test=$$run +seed=$(FP_TESTS_SEED) \
	    +period_ns=6.944 > $(FP_BENCH_DIR)/$$run.log 2>&1; status=$$?; \
	  probe=$$(grep -h '^PROBE' $(FP_BENCH_DIR)/$$run.log | sed 's/^PROBE //'); \
	  if $(call fp_verdict,$(FP_BENCH_DIR)/$$run.log,BENCH PASS,$$status) && [ -n "$$probe" ]; then \
	    printf 'pass  %-13s %s\n' $$run "$$probe"; \
	  else echo "FAIL  $$run  (see $(FP_BENCH_DIR)/$$run.log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "field-power-bench-probe: $$failed failed"; test $$failed -eq 0

# ------------------------------------------------------------------------------
# Bad inputs that each check must reject
# ------------------------------------------------------------------------------

# Each fault is a copy of a bench, its case files or the RTL with one
# change, and the target fails if the change is missing or a run passes
FP_FAULT_DIR = $(FP_TESTS_BUILD)/fault
FP_RTL_COPY  = $(addprefix $(1)/rtl/,$(notdir $(FP_RTL)))

# fp_fault_rtl: fault folder, RTL file name, sed expression
define fp_fault_rtl
rm -rf $(1) && mkdir -p $(1)/rtl
cp $(FP_RTL) $(1)/rtl/
sed -i -e '$(3)' $(1)/rtl/$(2)
! cmp -s $(1)/rtl/$(2) $(filter %/$(2),$(FP_RTL)) || { echo "fault not applied to $(2)"; exit 1; }
$(call fp_bench_files,$(1),$(call FP_RTL_COPY,$(1)),$(FP_TESTS_DIR),$(FP_LP_DIR))
endef

# fp_fault_patch: fault folder, patch file
define fp_fault_patch
rm -rf $(1) && mkdir -p $(1)/rtl
cp $(FP_RTL) $(1)/rtl/
patch -d $(1) -p1 --no-backup-if-mismatch -s < $(2)
$(call fp_bench_files,$(1),$(call FP_RTL_COPY,$(1)),$(FP_TESTS_DIR),$(FP_LP_DIR))
endef

# fp_fault_case: fault folder, bench folder, case file, field, word
define fp_fault_case
rm -rf $(1) && mkdir -p $(1)/bench/cases
cp $(wildcard $(2)/*.sv $(2)/*.svh) $(1)/bench/
cp $(2)/cases/*.hex $(1)/bench/cases/
python3 tests/low_power/change_word.py $(1)/bench/cases/$(3) $(4) $(5)
endef

# fp_expect_fail: folder, file list, log name, top, plusargs, pass line
define fp_expect_fail
if $(call fp_run,$(1),$(2),$(3),$(4),$(5),$(6)); then echo "$(1): passed with the fault"; exit 1; fi
grep -m 3 'FAIL\|rror' $(1)/$(3).log || true
endef

field-power-tests-fault: field-power-design eco-src
	@echo "-- scan read enables held on, the bank port's scan read taken as scan_valid alone"
	@$(call fp_fault_rtl,$(FP_FAULT_DIR)/held_reads,bank_port.sv,s/assign scan_read = scan_valid && scan_candidate;/assign scan_read = scan_valid;/)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/held_reads,field_power,read_activity_workload,field_power_tb,+test=read_activity +case=workload,BENCH PASS)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/held_reads,field_power,read_activity_full_field,field_power_tb,+test=read_activity +case=full_field,BENCH PASS)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/held_reads,low_power,gate_activity,low_power_tb,+test=gate_activity +period_ns=6.944,BENCH PASS)
	@grep -q 'FAIL.*u_bank0.u_charge_gate' $(FP_FAULT_DIR)/held_reads/gate_activity.log \
	  || { echo "$(FP_FAULT_DIR)/held_reads: u_bank0.u_charge_gate stayed within its bound"; exit 1; }
	@echo "-- the neighbour gate held open by its first update term stuck at 1"
	@$(call fp_fault_rtl,$(FP_FAULT_DIR)/open_gate,bank_port.sv,s/neighbour_valid | request_update\[0\]/neighbour_valid | 1'\''b1/)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/open_gate,low_power,gate_activity,low_power_tb,+test=gate_activity +period_ns=6.944,BENCH PASS)
	@grep -q 'FAIL.*u_bank0.u_neighbour_gate' $(FP_FAULT_DIR)/open_gate/gate_activity.log \
	  || { echo "$(FP_FAULT_DIR)/open_gate: u_bank0.u_neighbour_gate stayed within its bound"; exit 1; }
	@echo "-- update elements of lane 3 taken as candidates, so its minimum gate opens on their results"
	@$(call fp_fault_rtl,$(FP_FAULT_DIR)/update_candidate,predictor_lane.sv,s/element_valid && !element_update$$/element_valid \&\& (BANK == 2'\''d3 || !element_update)/)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/update_candidate,low_power,gate_activity,low_power_tb,+test=gate_activity +period_ns=6.944,BENCH PASS)
	@grep -q 'FAIL.*u_lane3.u_minimum_gate' $(FP_FAULT_DIR)/update_candidate/gate_activity.log \
	  || { echo "$(FP_FAULT_DIR)/update_candidate: u_lane3.u_minimum_gate stayed within its bound"; exit 1; }
	@echo "-- the loaded flag set with the charge write, so a held write loses one"
	@$(call fp_fault_patch,$(FP_FAULT_DIR)/flag_on_write,$(FP_TESTS_DIR)/faults/flag_on_write.patch)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/flag_on_write,field_power,two_banks,field_power_tb,+test=two_banks,BENCH PASS)
	@echo "-- two-bank records two idle cycles apart, so no write is held"
	@$(call fp_bench_files,$(FP_FAULT_DIR)/spaced,$(FP_RTL),$(FP_TESTS_DIR),$(FP_LP_DIR))
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/spaced,field_power,two_banks,field_power_tb,+test=two_banks +record_gap=2,BENCH PASS)
	@echo "-- a model word changed in a two-bank field"
	@$(call fp_fault_case,$(FP_FAULT_DIR)/two_bank_word,$(FP_TESTS_DIR),two_banks.hex,2,7)
	@$(call fp_bench_files,$(FP_FAULT_DIR)/two_bank_word,$(FP_RTL),$(FP_FAULT_DIR)/two_bank_word/bench,$(FP_LP_DIR))
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/two_bank_word,field_power,two_banks,field_power_tb,+test=two_banks,BENCH PASS)
	@echo "-- the case check against a changed case file"
	@if python3 tests/field_power/gen_field_power_cases.py --check --out $(FP_FAULT_DIR)/two_bank_word/bench/cases \
	  > $(FP_FAULT_DIR)/two_bank_word/cases.log 2>&1; then echo "the case check passed with the fault"; exit 1; fi
	@cat $(FP_FAULT_DIR)/two_bank_word/cases.log
	@echo "-- a model word changed in a stale-word field"
	@$(call fp_fault_case,$(FP_FAULT_DIR)/stale_word,$(FP_LP_DIR),stale_words.hex,1,5)
	@$(call fp_bench_files,$(FP_FAULT_DIR)/stale_word,$(FP_RTL),$(FP_TESTS_DIR),$(FP_FAULT_DIR)/stale_word/bench)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/stale_word,low_power,stale_words,low_power_tb,+test=stale_words +period_ns=6.944,BENCH PASS)
	@echo "-- scan reads at bank address 0 skipped, so the capture registers keep the last word"
	@$(call fp_fault_rtl,$(FP_FAULT_DIR)/skipped_read,bank_port.sv,s/= record_take || scan_read;/= record_take || (scan_read \&\& |sweep_address);/; s/= neighbour_valid || scan_read;/= neighbour_valid || (scan_read \&\& |sweep_address);/)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/skipped_read,low_power,stale_words,low_power_tb,+test=stale_words +period_ns=6.944,BENCH PASS)
	@echo "-- the map's flag taken a cycle early, one bank address ahead of the scan"
	@$(call fp_fault_rtl,$(FP_FAULT_DIR)/early_flag,bank_port.sv,s/assign scan_read = scan_valid && scan_candidate;/assign scan_read = scan_valid \&\& candidate;/)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/early_flag,low_power,stale_words,low_power_tb,+test=stale_words +period_ns=6.944,BENCH PASS)
	@echo "-- a model word changed in the field after the core reset"
	@$(call fp_fault_case,$(FP_FAULT_DIR)/late_word,$(FP_LP_DIR),late_enable.hex,2,2)
	@$(call fp_bench_files,$(FP_FAULT_DIR)/late_word,$(FP_RTL),$(FP_TESTS_DIR),$(FP_FAULT_DIR)/late_word/bench)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/late_word,low_power,late_enable,low_power_tb,+test=late_enable +period_ns=6.944,BENCH PASS)
	@echo "-- record stage 0 loads only while a record is already in flight"
	@$(call fp_fault_rtl,$(FP_FAULT_DIR)/late_stage,bank_port.sv,s/^\( *\)\(record_stage_\(address\|charge\|shots\)\[0\] *<= \)/\1if (|record_stage_valid[3:0]) \2/)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/late_stage,low_power,late_enable,low_power_tb,+test=late_enable +period_ns=6.944,BENCH PASS)
	@echo "-- the copy gate's enable forced to X"
	@$(call fp_fault_rtl,$(FP_FAULT_DIR)/unknown_enable,config_shadow.sv,s/(copy_enable)/(1'\''bx)/)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/unknown_enable,gates,gate_clocks,gate_clocks_tb,,GATE CLOCKS PASS)
	@echo "-- a listed gate renamed in the RTL"
	@$(call fp_fault_rtl,$(FP_FAULT_DIR)/missing_gate,config_shadow.sv,s/u_activate_gate/u_activate_clock_gate/)
	@$(call fp_expect_fail,$(FP_FAULT_DIR)/missing_gate,gates,gate_clocks,gate_clocks_tb,,GATE CLOCKS PASS)
	@echo "field-power-tests-fault: every fault was rejected"
