# ==============================================================================
# views.mk : hand-off views of one revision for the chip
# ==============================================================================

VIEWS_DIR    = $(shell realpath -m build)/views/$(REV)
VIEW_SOURCES = $(addprefix $(RESULTS)/6_final.,odb spef gds v)
VIEW_CORNERS = slow typ fast
VIEW_FILES   = $(addprefix $(VIEWS_DIR)/sfsched,.gds .lef .v .sdc \
                 $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
SRAM_VIEW    = $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: views-handoff
.NOTPARALLEL: views-handoff

views-handoff: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------

# The flow's results are read, never made, from here: a rule that named them
# would let make rebuild the layout. Their content goes into one stamp.
$(VIEWS_DIR)/layout.sha: FORCE
	mkdir -p $(VIEWS_DIR)
	set -o pipefail; { cat $(VIEW_SOURCES) $(CONSTRAINTS) tools/views.mk && echo '$(REV)'; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/sfsched.gds: $(VIEWS_DIR)/layout.sha
	cp $(RESULTS)/6_final.gds $@

$(VIEWS_DIR)/sfsched.v: $(VIEWS_DIR)/layout.sha
	cp $(RESULTS)/6_final.v $@

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The layout is extracted once, with the kit's nominal rules. Slow and fast
# take its capacitance 12% up and down through the SPEF unit, the spread with
# which sign-off times those corners.
VIEW_CAP_slow = 1.12
VIEW_CAP_typ  = 1
VIEW_CAP_fast = 0.88

$(VIEWS_DIR)/sfsched_%.spef: $(VIEWS_DIR)/layout.sha
	awk -v unit='$(VIEW_CAP_$*)' '!done && /^\*C_UNIT/ { if ($$0 != "*C_UNIT 1 PF") exit 1; \
	  $$0 = "*C_UNIT " unit " PF"; done = 1 } { print } END { if (!done) exit 1 }' \
	  $(RESULTS)/6_final.spef > $@.tmp || { echo "$@: no '*C_UNIT 1 PF' header"; exit 1; }
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own with only that corner's
# libraries loaded, because with several corners loaded every model takes the
# slow clock-to-output
VIEW_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEW)_slow_1p08V_125C.lib
VIEW_LIBS_typ  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEW)_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEW)_fast_1p32V_m55C.lib

define VIEW_TIMING_TCL
foreach lib $$::env(VIEW_LIBS) {
  read_liberty $$lib
}
read_db $$::env(VIEW_ODB)
read_spef $$::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $$::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $$::env(VIEW_SPEF)

write_timing_model -library_name sfsched_$$::env(VIEW_CORNER) -cell_name sfsched $$::env(VIEW_OUT)
endef

$(VIEWS_DIR)/sfsched_%.lib: export VIEW_SCRIPT = $(VIEW_TIMING_TCL)
$(VIEWS_DIR)/sfsched_%.lib: $(VIEWS_DIR)/sfsched_%.spef
	printf '%s\n' "$$VIEW_SCRIPT" > $(VIEWS_DIR)/timing_$*.tcl
	VIEW_LIBS='$(VIEW_LIBS_$*)' VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$< VIEW_CORNER=$* \
	  VIEW_SDC=$(CURDIR)/constraints/views.sdc VIEW_OUT=$@.tmp \
	  $(LAYPNR) -threads $(THREADS) -exit $(VIEWS_DIR)/timing_$*.tcl > $(VIEWS_DIR)/sfsched_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/sfsched_$*.log; exit 1; }
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Abstract and constraints
# ------------------------------------------------------------------------------

# The abstract blocks Metal1 to Metal5 over the whole block, leaving the pins.
# The constraints are the functional mode as signed off, drivers included,
# written flat at the slow corner.
define VIEW_ABSTRACT_TCL
foreach lib $$::env(VIEW_LIBS) {
  read_liberty $$lib
}
read_db $$::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $$::env(VIEW_LEF)

read_spef $$::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $$::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $$::env(VIEW_SPEF)
write_sdc -no_timestamp $$::env(VIEW_CONSTRAINTS)
endef

$(VIEWS_DIR)/sfsched.lef $(VIEWS_DIR)/sfsched.sdc: export VIEW_SCRIPT = $(VIEW_ABSTRACT_TCL)
$(VIEWS_DIR)/sfsched.lef $(VIEWS_DIR)/sfsched.sdc &: $(VIEWS_DIR)/sfsched_slow.spef
	printf '%s\n' "$$VIEW_SCRIPT" > $(VIEWS_DIR)/abstract.tcl
	VIEW_LIBS='$(VIEW_LIBS_slow)' VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$< \
	  VIEW_SDC=$(CURDIR)/constraints/func.sdc VIEW_LEF=$(VIEWS_DIR)/sfsched.lef.tmp \
	  VIEW_CONSTRAINTS=$(VIEWS_DIR)/sfsched.sdc.tmp \
	  $(LAYPNR) -threads $(THREADS) -exit $(VIEWS_DIR)/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	mv $(VIEWS_DIR)/sfsched.lef.tmp $(VIEWS_DIR)/sfsched.lef
	mv $(VIEWS_DIR)/sfsched.sdc.tmp $(VIEWS_DIR)/sfsched.sdc
