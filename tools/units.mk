# ==============================================================================
# units.mk : cells of each unit, synthesized and placed
# ==============================================================================

UNITS_DIR = $(shell realpath -m build)/size/units

.PHONY: synth-units count-cells

# ------------------------------------------------------------------------------
# Synthesis with the units kept
# ------------------------------------------------------------------------------

# The netlist is for counting only; the layout starts from the flat one
synth-units: $(UNITS_DIR)/units.txt
	cat $(UNITS_DIR)/units.txt $(UNITS_DIR)/unit_mix.txt

$(UNITS_DIR)/units.txt: $(RTL_FILES) $(CONSTRAINTS) tools/synth_units.tcl design.json
	mkdir -p $(UNITS_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(UNITS_DIR)/files.txt
	rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
	  $(GATESYN) tools/synth_units.tcl $(UNITS_DIR)/sfsched_units.v $(UNITS_DIR) \
	  $(CURDIR)/constraints/flow.sdc $(UNITS_DIR)/files.txt $(CURDIR)/rtl/sfsched.sv \
	  > $(UNITS_DIR)/synth_units.log 2>&1 || (tail -20 $(UNITS_DIR)/synth_units.log; false)
	grep -E 'FLOW-04[0-6]' $(UNITS_DIR)/synth_units.log || true
	test -s $@ && test -s $(UNITS_DIR)/unit_mix.txt

# ------------------------------------------------------------------------------
# Placed cells by kind
# ------------------------------------------------------------------------------

COUNT_DEF ?= $(RESULTS)/6_final.def

count-cells:
	set -o pipefail; DEF=$(COUNT_DEF) openroad -threads $(THREADS) -exit scripts/count_cells.tcl 2>&1 \
	  | grep -vE '^(\[INFO|OpenROAD|Features|This program|license|$$)'
