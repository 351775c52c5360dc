# ==============================================================================
# release_eco.mk : release 1.1 sources, synthesis and metal-only stage
# ==============================================================================

# The patches of eco/ are applied to a copy of the release 1.0 sources in
# build/eco/src, whose design description names the copies by their path
# from the project root. Release 1.0's own files are never touched.
ECO_BUILD    := build/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := rtl tb model tests/cases design.json
ECO_STAMP    := $(ECO_BUILD)/src.sha

.PHONY: eco-src

$(ECO_STAMP): FORCE
	mkdir -p $(ECO_BUILD)
	{ find $(ECO_COPIED) -type f | sort | xargs cat; cat $(ECO_PATCHES); } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_BUILD)/design.json: $(ECO_STAMP)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

eco-src: $(ECO_BUILD)/design.json

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, the netlist that equivalence compares
# ------------------------------------------------------------------------------

ECO_SYNTH := $(abspath $(ECO_BUILD))/synth

eco-synth: $(ECO_SYNTH)/sfsched.v

$(ECO_SYNTH)/sfsched.v: $(ECO_BUILD)/design.json tools/synth.tcl $(CONSTRAINTS)
	mkdir -p $(ECO_SYNTH)
	python3 -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' \
	  | sed 's|^|$(CURDIR)/|' > $(ECO_SYNTH)/files.txt
	rm -rf $(ECO_SYNTH)/stages $@
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
	  $(GATESYN) tools/synth.tcl $@.tmp $(ECO_SYNTH)/stages $(ECO_SYNTH) \
	  $(CURDIR)/constraints/flow.sdc $(ECO_SYNTH)/files.txt > $(ECO_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH)/synth.log; false)
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Metal-only stage on the routed release 1.0 database
# ------------------------------------------------------------------------------

# ECO_REV a1 is made from a0, b1 from b0. The stage writes 6_1_fill.odb of
# its own flow variant, and the flow's last steps write the final views and
# the GDS from it, with the base revision's settings and outline.
ECO_REV      ?= a1
ECO_BASE      = $(ECO_REV:1=0)
ECO_FLOW      = $(abspath $(ECO_BUILD))/flow
ECO_RESULTS   = $(ECO_FLOW)/results/ihp-sg13g2/sfsched/$(ECO_REV)
ECO_REPORTS   = $(ECO_FLOW)/reports/ihp-sg13g2/sfsched/$(ECO_REV)
ECO_LOGS      = $(ECO_FLOW)/logs/ihp-sg13g2/sfsched/$(ECO_REV)
BASE_RESULTS  = $(FLOW_BUILD)/results/ihp-sg13g2/sfsched/$(ECO_BASE)
ECO_SCRIPTS   = eco/clip_flag.tcl eco/taps_$(ECO_BASE).tcl flow/fastroute.tcl

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk REV=$(ECO_BASE) FLOW_VARIANT=$(ECO_REV) \
  WORK_HOME=$(ECO_FLOW) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1 \
  SYNTH_NETLIST_FILES=$(SYNTH_DIR)/sfsched.v OUTLINE_FILE=$(FLOW_BUILD)/outline_$(ECO_BASE).mk

.PHONY: eco-synth eco-layout eco-timing eco-equivalence bench-long-eco eco-picture check-floorplan-eco-fault

$(STAMPS)/eco_$(ECO_REV).sha: $(BASE_RESULTS)/6_final.odb FORCE
	$(call stamp,$(BASE_RESULTS)/6_final.odb $(ECO_SCRIPTS),$(THREADS) $(ECO_REV))

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_$(ECO_REV).sha
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(BASE_RESULTS)/5_route.sdc $(BASE_RESULTS)/6_1_fill.sdc $(BASE_RESULTS)/3_3_scan_chains.txt $(ECO_RESULTS)/
	BASE_ODB=$(BASE_RESULTS)/6_final.odb TAPS=eco/taps_$(ECO_BASE).tcl OUT_ODB=$@.tmp \
	  REPORT=$(ECO_REPORTS)/eco_connections.rpt DRC_REPORT=$(ECO_REPORTS)/eco_route_drc.rpt \
	  USED_SPARES_OUT=$(ECO_RESULTS)/eco_spares.txt \
	  FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 THREADS=$(THREADS) \
	  $(LAYPNR) -threads $(THREADS) -exit eco/clip_flag.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/eco.log; false)
	mv $@.tmp $@

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

eco-layout: eco-src $(ECO_RESULTS)/6_final.gds

# Each mode's timing at both corners, and the slack through the change's nets
eco-timing: $(ECO_RESULTS)/6_final.def
	for mode in func shift capture; do \
	  ODB=$(ECO_RESULTS)/6_final.odb SDC=constraints/$$mode.sdc MODE=$$mode WIRES=$(ECO_RESULTS)/6_final.spef \
	    REPORT=$(ECO_REPORTS)/6_final_$${mode}_timing.rpt $(LAYPNR) -threads $(THREADS) -exit flow/report_modes.tcl \
	    > $(ECO_REPORTS)/6_final_$${mode}_timing.log 2>&1 || { tail -20 $(ECO_REPORTS)/6_final_$${mode}_timing.log; exit 1; }; \
	  head -4 $(ECO_REPORTS)/6_final_$${mode}_timing.rpt; \
	done
	for layout in $(BASE_RESULTS) $(ECO_RESULTS); do \
	  ODB=$$layout/6_final.odb SPEF=$$layout/6_final.spef SDC=constraints/func.sdc TAPS=eco/taps_$(ECO_BASE).tcl \
	    REPORT=$(ECO_REPORTS)/eco_nets_$$(basename $$layout).rpt $(LAYPNR) -threads $(THREADS) -exit eco/report_eco.tcl \
	    > $(ECO_REPORTS)/eco_nets_$$(basename $$layout).log 2>&1 || { tail -20 $(ECO_REPORTS)/eco_nets_$$(basename $$layout).log; exit 1; }; \
	done
	sed -n '1,/^$$/p' $(ECO_REPORTS)/eco_nets_$(ECO_REV).rpt

