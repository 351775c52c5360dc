# ==============================================================================
# mutant_proofs.mk : equivalence proofs of mutant survivors
# ==============================================================================

# The jobs and their recorded answers are listed in tests/mutant_proofs/jobs.csv.
# A sequential job synthesizes the RTL and the mutant with tools/synth.tcl and
# runs eqcheck in mode reset on the two netlists. The bounded and induction
# jobs run the Yosys and ABC scripts of tests/mutant_proofs. The target fails
# when a job gives an answer other than its recorded one. It takes about three
# hours and is not part of CI.
MUTANT_DIR     ?= $(shell realpath -m build)/mutant_proofs
MUTANT_THREADS ?= 2
MUTANT_JOBS    ?= tests/mutant_proofs/jobs.csv
MUTANT_LIBS     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The bounded and induction jobs read design.json and rtl/ from MUTANT_SOURCE,
# the repository's own when it is empty. The sequential job always takes rtl/.
MUTANT_SOURCE ?=

.PHONY: mutant-proofs mutant-sequential mutant-bounded mutant-induction mutant-rtl mutant-proofs-field-power

# ------------------------------------------------------------------------------
# Mutant RTL and netlists
# ------------------------------------------------------------------------------

# A copy of rtl/ with the one change of tests/mutant_proofs/MUTANT.FILE.sed
mutant-rtl:
	@test -n "$(MUTANT)" || { echo "mutant-rtl: MUTANT is not set"; exit 1; }
	rm -rf $(MUTANT_DIR)/$(MUTANT)/rtl && mkdir -p $(MUTANT_DIR)/$(MUTANT)/rtl
	cp rtl/*.sv $(MUTANT_DIR)/$(MUTANT)/rtl/
	edit=$$(ls tests/mutant_proofs/$(MUTANT).*.sed) && target=$$(basename $$edit .sed) && target=$${target#*.} && \
	  sed -f $$edit rtl/$$target.sv > $(MUTANT_DIR)/$(MUTANT)/rtl/$$target.sv && \
	  ! cmp -s rtl/$$target.sv $(MUTANT_DIR)/$(MUTANT)/rtl/$$target.sv

# Synthesis of one source tree ($(1), holding rtl/) into $(2)
define mutant_synth
	mkdir -p $(2)
	printf '$(1)/%s\n' $(RTL_FILES) > $(2)/files.txt
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(MUTANT_THREADS) \
	  $(GATESYN) tools/synth.tcl $(2)/sfsched.v $(2)/stages $(2) \
	  $(CURDIR)/constraints/flow.sdc $(2)/files.txt > $(2)/synth.log 2>&1 \
	  || (tail -20 $(2)/synth.log; false)
endef

$(MUTANT_DIR)/golden/synth/sfsched.v: $(RTL_FILES) tools/synth.tcl constraints/flow.sdc
	rm -rf $(MUTANT_DIR)/golden/synth
	$(call mutant_synth,$(CURDIR),$(MUTANT_DIR)/golden/synth)

# ------------------------------------------------------------------------------
# Sequential equivalence from reset
# ------------------------------------------------------------------------------

# Both netlists start from a reset of both reset pins held for four cycles,
# with test_mode and scan_en held at 0. The SRAMs are compared at their pins.
# With two clocks the glitch rule is off. eqcheck runs in the real folder with
# its inputs one folder below; the exit code is left in exit_code. Without
# EQCHECK_SEARCH_S the search for a register relation stops at about 1,060 s
# whatever the budget, so it is set to the budget less 100 s (mutant 99 then
# searched 1,750 s of 2,400).
MUTANT_BUDGET ?= 2400
MUTANT_SEARCH  = $(shell echo $$(( $(MUTANT_BUDGET) - 100 )))
SEQUENTIAL_DIR = $(MUTANT_DIR)/$(MUTANT)/sequential

mutant-sequential: $(MUTANT_DIR)/golden/synth/sfsched.v
	$(MAKE) --no-print-directory mutant-rtl MUTANT=$(MUTANT)
	rm -rf $(MUTANT_DIR)/$(MUTANT)/synth $(SEQUENTIAL_DIR)
	$(call mutant_synth,$(MUTANT_DIR)/$(MUTANT),$(MUTANT_DIR)/$(MUTANT)/synth)
	mkdir -p $(SEQUENTIAL_DIR)/in
	cp $(MUTANT_DIR)/golden/synth/sfsched.v $(SEQUENTIAL_DIR)/in/golden.v
	cp $(MUTANT_DIR)/$(MUTANT)/synth/sfsched.v $(SEQUENTIAL_DIR)/in/mutant.v
	printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/mutant.v']" \
	  "verilog_design1_top: 'sfsched'" \
	  "verilog_design2_top: 'sfsched'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(MUTANT_LIBS),'$(lib)'))]" \
	  "mode: reset" \
	  "clock: ['core_clk', 'ring_clk']" \
	  "reset: {core_rst_n: 0, ring_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "constants: {test_mode: 0, scan_en: 0}" \
	  "control_rule: off" \
	  "threads: $(MUTANT_THREADS)" \
	  "budget_wall_s: $(MUTANT_BUDGET)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "trace_vcd: 'difference.vcd'" > $(SEQUENTIAL_DIR)/job.yaml
	cd $(SEQUENTIAL_DIR) && start=$$(date +%s); \
	  EQCHECK_SEARCH_S=$(MUTANT_SEARCH) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  echo $$status > exit_code; \
	  echo "mutant $(MUTANT): eqcheck exit $$status in $$(( $$(date +%s) - start )) s"; \
	  grep -E 'Verdict|Found difference for' run.log | cut -c1-300

# ------------------------------------------------------------------------------
# Bounded proof
# ------------------------------------------------------------------------------

MUTANT_FRAMES  ?= 600
MUTANT_SECONDS ?= 1500

mutant-bounded:
	rm -rf $(MUTANT_DIR)/$(MUTANT)/bounded && mkdir -p $(MUTANT_DIR)/$(MUTANT)
	start=$$(date +%s); \
	  MUTANT_SOURCE=$(MUTANT_SOURCE) tests/mutant_proofs/bounded.sh $(MUTANT) $(MUTANT_FRAMES) $(MUTANT_DIR)/$(MUTANT)/bounded $(MUTANT_SECONDS); \
	  status=$$?; mkdir -p $(MUTANT_DIR)/$(MUTANT)/bounded; echo $$status > $(MUTANT_DIR)/$(MUTANT)/bounded/exit_code; \
	  echo "mutant $(MUTANT): bounded exit $$status in $$(( $$(date +%s) - start )) s"

MUTANT_BASE ?= 8

mutant-induction:
	rm -rf $(MUTANT_DIR)/$(MUTANT)/induction && mkdir -p $(MUTANT_DIR)/$(MUTANT)
	start=$$(date +%s); MUTANT_SOURCE=$(MUTANT_SOURCE) tests/mutant_proofs/induction.sh $(MUTANT) $(MUTANT_DIR)/$(MUTANT)/induction $(MUTANT_BASE); \
	  status=$$?; mkdir -p $(MUTANT_DIR)/$(MUTANT)/induction; echo $$status > $(MUTANT_DIR)/$(MUTANT)/induction/exit_code; \
	  echo "mutant $(MUTANT): induction exit $$status in $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Every job against its recorded answer
# ------------------------------------------------------------------------------

# Exit codes: 0 equivalent (for a bounded job, no difference within its
# frames), 1 difference, 2 no answer; anything else fails
mutant-proofs:
	@failed=0; undecided=0; count=0; \
	while IFS=, read -r run mutant check limit answer <&3; do \
	  case $$run in run|'') continue;; esac; \
	  count=$$((count + 1)); \
	  case $$check in \
	    sequential) $(MAKE) --no-print-directory mutant-sequential MUTANT=$$mutant MUTANT_BUDGET=$$limit;; \
	    bounded) $(MAKE) --no-print-directory mutant-bounded MUTANT=$$mutant \
	               MUTANT_FRAMES=$${limit%/*} MUTANT_SECONDS=$${limit#*/};; \
	    induction) $(MAKE) --no-print-directory mutant-induction MUTANT=$$mutant MUTANT_BASE=$$limit;; \
	  esac; \
	  code=$$(cat $(MUTANT_DIR)/$$mutant/$$check/exit_code 2>/dev/null); \
	  case $$check:$$code in \
	    bounded:0) got=bounded;; *:0) got=equivalent;; *:1) got=difference;; *:2) got=undecided;; \
	    *) got="failed ($$code)";; \
	  esac; \
	  if [ "$$got" = "$$answer" ]; then \
	    echo "$$run: mutant $$mutant $$check $$limit: $$got, as recorded"; \
	    [ $$got = undecided ] && undecided=$$((undecided + 1)); \
	  else \
	    echo "$$run: mutant $$mutant $$check $$limit: $$got, recorded $$answer"; failed=$$((failed + 1)); \
	  fi; \
	done 3< $(MUTANT_JOBS); \
	echo "mutant-proofs: $$((count - failed)) of $$count jobs gave their recorded answer, $$undecided of them undecided"; \
	test $$count -gt 0 && test $$failed -eq 0

# Release 1.5's survivors, on its patched copy, in a folder of their own
# because the draws reuse mutant numbers
mutant-proofs-field-power: field-power-src
	$(MAKE) --no-print-directory mutant-proofs MUTANT_SOURCE=$(abspath build/field_power/src) \
	  MUTANT_JOBS=tests/mutant_proofs/jobs_field_power.csv MUTANT_DIR=$(shell realpath -m build)/mutant_proofs_field_power
