# ==============================================================================
# flow.mk : synthesis and layout to GDS, with their checks
# ==============================================================================

# gatesyn synthesizes, laypnr runs the OpenROAD-flow-scripts steps through its
# OpenROAD command line, openroad draws the pictures and runs the floorplan
# check, KLayout merges the GDS, and eqcheck proves the placed netlist against
# the RTL.

GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
REV     ?= a0

# The thread count is fixed here and nowhere else. laypnr's results repeat
# exactly at a fixed count, every stamp holds it, and each record's run was
# made with it; four threads let two layouts run side by side. Another value
# on the command line or from the environment stops make, rather than
# starting a rebuild of results that a running sign-off may be reading.
PROJECT_THREADS := 4
ifneq ($(filter command line environment environment override,$(origin THREADS)),)
ifneq ($(THREADS),$(PROJECT_THREADS))
$(error THREADS is fixed at $(PROJECT_THREADS) in tools/flow.mk, and $(THREADS) was given)
endif
endif
override THREADS := $(PROJECT_THREADS)

# build/ is a link, which eqcheck refuses, so the real path is used
FLOW_BUILD   ?= $(shell realpath -m build)/flow
SYNTH_DIR    := $(FLOW_BUILD)/synth
STAMPS       := $(FLOW_BUILD)/stamps
RESULTS       = $(FLOW_BUILD)/results/ihp-sg13g2/sfsched/$(REV)
REPORTS       = $(FLOW_BUILD)/reports/ihp-sg13g2/sfsched/$(REV)
OUTLINE       = $(FLOW_BUILD)/outline_$(REV).mk
PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# A speed grade adds its own constraints, settings and hook scripts
# (GRADE_INPUTS) to every stamp, and names its own settings file; release
# 1.0's stamps hold what they held
FLOW_SDC        ?= constraints/flow.sdc
MODE_SDC_DIR    ?= constraints
DESIGN_SETTINGS ?= flow/config.mk
GRADE_INPUTS    ?=
# Scripts by the stages that read them; reports and checks are read by none
LATE_SCRIPTS := $(sort $(wildcard flow/cts_*.tcl flow/clock_*.tcl flow/route_*.tcl flow/final_*.tcl))
FLOW_SCRIPTS := $(filter-out $(LATE_SCRIPTS) flow/report_%.tcl flow/check_%.tcl flow/picture.tcl,\
                  $(sort $(wildcard flow/*.tcl) flow/config.mk)) $(GRADE_INPUTS)
CONSTRAINTS  := $(sort $(wildcard constraints/*.sdc)) $(GRADE_INPUTS)
comma        := ,

# A release with macros beyond the banks names a preamble that reads their
# views and then sources the script given in SCRIPT. Without one, each report
# script runs as it is (tool, script).
SCRIPT_PREAMBLE ?=
run_script = $(if $(SCRIPT_PREAMBLE),SCRIPT=$(2) $(1) $(SCRIPT_PREAMBLE),$(1) $(2))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(DESIGN_SETTINGS) REV=$(REV) WORK_HOME=$(FLOW_BUILD) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1 \
  SYNTH_NETLIST_FILES=$(SYNTH_DIR)/sfsched.v OUTLINE_FILE=$(OUTLINE)

.PHONY: synth floorplan place views layout-picture timing-report check-constraints \
        check-floorplan check-floorplan-fault check-floorplan-routed-fault eqcheck early compare-pins congestion-report ci-flow FORCE \
        cts grt route final gds layout mode-timing routed-picture doc-picture

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so a stage reruns when its inputs' content
# changes, not their dates. Two layouts that run side by side share the
# synthesis stamp, so each writes its own temporary file.
stamp = mkdir -p $(STAMPS) && { cat $(1); echo '$(2)'; } | sha256sum > $@.$$$$.new && \
  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl design.json,$(THREADS) $(RTL_FILES))

$(STAMPS)/floorplan_$(REV).sha: $(SYNTH_DIR)/sfsched.v $(OUTLINE) FORCE
	$(call stamp,$(SYNTH_DIR)/sfsched.v $(OUTLINE) $(CONSTRAINTS) $(FLOW_SCRIPTS),$(THREADS) $(REV))

$(STAMPS)/place_$(REV).sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(CONSTRAINTS) $(FLOW_SCRIPTS),$(THREADS) $(REV))

$(STAMPS)/cts_$(REV).sha: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RESULTS)/3_place.odb $(CONSTRAINTS) $(FLOW_SCRIPTS) $(LATE_SCRIPTS),$(THREADS) $(REV) $(CTS_ARGS))

$(STAMPS)/grt_$(REV).sha: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(FLOW_SCRIPTS) $(LATE_SCRIPTS),$(THREADS) $(REV))

$(STAMPS)/route_$(REV).sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(RESULTS)/5_1_grt.odb $(FLOW_SCRIPTS) $(LATE_SCRIPTS),$(THREADS) $(REV))

$(STAMPS)/final_$(REV).sha: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(RESULTS)/5_route.odb $(FLOW_SCRIPTS) $(LATE_SCRIPTS),$(THREADS) $(REV))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/sfsched.v

$(SYNTH_DIR)/sfsched.v: $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/files.txt
	rm -rf $(SYNTH_DIR)/stages $@
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
	  $(GATESYN) tools/synth.tcl $@.tmp $(SYNTH_DIR)/stages $(SYNTH_DIR) \
	  $(CURDIR)/$(FLOW_SDC) $(SYNTH_DIR)/files.txt > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# outline.tcl sizes the trial outline from the synthesized cell area, macros
# left out, until the outline is frozen; the file keeps its date if unchanged
$(OUTLINE): $(SYNTH_DIR)/sfsched.v flow/outline.tcl
	tclsh flow/outline.tcl $(REV) \
	  $$(awk '/ cells$$/ && !total {total = $$2} /RM_IHPSG13/ {macro += $$2} END {printf "%.1f", total - macro}' \
	  $(SYNTH_DIR)/synth_stat.txt) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Layout steps
# ------------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan_$(REV).sha
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/sfsched.v $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place_$(REV).sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ------------------------------------------------------------------------------
# Clock tree, routing and the final layout
# ------------------------------------------------------------------------------

# laypnr's tree builder spends up to a tenth of the period as skew on data
# paths unless -max_skew bounds it (649 ps in cts-a0-1). That skew may delay
# an SRAM clock, and sign-off allows port registers 300 ps from the mean.
# CTS_ARGS replaces the flow's cluster size and buffer distance, so they are
# repeated here.
CTS_ARGS ?= -sink_clustering_size 8 -distance_between_buffers 300 -max_skew 0.15

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.def
gds: $(RESULTS)/6_final.gds

$(RESULTS)/4_cts.odb: $(STAMPS)/cts_$(REV).sha
	$(ORFS) $(if $(CTS_ARGS),CTS_ARGS='$(CTS_ARGS)') do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt_$(REV).sha
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(STAMPS)/route_$(REV).sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.def: $(STAMPS)/final_$(REV).sha
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef: $(RESULTS)/6_final.def

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# A whole revision: GDS and DEF, every mode's timing and the routed picture
layout: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory mode-timing
	$(MAKE) --no-print-directory routed-picture

# Each sign-off mode at the slow and fast corners behind the tree.
# TIMING_STAGE picks the database (4_cts, 5_1_grt or 6_final) and its wires.
TIMING_STAGE ?= 6_final
TIMING_WIRES  = $(or $(if $(filter 4_cts,$(TIMING_STAGE)),placement),\
                  $(if $(filter 5_1_grt,$(TIMING_STAGE)),global_routing),$(RESULTS)/6_final.spef)

mode-timing: $(RESULTS)/$(TIMING_STAGE).odb
	mkdir -p $(REPORTS)
	for mode in func shift capture; do \
	  ODB=$< SDC=$(MODE_SDC_DIR)/$$mode.sdc MODE=$$mode WIRES=$(TIMING_WIRES) \
	    REPORT=$(REPORTS)/$(TIMING_STAGE)_$${mode}_timing.rpt $(call run_script,$(LAYPNR) -threads $(THREADS) -exit,flow/report_modes.tcl) \
	    > $(REPORTS)/$(TIMING_STAGE)_$${mode}_timing.log 2>&1 || { tail -20 $(REPORTS)/$(TIMING_STAGE)_$${mode}_timing.log; exit 1; }; \
	  head -4 $(REPORTS)/$(TIMING_STAGE)_$${mode}_timing.rpt; \
	done

# ------------------------------------------------------------------------------
# Views of the placed layout
# ------------------------------------------------------------------------------

PLACED_DEF     = $(RESULTS)/3_place.def
PLACED_NETLIST = $(RESULTS)/3_place.v
PICTURE        = $(FLOW_BUILD)/sfsched_$(REV)_placed.png

views: $(PLACED_DEF)

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	echo "read_db $<; write_def $(RESULTS)/3_place.def; write_verilog $(RESULTS)/3_place.v" > $(RESULTS)/write_views.tcl
	$(LAYPNR) -exit $(RESULTS)/write_views.tcl > $(RESULTS)/write_views.log 2>&1 \
	  || (tail -20 $(RESULTS)/write_views.log; false)

$(RESULTS)/3_place.v: $(RESULTS)/3_place.def

layout-picture: $(PICTURE)

$(PICTURE): $(RESULTS)/3_place.def flow/picture.tcl
	DEF=$(RESULTS)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(call run_script,openroad -threads $(THREADS) -exit,flow/picture.tcl) \
	  > $(RESULTS)/picture.log 2>&1 || (tail -20 $(RESULTS)/picture.log; false)

ROUTED_PICTURE = $(FLOW_BUILD)/sfsched_$(REV)_routed.png
DOC_PICTURE    = doc/layout_$(REV).png

routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(RESULTS)/6_final.def flow/picture.tcl
	DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen $(call run_script,openroad -threads $(THREADS) -exit,flow/picture.tcl) \
	  > $(RESULTS)/picture_routed.log 2>&1 || (tail -20 $(RESULTS)/picture_routed.log; false)

# A small copy for the documents, 640 pixels wide
doc-picture: $(DOC_PICTURE)

$(DOC_PICTURE): $(RESULTS)/6_final.def flow/picture.tcl
	DEF=$< PICTURE=$@ PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen $(call run_script,openroad -threads $(THREADS) -exit,flow/picture.tcl) \
	  > $(RESULTS)/picture_doc.log 2>&1 || (tail -20 $(RESULTS)/picture_doc.log; false)

timing-report: $(RESULTS)/3_place.odb
	mkdir -p $(REPORTS)
	ODB=$< SDC=$(MODE_SDC_DIR)/func.sdc REPORT=$(REPORTS)/3_place_func_timing.rpt \
	  $(call run_script,$(LAYPNR) -exit,flow/report_timing.tcl) > $(REPORTS)/3_place_func_timing.log 2>&1 \
	  || (tail -20 $(REPORTS)/3_place_func_timing.log; false)
	head -2 $(REPORTS)/3_place_func_timing.rpt

# ------------------------------------------------------------------------------
# Checks of the placed layout
# ------------------------------------------------------------------------------

MODES := flow func shift capture

check-constraints: $(RESULTS)/3_place.odb
	for mode in $(MODES); do \
	  ODB=$< SDC=$(MODE_SDC_DIR)/$$mode.sdc MODE=$$mode $(call run_script,$(LAYPNR) -exit,flow/check_constraints.tcl) \
	    > $(RESULTS)/check_$$mode.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' -A20 $(RESULTS)/check_$$mode.log || tail -5 $(RESULTS)/check_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

check-floorplan: $(PLACED_DEF)
	set -o pipefail; DEF=$(PLACED_DEF) REV=$(REV) FLOW_CONFIG=flow/config.mk \
	  openroad -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|N/A|Error|check_floorplan)'

# The check must fail on a layout whose south SRAM row faces the die edge
check-floorplan-fault: $(RESULTS)/3_place.def
	DEF_IN=$(RESULTS)/3_place.def DEF_OUT=$(RESULTS)/fault_south_row.def \
	  openroad -exit tests/cases/floorplan_fault/turn_south_row.tcl > $(RESULTS)/fault_south_row.log 2>&1
	if $(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(RESULTS)/fault_south_row.def; then \
	  echo "check_floorplan passed a turned south row"; exit 1; \
	else \
	  echo "check_floorplan failed on the turned south row, as it must"; \
	fi
	DEF_IN=$(RESULTS)/3_place.def DEF_OUT=$(RESULTS)/fault_invert_chain.def \
	  openroad -exit tests/cases/floorplan_fault/invert_chain.tcl > $(RESULTS)/fault_invert_chain.log 2>&1
	if $(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(RESULTS)/fault_invert_chain.def; then \
	  echo "check_floorplan passed an inverted chain"; exit 1; \
	else \
	  echo "check_floorplan failed on the inverted chain, as it must"; \
	fi
	DEF_IN=$(RESULTS)/3_place.def DEF_OUT=$(RESULTS)/fault_spare_mux.def \
	  openroad -exit tests/cases/floorplan_fault/drop_spare_mux.tcl > $(RESULTS)/fault_spare_mux.log 2>&1
	if $(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(RESULTS)/fault_spare_mux.def \
	  > $(RESULTS)/fault_spare_mux.check; then \
	  cat $(RESULTS)/fault_spare_mux.check; echo "check_floorplan passed a spare group without its mux"; exit 1; \
	elif grep -q '^FAIL spares *group r1c3 has 0 sg13g2_mux2_1' $(RESULTS)/fault_spare_mux.check; then \
	  grep '^FAIL' $(RESULTS)/fault_spare_mux.check; \
	  echo "check_floorplan failed on the spare group without its mux, as it must"; \
	else \
	  cat $(RESULTS)/fault_spare_mux.check; echo "check_floorplan failed, but not on the spare group"; exit 1; \
	fi

# The port diodes come before global routing and the wire layers need wires,
# so their fault cases take the final layout, and the check must fail on
# each case's own rule
check-floorplan-routed-fault: $(RESULTS)/6_final.def
	DEF_IN=$(RESULTS)/6_final.def DEF_OUT=$(RESULTS)/fault_port_diode.def \
	  openroad -exit tests/cases/floorplan_fault/drop_port_diode.tcl > $(RESULTS)/fault_port_diode.log 2>&1
	if $(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(RESULTS)/fault_port_diode.def \
	  > $(RESULTS)/fault_port_diode.check; then \
	  cat $(RESULTS)/fault_port_diode.check; echo "check_floorplan passed a missing port diode"; exit 1; \
	elif grep -q '^FAIL port_diodes *chg_valid has 0 diodes' $(RESULTS)/fault_port_diode.check; then \
	  grep '^FAIL' $(RESULTS)/fault_port_diode.check; \
	  echo "check_floorplan failed on the missing port diode, as it must"; \
	else \
	  cat $(RESULTS)/fault_port_diode.check; echo "check_floorplan failed, but not on the missing port diode"; exit 1; \
	fi
	DEF_IN=$(RESULTS)/6_final.def DEF_OUT=$(RESULTS)/fault_signal_wire.def \
	  openroad -exit tests/cases/floorplan_fault/lift_signal_wire.tcl > $(RESULTS)/fault_signal_wire.log 2>&1
	if $(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(RESULTS)/fault_signal_wire.def \
	  > $(RESULTS)/fault_signal_wire.check; then \
	  cat $(RESULTS)/fault_signal_wire.check; echo "check_floorplan passed a signal wire on TopMetal1"; exit 1; \
	elif grep -q '^FAIL routing_layers *chg_ready is routed on TopMetal1' $(RESULTS)/fault_signal_wire.check; then \
	  grep '^FAIL' $(RESULTS)/fault_signal_wire.check; \
	  echo "check_floorplan failed on the signal wire on TopMetal1, as it must"; \
	else \
	  cat $(RESULTS)/fault_signal_wire.check; echo "check_floorplan failed, but not on the lifted wire"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# eqcheck runs in the real folder with its inputs one folder below. The scan
# outputs are taken off both designs and scan_en is held at 0, so the scan
# multiplexers pass functional data; with two clocks the glitch rule is off.
EQ_DIR     = $(FLOW_BUILD)/eqcheck_$(REV)
SLOW_LIBS  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQ_BUDGET ?= 600

EQ_NETLIST ?= $(RESULTS)/3_place.v

eqcheck: $(EQ_NETLIST) $(SYNTH_DIR)/sfsched.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top sfsched $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(EQ_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQ_DIR)/ref.log; false)
	tclsh tools/strip_outputs.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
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
	  "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict|error' run.log; exit $$status

# ------------------------------------------------------------------------------
# Sign-off's early run, the pins of both revisions, and the whole check for CI
# ------------------------------------------------------------------------------

early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/sfsched.toml -D rev=$(REV) -j $(THREADS) --early $(PLACED_DEF)

compare-pins:
	$(MAKE) --no-print-directory views REV=a0
	$(MAKE) --no-print-directory views REV=b0
	tclsh scripts/compare_pins.tcl $(FLOW_BUILD)/results/ihp-sg13g2/sfsched/a0/3_place.def \
	  $(FLOW_BUILD)/results/ihp-sg13g2/sfsched/b0/3_place.def

# Through placement with every check of the flow, in order; any failure stops it
ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-constraints
	$(MAKE) --no-print-directory timing-report
	$(MAKE) --no-print-directory eqcheck
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-fault
	$(MAKE) --no-print-directory compare-pins

congestion-report: $(RESULTS)/3_place.odb
	mkdir -p $(REPORTS)
	ODB=$< REPORT=$(REPORTS)/3_place_congestion.rpt $(LAYPNR) -threads $(THREADS) -exit flow/report_congestion.tcl \
	  > $(REPORTS)/3_place_congestion.log 2>&1 || (tail -20 $(REPORTS)/3_place_congestion.log; false)
	grep -A9 'Final congestion report' $(REPORTS)/3_place_congestion.log
