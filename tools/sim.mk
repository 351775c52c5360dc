# ============================================================================
# sim.mk : simulator and Verilator targets of the testbench
# ============================================================================

SIM_BUILD   ?= build/verif/sim
SIM_SEED    ?= 1
SIM_JOBS    ?= 4
CORE_PERIOD ?= 6.944

SIM_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM_MODELS    = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CELL_MODELS    = tb/sg13g2_cell_models.sv

SIM_DESIGN_LIST  = python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join(eval(sys.argv[1])))'
SIM_RTL_FILES   := $(shell $(SIM_DESIGN_LIST) 'd["files"]')
SIM_BENCH_FILES := $(shell $(SIM_DESIGN_LIST) 'd["bench"]["files"]')
SIM_TOP   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
SIM_RUNS   = workload backpressure ties accumulate commit core_reset ring_reset both_resets \
               decay reset_edges random test_clock

SIM_SOURCES  = $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(SIM_RTL_FILES) $(SIM_BENCH_FILES)

.PHONY: bench bench-ones bench-long bench-verilator bench-verilator-long cases cases-check

# ============================================================================
# Case files
# ============================================================================

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# ============================================================================
# Simulator (four-state)
# ============================================================================

$(SIM_BUILD)/bench.f: design.json tools/sim.mk
	mkdir -p $(SIM_BUILD)
	printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL $(SIM_SOURCES) > $@

# The two reset runs also start from a random register state
bench: $(SIM_BUILD)/bench.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  start=""; \
	  case $$run in both_resets|reset_edges) start="--two-state=random:$(SIM_SEED) --two-state-module sfsched";; esac; \
	  poppy sim -f $< --top $(SIM_TOP) --threads 1 --seed $(SIM_SEED) $$start \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD) > $(SIM_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  last=$$(tail -n 1 $(SIM_BUILD)/$$run.log); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(SIM_BUILD)/$$run.log; then \
	    echo "FAIL  $$run  (see $(SIM_BUILD)/$$run.log)"; failed=$$((failed + 1)); \
	  else \
	    echo "pass  $$run  $$(grep -h '^FIGURE' $(SIM_BUILD)/$$run.log | tr '\n' ' ')"; \
	  fi; \
	done; \
	test $$failed -eq 0

# Every run from every register at one: the power-up case in which the
# synchronized core reset starts released. $(1) is the folder that the runs
# start in, $(2) the file list and $(3) the log folder.
SIM_ONES = --two-state=1 --two-state-module sfsched

define SIM_ONES_RUNS
	@mkdir -p $(3); failed=0; \
	for run in $(SIM_RUNS); do \
	  (cd $(1) && poppy sim -f $(2) --top $(SIM_TOP) --threads 1 --seed $(SIM_SEED) $(SIM_ONES) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD)) > $(3)/$$run.log 2>&1; \
	  status=$$?; \
	  last=$$(tail -n 1 $(3)/$$run.log); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(3)/$$run.log; then \
	    echo "FAIL  $$run  $$(grep -m 1 'BENCH FAIL at' $(3)/$$run.log)  $$(grep -c '^ERROR' $(3)/$$run.log) errors"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "pass  $$run"; \
	  fi; \
	done; \
	echo "$$failed of $(words $(SIM_RUNS)) runs failed from every register at one ($(3))"; \
	test $$failed -eq 0
endef

bench-ones: $(SIM_BUILD)/bench.f
	$(call SIM_ONES_RUNS,$(CURDIR),$(abspath $<),$(abspath $(SIM_BUILD))/ones)

bench-long: $(SIM_BUILD)/bench.f
	poppy sim -f $< --top $(SIM_TOP) --threads 1 --seed $(SIM_SEED) \
	  +test=full_field +period_ns=$(CORE_PERIOD) | tee $(SIM_BUILD)/full_field.log
	test "$$(tail -n 1 $(SIM_BUILD)/full_field.log)" = "BENCH PASS"

# ============================================================================
# Verilator (two-state), as the sign-off bench check builds it
# ============================================================================

SIM_VERILATOR_DIR = $(SIM_BUILD)/verilator
SIM_VERILATOR_BIN = $(SIM_VERILATOR_DIR)/$(SIM_TOP)

$(SIM_VERILATOR_BIN): $(SIM_SOURCES) design.json tools/sim.mk
	mkdir -p $(SIM_VERILATOR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -j $(SIM_JOBS) --top-module $(SIM_TOP) -Mdir $(SIM_VERILATOR_DIR) \
	  -o $(SIM_TOP) $(SIM_SOURCES) > $(SIM_VERILATOR_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(SIM_VERILATOR_DIR)/build.log; exit 1)

bench-verilator: $(SIM_VERILATOR_BIN)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_VERILATOR_BIN) +test=$$run +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD) \
	    > $(SIM_BUILD)/$$run.verilator.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(SIM_BUILD)/$$run.verilator.log | tail -n 1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(SIM_BUILD)/$$run.verilator.log; then \
	    echo "FAIL  $$run  $${seconds}s  (see $(SIM_BUILD)/$$run.verilator.log)"; failed=$$((failed + 1)); \
	  else \
	    echo "pass  $$run  $${seconds}s  $$(grep -h '^FIGURE' $(SIM_BUILD)/$$run.verilator.log | tr '\n' ' ')"; \
	  fi; \
	done; \
	test $$failed -eq 0

bench-verilator-long: $(SIM_VERILATOR_BIN)
	$(SIM_VERILATOR_BIN) +test=full_field +period_ns=$(CORE_PERIOD) | tee $(SIM_BUILD)/full_field.verilator.log
	test "$$(grep -v '^- ' $(SIM_BUILD)/full_field.verilator.log | tail -n 1)" = "BENCH PASS"
