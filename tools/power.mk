# ==============================================================================
# power.mk : routed power and SRAM access counts
# ==============================================================================

POWER_BUILD    ?= $(abspath build)/power
POWER_REV      ?= a1
POWER_TEST     ?= workload
POWER_LAYOUTS  ?= $(abspath build)/eco/flow/results/ihp-sg13g2/sfsched
POWER_RESULTS   = $(POWER_LAYOUTS)/$(POWER_REV)
POWER_GATE_DIR  = $(POWER_BUILD)/gate_$(POWER_REV)
POWER_CELLS     = $(POWER_BUILD)/cells.v
POWER_SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_SRAM      = $(POWER_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(POWER_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_BENCH     = build/eco/src/tb/sfsched_tb.sv
POWER_DESIGN    = build/eco/design.json
POWER_JOBS     := 4

.PHONY: power-cells power-gate power-activity power-report power-accesses power-tables \
        power-map-accesses power-budget

# ------------------------------------------------------------------------------
# Gate-level activity of the routed netlist
# ------------------------------------------------------------------------------

# Cell models come from the typical Liberty's functions. The clock gate has no
# function there, so it and the mux take the bench's own models.
power-cells: $(POWER_CELLS)

$(POWER_CELLS): $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(POWER_BUILD)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; delete sg13g2_mux2_1; write_verilog -noattr $@"

power-gate: $(POWER_GATE_DIR)/gate_top

$(POWER_GATE_DIR)/gate_top: $(POWER_CELLS) $(POWER_RESULTS)/6_final.v tests/power/gate_top.sv $(POWER_DESIGN)
	mkdir -p $(POWER_GATE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --trace-saif --trace-underscore --x-initial unique --x-assign unique -j $(POWER_JOBS) \
	  --top-module gate_top -Mdir $(POWER_GATE_DIR) -o gate_top \
	  $(POWER_CELLS) build/eco/src/tb/sg13g2_cell_models.sv $(POWER_SRAM) $(POWER_RESULTS)/6_final.v \
	  $(POWER_BENCH) tests/power/gate_top.sv > $(POWER_GATE_DIR)/build.log 2>&1 \
	  || (tail -30 $(POWER_GATE_DIR)/build.log; false)

# The bench finds its case files from the clone's root
power-activity: $(POWER_GATE_DIR)/gate_top
	$(POWER_GATE_DIR)/gate_top +verilator+seed+1 +verilator+rand+reset+2 +test=$(POWER_TEST) \
	  +period_ns=$(CORE_PERIOD) +activity=$(POWER_GATE_DIR)/$(POWER_TEST).saif \
	  > $(POWER_GATE_DIR)/$(POWER_TEST).log 2>&1
	test "$$(grep -v '^- ' $(POWER_GATE_DIR)/$(POWER_TEST).log | tail -n 1)" = "BENCH PASS"

# ------------------------------------------------------------------------------
# Power of the routed layout
# ------------------------------------------------------------------------------

POWER_REPORT_DIR = $(POWER_BUILD)/report_$(POWER_REV)_$(POWER_TEST)

power-report:
	mkdir -p $(POWER_REPORT_DIR)
	ODB=$(POWER_RESULTS)/6_final.odb SPEF=$(POWER_RESULTS)/6_final.spef SDC=$(CURDIR)/constraints/func.sdc \
	  SAIF=$(POWER_GATE_DIR)/$(POWER_TEST).saif SCOPE=gate_top/bench/dut \
	  REPORT=$(POWER_REPORT_DIR)/power.rpt INSTANCES=$(POWER_REPORT_DIR)/instances.tsv \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/power_report.tcl > $(POWER_REPORT_DIR)/power.log 2>&1 \
	  || (tail -20 $(POWER_REPORT_DIR)/power.log; false)
	grep -E '^(ACTIVITY|Annotated|Total)' $(POWER_REPORT_DIR)/power.log

power-tables:
	python3 scripts/power_tables.py --json $(POWER_BUILD)/tables.json \
	  $(foreach rev,a1 b1,$(foreach test,workload full_field,\
	    --run $(rev)-$(test) $(POWER_LAYOUTS)/$(rev)/6_final.v $(POWER_BUILD)/report_$(rev)_$(test)/instances.tsv))

# ------------------------------------------------------------------------------
# SRAM accesses in RTL simulation
# ------------------------------------------------------------------------------

POWER_ACCESS_DIR = $(POWER_BUILD)/access

power-accesses: $(POWER_DESIGN)
	mkdir -p $(POWER_ACCESS_DIR)
	printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL build/eco/src/tb/sg13g2_cell_models.sv $(POWER_SRAM) \
	  $$(python3 -c 'import json; d = json.load(open("$<")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  tests/power/access_top.sv > $(POWER_ACCESS_DIR)/access.f
	for test in workload full_field; do \
	  $(POPPY) sim -f $(POWER_ACCESS_DIR)/access.f --top access_top --threads 1 --seed $(SIM_SEED) \
	    +test=$$test +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD) > $(POWER_ACCESS_DIR)/$$test.log 2>&1 \
	    || { tail -20 $(POWER_ACCESS_DIR)/$$test.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(POWER_ACCESS_DIR)/$$test.log || { echo "$$test failed"; exit 1; }; \
	done
	python3 scripts/sram_accesses.py --json $(POWER_ACCESS_DIR)/accesses.json $(POWER_ACCESS_DIR)/workload.log $(POWER_ACCESS_DIR)/full_field.log

# ------------------------------------------------------------------------------
# SRAM accesses and gate pulses, release 1.3 against release 1.5
# ------------------------------------------------------------------------------

# Release 1.5's RTL is patched into a copy of release 1.3's for these runs
POWER_MAP_DIR     = $(POWER_BUILD)/map
POWER_MAP_SRC     = $(POWER_MAP_DIR)/src
POWER_MAP_PATCHES = $(sort $(wildcard field_power/*.patch))
POWER_MAP_SRAM    = $(POWER_SRAM) $(POWER_SRAM_DIR)/RM_IHPSG13_1P_256x8_c3_bm_bist.v
POWER_MAP_LIST    = python3 -c 'import json, os, sys; d = json.load(open(os.path.join(sys.argv[1], "design.json"))); \
  print("\n".join(os.path.join(sys.argv[1], f) for f in d["files"] + d["bench"]["files"]))'

$(POWER_MAP_SRC)/design.json: build/low_power/design.json $(POWER_MAP_PATCHES)
	rm -rf $(POWER_MAP_SRC) && mkdir -p $(POWER_MAP_DIR)
	cp -r build/low_power/src $(POWER_MAP_SRC)
	for patch in $(POWER_MAP_PATCHES); do \
	  patch -d $(POWER_MAP_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done

# power_map_files: list, source folder, extra defines
define power_map_files
{ printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL $(3) +incdir+$(CURDIR)/tests/low_power \
    $(CURDIR)/tb/sg13g2_cell_models.sv $(POWER_MAP_SRAM); \
  $(POWER_MAP_LIST) $(2); echo $(CURDIR)/tests/power/map_access_top.sv; } > $(1)
endef

# The bench reads its case files from the folder it starts in
power-map-accesses: $(POWER_MAP_SRC)/design.json
	$(call power_map_files,$(POWER_MAP_DIR)/release_1.3.f,$(abspath build/low_power/src),)
	$(call power_map_files,$(POWER_MAP_DIR)/release_1.5.f,$(POWER_MAP_SRC),+define+CANDIDATE_MAP)
	for release in 1.3 1.5; do \
	  src=$(abspath build/low_power/src); test $$release = 1.5 && src=$(POWER_MAP_SRC); \
	  for test in workload full_field; do \
	    log=$(POWER_MAP_DIR)/release_$${release}_$$test.log; \
	    (cd $$src && $(POPPY) sim -f $(POWER_MAP_DIR)/release_$$release.f --top map_access_top --threads 1 \
	      --seed $(SIM_SEED) +test=$$test +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD)) > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    grep -q '^BENCH PASS' $$log || { echo "$$log: no BENCH PASS"; exit 1; }; \
	  done; \
	done
	python3 scripts/sram_accesses.py --json $(POWER_MAP_DIR)/accesses.json \
	  --release 1.3 $(POWER_MAP_DIR)/release_1.3_workload.log $(POWER_MAP_DIR)/release_1.3_full_field.log \
	  --release 1.5 $(POWER_MAP_DIR)/release_1.5_workload.log $(POWER_MAP_DIR)/release_1.5_full_field.log

# Release 1.3's signed power by group is the budget's base
POWER_SIGNOFF    ?= $(abspath build)/signoff
POWER_LP_LAYOUTS ?= $(abspath build)/low_power/flow/results/ihp-sg13g2/sfsched

power-budget: power-map-accesses
	python3 scripts/power_tables.py --json $(POWER_MAP_DIR)/signed.json \
	  $(foreach rev,a0 b0,--run $(rev)-full_field $(POWER_LP_LAYOUTS)/$(rev)/6_final.v \
	    $(POWER_SIGNOFF)/full_field_power_low-power-$(rev)/power/instances.tsv \
	    --run $(rev)-workload $(POWER_LP_LAYOUTS)/$(rev)/6_final.v \
	    $(POWER_SIGNOFF)/sfsched_low_power_$(rev)/power/instances.tsv)
	python3 scripts/power_budget.py --accesses $(POWER_MAP_DIR)/accesses.json --signed $(POWER_MAP_DIR)/signed.json \
	  --json $(POWER_MAP_DIR)/budget.json
