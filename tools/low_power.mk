# ==============================================================================
# low_power.mk : release 1.3 sources, bench and synthesis
# ==============================================================================

# Release 1.3 is release 1.1's patched copy with low_power/*.patch applied
# on top, in build/low_power/src. The copies of releases 1.0 and 1.1 are
# only read.
LOW_POWER_BASE    := build/eco
LOW_POWER_BUILD   := build/low_power
LOW_POWER_SRC     := $(LOW_POWER_BUILD)/src
LOW_POWER_PATCHES := $(sort $(wildcard low_power/*.patch))
LOW_POWER_STAMP   := $(LOW_POWER_BUILD)/src.sha

.PHONY: low-power-src low-power-bench low-power-bench-verilator low-power-bench-long low-power-synth

$(LOW_POWER_STAMP): $(LOW_POWER_BASE)/design.json FORCE
	mkdir -p $(LOW_POWER_BUILD)
	{ find $(LOW_POWER_BASE)/src -type f | sort | xargs cat; cat $(LOW_POWER_PATCHES); } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(LOW_POWER_BUILD)/design.json: $(LOW_POWER_STAMP) scripts/eco_design.py
	rm -rf $(LOW_POWER_SRC) && mkdir -p $(LOW_POWER_BUILD)
	cp -r $(LOW_POWER_BASE)/src $(LOW_POWER_SRC)
	for patch in $(LOW_POWER_PATCHES); do \
	  patch -d $(LOW_POWER_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(LOW_POWER_SRC)/design.json $(LOW_POWER_SRC) > $@.tmp
	mv $@.tmp $@

low-power-src: $(LOW_POWER_BUILD)/design.json

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# The runs start in the patched copy, because the bench reads its case files
# from tests/cases there
LOW_POWER_SIM   := $(abspath $(LOW_POWER_BUILD))/sim
LOW_POWER_LIST   = python3 -c 'import json; d = json.load(open("$(LOW_POWER_BUILD)/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
LOW_POWER_MODELS = $(abspath $(SIM_CELL_MODELS)) $(SIM_SRAM_MODELS)

$(LOW_POWER_SIM)/bench.f: $(LOW_POWER_BUILD)/design.json tools/low_power.mk
	mkdir -p $(LOW_POWER_SIM)
	{ printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL $(LOW_POWER_MODELS); \
	  $(LOW_POWER_LIST) | sed 's|^|$(CURDIR)/|'; } > $@

# Every run of the design description in four states, the two reset runs
# from a random register state, as the release 1.0 bench
low-power-bench: $(LOW_POWER_SIM)/bench.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  start=""; \
	  case $$run in both_resets|reset_edges) start="--two-state=random:$(SIM_SEED) --two-state-module sfsched";; esac; \
	  (cd $(LOW_POWER_SRC) && $(POPPY) sim -f $< --top $(SIM_TOP) --threads 1 --seed $(SIM_SEED) $$start \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD)) > $(LOW_POWER_SIM)/$$run.log 2>&1; \
	  status=$$?; \
	  last=$$(tail -n 1 $(LOW_POWER_SIM)/$$run.log); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(LOW_POWER_SIM)/$$run.log; then \
	    echo "FAIL  $$run  (see $(LOW_POWER_SIM)/$$run.log)"; failed=$$((failed + 1)); \
	  else \
	    echo "pass  $$run  $$(grep -h '^FIGURE' $(LOW_POWER_SIM)/$$run.log | tr '\n' ' ')"; \
	  fi; \
	done; \
	test $$failed -eq 0

# Every run from every register at one
.PHONY: low-power-bench-ones
low-power-bench-ones: $(LOW_POWER_SIM)/bench.f
	$(call SIM_ONES_RUNS,$(abspath $(LOW_POWER_SRC)),$<,$(LOW_POWER_SIM)/ones)

low-power-bench-long: $(LOW_POWER_SIM)/bench.f
	cd $(LOW_POWER_SRC) && $(POPPY) sim -f $< --top $(SIM_TOP) --threads 1 --seed $(SIM_SEED) \
	  +test=full_field +period_ns=$(CORE_PERIOD) | tee $(LOW_POWER_SIM)/full_field.log
	test "$$(tail -n 1 $(LOW_POWER_SIM)/full_field.log)" = "BENCH PASS"

# Two states, built as the sign-off bench check builds it
LOW_POWER_VERILATOR = $(LOW_POWER_SIM)/verilator

$(LOW_POWER_VERILATOR)/bench: $(LOW_POWER_SIM)/bench.f
	mkdir -p $(LOW_POWER_VERILATOR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -j $(SIM_JOBS) --top-module $(SIM_TOP) -Mdir $(LOW_POWER_VERILATOR) \
	  -o bench $(LOW_POWER_MODELS) $$($(LOW_POWER_LIST) | sed 's|^|$(CURDIR)/|') \
	  > $(LOW_POWER_VERILATOR)/build.log 2>&1 \
	  || (tail -n 30 $(LOW_POWER_VERILATOR)/build.log; exit 1)

low-power-bench-verilator: $(LOW_POWER_VERILATOR)/bench
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  (cd $(LOW_POWER_SRC) && $< +test=$$run +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD)) \
	    > $(LOW_POWER_SIM)/$$run.verilator.log 2>&1; \
	  last=$$(grep -v '^- ' $(LOW_POWER_SIM)/$$run.verilator.log | tail -n 1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(LOW_POWER_SIM)/$$run.verilator.log; then \
	    echo "FAIL  $$run  (see $(LOW_POWER_SIM)/$$run.verilator.log)"; failed=$$((failed + 1)); \
	  else \
	    echo "pass  $$run  $$(grep -h '^FIGURE' $(LOW_POWER_SIM)/$$run.verilator.log | tr '\n' ' ')"; \
	  fi; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# As release 1.1's, with the same script and constraints, into
# build/low_power/synth
LOW_POWER_SYNTH := $(abspath $(LOW_POWER_BUILD))/synth

low-power-synth: $(LOW_POWER_SYNTH)/sfsched.v

$(LOW_POWER_SYNTH)/sfsched.v: $(LOW_POWER_BUILD)/design.json tools/synth.tcl $(CONSTRAINTS)
	mkdir -p $(LOW_POWER_SYNTH)
	python3 -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' \
	  | sed 's|^|$(CURDIR)/|' > $(LOW_POWER_SYNTH)/files.txt
	rm -rf $(LOW_POWER_SYNTH)/stages $@
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
	  $(GATESYN) tools/synth.tcl $@.tmp $(LOW_POWER_SYNTH)/stages $(LOW_POWER_SYNTH) \
	  $(CURDIR)/constraints/flow.sdc $(LOW_POWER_SYNTH)/files.txt > $(LOW_POWER_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(LOW_POWER_SYNTH)/synth.log; false)
	mv $@.tmp $@