# The project's own checks and the hand-off views take a1 and b1 from here
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))' 2>/dev/null)

ifneq ($(filter a1 b1,$(REV)),)
RESULTS        = $(ECO_FLOW)/results/ihp-sg13g2/sfsched/$(REV)
CHECK_RESULTS  = $(RESULTS)
FOUR_STATE_RTL = $(abspath $(ECO_RTL_FILES))
FOUR_STATE_DIR = $(CHECKS_BUILD)/four_state_eco
export USED_SPARES = $(RESULTS)/eco_spares.txt
endif

# ------------------------------------------------------------------------------
# Full-field run on the patched RTL
# ------------------------------------------------------------------------------

# The bench reads its case files from tests/cases, so it runs in the patched
# copy, whose cases follow the patched model
ECO_SIM_BUILD ?= $(abspath $(ECO_BUILD))/sim

$(ECO_SIM_BUILD)/bench.f: $(ECO_BUILD)/design.json
	mkdir -p $(ECO_SIM_BUILD)
	python3 -c 'import json; d = json.load(open("$<")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  | sed 's|^|$(CURDIR)/|' > $(ECO_SIM_BUILD)/sources.txt
	printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL $(abspath $(SIM_CELL_MODELS)) $(SIM_SRAM_MODELS) \
	  $$(cat $(ECO_SIM_BUILD)/sources.txt) > $@

bench-long-eco: $(ECO_SIM_BUILD)/bench.f
	cd $(ECO_SRC) && $(POPPY) sim -f $(ECO_SIM_BUILD)/bench.f --top $(SIM_TOP) --threads 1 --seed $(SIM_SEED) \
	  +test=full_field +period_ns=$(CORE_PERIOD) | tee $(ECO_SIM_BUILD)/full_field.log
	test "$$(tail -n 1 $(ECO_SIM_BUILD)/full_field.log)" = "BENCH PASS"

# Every bench run of the patched RTL from every register at one
.PHONY: eco-bench-ones
eco-bench-ones: $(ECO_SIM_BUILD)/bench.f
	$(call SIM_ONES_RUNS,$(abspath $(ECO_SRC)),$<,$(ECO_SIM_BUILD)/ones)

# ------------------------------------------------------------------------------
# Equivalence of the changed layout with the patched RTL
# ------------------------------------------------------------------------------

# As the placed netlist's check, on the final netlist of a1 or b1. The hints
# are those of the release 1.0 synthesis, from which that netlist comes.
ECO_EQ_DIR = $(shell realpath -m $(ECO_BUILD))/eqcheck_$(ECO_REV)

eco-equivalence: $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/design.json
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in
	$(GATESYN) ref --top sfsched $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(ECO_EQ_DIR)/in/ref.found -o $(ECO_EQ_DIR)/in/ref.v \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))') \
	  > $(ECO_EQ_DIR)/ref.log 2>&1 || (tail -20 $(ECO_EQ_DIR)/ref.log; false)
	tclsh tools/strip_outputs.tcl $(ECO_RESULTS)/6_final.v $(ECO_EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'sfsched'" \
	  "verilog_design2_top: 'sfsched'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict|error' run.log; exit $$status

# Placed picture of the change for the run record
eco-picture: $(ECO_RESULTS)/6_final.def
	python3 eco/spare_picture.py $< $(ECO_RESULTS)/eco_spares.txt eco/taps_$(ECO_BASE).tcl doc/eco_spares_$(ECO_REV).png

# The floorplan check must fail when the list names a spare that the change
# left open, and when the change's spares are not listed at all
check-floorplan-eco-fault: $(ECO_RESULTS)/6_final.def
	{ cat $(ECO_RESULTS)/eco_spares.txt; echo spare_r0c0_mux2_1_0; } > $(ECO_RESULTS)/fault_spares.txt
	if $(MAKE) --no-print-directory check-floorplan REV=$(ECO_REV) PLACED_DEF=$< \
	    USED_SPARES=$(ECO_RESULTS)/fault_spares.txt > $(ECO_RESULTS)/fault_spares.check; then \
	  echo "check_floorplan passed an open spare listed as used"; exit 1; \
	fi
	grep '^FAIL spares *used spare spare_r0c0_mux2_1_0 drives nothing' $(ECO_RESULTS)/fault_spares.check
	if $(MAKE) --no-print-directory check-floorplan REV=$(ECO_REV) PLACED_DEF=$< USED_SPARES= \
	    > $(ECO_RESULTS)/fault_unlisted.check; then \
	  echo "check_floorplan passed used spares that were not listed"; exit 1; \
	fi
	grep '^FAIL spares' $(ECO_RESULTS)/fault_unlisted.check
	@echo "check_floorplan failed on both lists, as it must"
