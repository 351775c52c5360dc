# ==============================================================================
# Makefile : sfsched build targets
# ==============================================================================

.DEFAULT_GOAL := help
SHELL         := bash

# Where the machine installs the open flow scripts and the process kits; a
# shell that sets neither, as a CI job may, gets these paths
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

include $(sort $(wildcard tools/*.mk))

.PHONY: help
help:
	@echo "make synth | floorplan | place   layout steps (REV=a0 or b0)"
	@echo "make ci-flow                      flow through placement with its checks"
	@echo "make bench | bench-long            testbench runs, and the full-field run"
	@echo "make scan-shift | four-state       scan flush and unknown-output checks"
	@echo "make ci                            every check run at a landing"
	@echo "make signoff                       both revisions to GDS, sign-off and own checks"
	@echo "make views-handoff REV=a0          GDS, LEF, Liberty, netlist, SPEF and SDC of a revision"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
# Supply feed points for sign-off
# ------------------------------------------------------------------------------

FINAL_DEF = build/flow/results/ihp-sg13g2/sfsched/$(1)/6_final.def

.PHONY: power-sources
power-sources:
	python3 scripts/power_sources.py $(call FINAL_DEF,a0) $(call FINAL_DEF,b0) > signoff/power_sources.toml

# ------------------------------------------------------------------------------
# Spare-group table of the integration notes
# ------------------------------------------------------------------------------

# Fails when the table in the notes no longer matches the routed DEFs
.PHONY: spare-table
spare-table:
	python3 scripts/spare_table.py $(call FINAL_DEF,a0) $(call FINAL_DEF,b0) --check doc/integration.rst

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Both revisions from the RTL to GDS, the sign-off command on each, then the
# project's own checks of what it does not measure: routed pin comparison,
# floorplan and utilization rules with the fault case of the port diodes,
# scan flush and four-state run on the routed netlists, the full-field
# ordering time, and the hand-off views with their checks
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	$(MAKE) layout REV=a0
	$(MAKE) layout REV=b0
	python3 scripts/power_sources.py $(call FINAL_DEF,a0) $(call FINAL_DEF,b0) | cmp - signoff/power_sources.toml
	signoff run signoff/sfsched.toml -D rev=a0 --out build/signoff/sfsched_a0 $(SIGNOFF_FLAGS)
	signoff run signoff/sfsched.toml -D rev=b0 --out build/signoff/sfsched_b0 $(SIGNOFF_FLAGS)
	tclsh scripts/compare_pins.tcl $(call FINAL_DEF,a0) $(call FINAL_DEF,b0)
	$(MAKE) check-floorplan REV=a0 PLACED_DEF=$(abspath $(call FINAL_DEF,a0))
	$(MAKE) check-floorplan REV=b0 PLACED_DEF=$(abspath $(call FINAL_DEF,b0))
	$(MAKE) check-floorplan-routed-fault REV=a0
	$(MAKE) scan-shift REV=a0 NETLIST_STAGE=6_final
	$(MAKE) scan-shift REV=b0 NETLIST_STAGE=6_final
	$(MAKE) four-state REV=a0 NETLIST_STAGE=6_final
	$(MAKE) four-state-netlist REV=b0 NETLIST_STAGE=6_final
	$(MAKE) bench-long
	$(MAKE) views-handoff REV=a0
	$(MAKE) views-handoff REV=b0
	$(MAKE) views-check REV=a0
	$(MAKE) views-check REV=b0
	$(MAKE) spare-table

# ------------------------------------------------------------------------------
# The kit's extra DRC rules
# ------------------------------------------------------------------------------

# The sign-off runs leave the extra rules out, as a release of over 10,000
# cells does. This target runs the drc check alone with them, from a copy of
# the configuration without the extra_rules setting and with six times the
# time-out (about two hours on a0, most of it in the latch-up rules on one
# core)
EXTRA_CONFIG = build/snap/sfsched_extra.toml

.PHONY: drc-extra
drc-extra:
	mkdir -p $(dir $(EXTRA_CONFIG))
	sed -e '/^extra_rules *=/d' -e '0,/^name /s/^name .*/&\npatience = 6/' signoff/sfsched.toml > $(EXTRA_CONFIG)
	! grep -q '^extra_rules' $(EXTRA_CONFIG)
	signoff run $(EXTRA_CONFIG) -D rev=$(REV) --only drc --out build/signoff/drc_extra_$(REV)
