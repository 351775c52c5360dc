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
	@echo "make signoff                       releases 1.0 to 1.5 in turn, each to GDS with sign-off and own checks"
	@echo "make signoff-base                  release 1.0 (a0, b0) to GDS, sign-off and own checks"
	@echo "make views-handoff REV=a0          GDS, LEF, Liberty, netlist, SPEF and SDC of a revision"
	@echo "make signoff-eco                   release 1.1 (a1, b1) from the release 1.0 layouts"
	@echo "make signoff-fast                  the 166.7 MHz grade (fast a0, fast b0) from release 1.1's RTL"
	@echo "make signoff-low-power             release 1.3 at 144 MHz (low-power a0, b0) with its clock gates"
	@echo "make signoff-compact               release 1.4, release 1.3 in the compact outline c0"
	@echo "make signoff-field-power           release 1.5 at 144 MHz (field-power a0, b0) with the candidate map"
	@echo "make field-power-bench             release 1.5's RTL, every testbench run"
	@echo "make low-power-bench               release 1.3's clock-gated RTL, every testbench run"
	@echo "make low-power-tests               clock-gating tests on LOW_POWER_DESIGN (release 1.3 by default)"
	@echo "make low-power-tests-fault         the bad inputs that the clock-gating tests must reject"
	@echo "make power-report POWER_REV=a1     routed power of a1 or b1 (POWER_TEST=workload or full_field)"
	@echo "make power-accesses                SRAM accesses per pick of release 1.1's RTL"
	@echo "make power-map-accesses            SRAM accesses and gate pulses, release 1.3 against 1.5"
	@echo "make power-budget                  release 1.5's expected power by group from release 1.3's"
	@echo "make area-classes AREA_DEF=...     standard-cell area of a layout by class (AREA_REV names it)"
	@echo "make area-classes-fault            the same layout with a cell that area-classes must reject"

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

# a0 and b0 share one file, and the compact c0, whose straps are shorter,
# has its own
.PHONY: power-sources
power-sources:
	python3 scripts/power_sources.py $(call FINAL_DEF,a0) $(call FINAL_DEF,b0) > signoff/power_sources.toml
	python3 scripts/power_sources.py build/compact/flow/results/ihp-sg13g2/sfsched/c0/6_final.def \
	  > signoff/power_sources_compact.toml

# ------------------------------------------------------------------------------
# Spare-group table of the integration notes
# ------------------------------------------------------------------------------

# Fails when the table in the notes no longer matches the routed DEFs
.PHONY: spare-table
spare-table:
	python3 scripts/spare_table.py $(call FINAL_DEF,a0) $(call FINAL_DEF,b0) --check doc/integration.rst

# ------------------------------------------------------------------------------
# Standard-cell area by class
# ------------------------------------------------------------------------------

# AREA_DEF names a placed or routed layout and AREA_REV, if given, its revision
AREA_DEF ?=
AREA_REV ?=
AREA_DIR  = build/area_classes

.PHONY: area-classes area-classes-fault
area-classes:
	@test -r "$(AREA_DEF)" || { echo "area-classes: no readable DEF in AREA_DEF"; exit 1; }
	set -o pipefail; DEF=$(abspath $(AREA_DEF)) REV=$(AREA_REV) openroad -threads 1 -exit scripts/area_classes.tcl 2>&1 \
	  | grep -vE '^(\[INFO|OpenROAD|Features|This program|Components|license|$$)'

# The script must fail on a copy of AREA_DEF in which one synthesis cell
# carries a name that no step of the flow gives
AREA_FAULT_CELL ?= _30000_
AREA_FAULT_NAME ?= stray_cell
AREA_FAULT_DEF   = $(AREA_DIR)/fault_$(AREA_FAULT_NAME).def

area-classes-fault:
	@test -r "$(AREA_DEF)" || { echo "area-classes-fault: no readable DEF in AREA_DEF"; exit 1; }
	mkdir -p $(AREA_DIR)
	DEF_IN=$(abspath $(AREA_DEF)) DEF_OUT=$(abspath $(AREA_FAULT_DEF)) CELL='$(AREA_FAULT_CELL)' NEW_NAME='$(AREA_FAULT_NAME)' \
	  openroad -threads 1 -exit tests/cases/area_fault/rename_cell.tcl > $(AREA_DIR)/rename_cell.log 2>&1 \
	  || { tail -20 $(AREA_DIR)/rename_cell.log; exit 1; }
	if $(MAKE) --no-print-directory area-classes AREA_DEF=$(AREA_FAULT_DEF) > $(AREA_DIR)/fault.check 2>&1; then \
	  cat $(AREA_DIR)/fault.check; echo "area_classes passed $(AREA_FAULT_CELL) named $(AREA_FAULT_NAME)"; exit 1; \
	elif grep -q '^area_classes: $(AREA_FAULT_NAME) (.*) falls in no class$$' $(AREA_DIR)/fault.check; then \
	  grep '^area_classes:' $(AREA_DIR)/fault.check; \
	  echo "area_classes failed on $(AREA_FAULT_CELL) named $(AREA_FAULT_NAME), as it must"; \
	else \
	  cat $(AREA_DIR)/fault.check; echo "area_classes failed, but not on $(AREA_FAULT_NAME)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Both revisions from the RTL to GDS, the sign-off command on each, then the
# project's own checks of what it does not measure: routed pin comparison,
# floorplan and utilization rules with the fault case of the port diodes,
# scan flush and four-state run on the routed netlists, the full-field
# ordering time, and the hand-off views with their checks
SIGNOFF_FLAGS ?=

# The releases can also be taken in parts, each part from a clean checkout
# of its own: make signoff-base signoff-eco signoff-fast signoff-compact,
# and make signoff-low-power signoff-field-power. The pins checks of releases 1.2
# and 1.3 compare with release 1.0's final DEFs, and the views checks of
# releases 1.3 and 1.5 with release 1.0's views and final DEFs, so a part
# without signoff-base needs build/views/a0, build/views/b0 and the two
# 6_final.def of build/flow copied in or built there (make layout and make
# views-handoff). Release 1.5's pins are compared with release 1.3's
# layouts, which signoff-field-power builds if they are missing.
.PHONY: signoff signoff-base
signoff:
	$(MAKE) signoff-base
	$(MAKE) signoff-eco
	$(MAKE) signoff-fast
	$(MAKE) signoff-low-power
	$(MAKE) signoff-compact
	$(MAKE) signoff-field-power

signoff-base:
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
# Release 1.1, the metal-only change on the release 1.0 layouts
# ------------------------------------------------------------------------------

# a1 from a0 and b1 from b0, each proved equal to the patched RTL and signed
# off against its release 1.0 start, then the project's own checks: pins
# identical to the base and west, east and south pins equal in a1 and b1,
# the floorplan rules with the used spares, the scan flush and four-state
# run on the changed netlists, the full-field run on the patched RTL, and
# the views
ECO_DEF = build/eco/flow/results/ihp-sg13g2/sfsched/$(1)/6_final.def
PINS_OF = sed -n '/^PINS /,/^END PINS/p' $(1)

.PHONY: signoff-eco eco-pins
signoff-eco:
	$(MAKE) eco-src eco-synth
	$(MAKE) eco-layout ECO_REV=a1
	$(MAKE) eco-layout ECO_REV=b1
	$(MAKE) eco-equivalence ECO_REV=a1
	$(MAKE) eco-equivalence ECO_REV=b1
	signoff run signoff/sfsched_eco.toml -D rev=a1 -D base=a0 --out build/signoff/sfsched_a1 $(SIGNOFF_FLAGS)
	signoff run signoff/sfsched_eco.toml -D rev=b1 -D base=b0 --out build/signoff/sfsched_b1 $(SIGNOFF_FLAGS)
	$(MAKE) eco-pins
	$(MAKE) check-floorplan REV=a1 PLACED_DEF=$(abspath $(call ECO_DEF,a1))
	$(MAKE) check-floorplan REV=b1 PLACED_DEF=$(abspath $(call ECO_DEF,b1))
	$(MAKE) scan-shift REV=a1 NETLIST_STAGE=6_final
	$(MAKE) scan-shift REV=b1 NETLIST_STAGE=6_final
	$(MAKE) four-state REV=a1 NETLIST_STAGE=6_final
	$(MAKE) four-state-netlist REV=b1 NETLIST_STAGE=6_final
	$(MAKE) bench-long-eco
	$(MAKE) views-handoff REV=a1
	$(MAKE) views-handoff REV=b1
	$(MAKE) views-check REV=a1
	$(MAKE) views-check REV=b1

# Every pin of a1 and b1 is that of its base, and a1 and b1 keep the west,
# east and south pins equal. The pin sections of a1 and b0 must differ, as a
# case that the comparison can fail.
eco-pins:
	cmp <($(call PINS_OF,$(call FINAL_DEF,a0))) <($(call PINS_OF,$(call ECO_DEF,a1)))
	cmp <($(call PINS_OF,$(call FINAL_DEF,b0))) <($(call PINS_OF,$(call ECO_DEF,b1)))
	! cmp -s <($(call PINS_OF,$(call FINAL_DEF,b0))) <($(call PINS_OF,$(call ECO_DEF,a1)))
	tclsh scripts/compare_pins.tcl $(call ECO_DEF,a1) $(call ECO_DEF,b1)

# ------------------------------------------------------------------------------
# Fast grade, release 1.1's RTL laid out for 166.7 MHz
# ------------------------------------------------------------------------------

# Both outlines from the patched RTL to GDS, each final netlist proved equal
# to that RTL, the sign-off command on each, then the project's own checks:
# every pin equal to release 1.0's layout of the same revision, the supply
# feed points and spare groups, the floorplan rules, the scan flush with the
# clip flags in the chains, the four-state run, the views, and the
# full-field run at 6.0 ns
.PHONY: signoff-fast
signoff-fast:
	$(MAKE) fast-layout FAST_REV=a0
	$(MAKE) fast-layout FAST_REV=b0
	$(MAKE) fast-equivalence FAST_REV=a0
	$(MAKE) fast-equivalence FAST_REV=b0
	signoff run signoff/sfsched_fast.toml -D rev=a0 --out build/signoff/sfsched_fast_a0 $(SIGNOFF_FLAGS)
	signoff run signoff/sfsched_fast.toml -D rev=b0 --out build/signoff/sfsched_fast_b0 $(SIGNOFF_FLAGS)
	$(MAKE) fast-pins
	$(MAKE) fast-checks FAST_REV=a0
	$(MAKE) fast-checks FAST_REV=b0
	$(MAKE) fast-bench-long

# ------------------------------------------------------------------------------
# Release 1.3, the low-power release at 144 MHz
# ------------------------------------------------------------------------------

# The clock-gating tests, both outlines from release 1.3's RTL to GDS, each
# final netlist proved equal to that RTL, the sign-off command on each, then
# the project's own checks: every pin equal to release 1.0's layout of the
# same revision, the supply feed points and spare groups, the floorplan rules
# with the SRAM capture distance and its fault case, the scan flush with the
# clip flags in the chains, the scan capture of the clip leg, the four-state
# run, the views, and the full-field run with sign-off's power on it
.PHONY: signoff-low-power
signoff-low-power:
	$(MAKE) low-power-src
	$(MAKE) low-power-tests
	$(MAKE) low-power-layout LOW_POWER_REV=a0
	$(MAKE) low-power-layout LOW_POWER_REV=b0
	$(MAKE) low-power-equivalence LOW_POWER_REV=a0
	$(MAKE) low-power-equivalence LOW_POWER_REV=b0
	signoff run signoff/sfsched_low_power.toml -D rev=a0 --out build/signoff/sfsched_low_power_a0 $(SIGNOFF_FLAGS)
	signoff run signoff/sfsched_low_power.toml -D rev=b0 --out build/signoff/sfsched_low_power_b0 $(SIGNOFF_FLAGS)
	$(MAKE) low-power-pins
	$(MAKE) low-power-checks LOW_POWER_REV=a0
	$(MAKE) low-power-checks LOW_POWER_REV=b0
	$(MAKE) low-power-capture-fault LOW_POWER_REV=a0
	$(MAKE) low-power-bench-long
	$(MAKE) full-field-power REV=low-power-a0
	$(MAKE) full-field-power REV=low-power-b0

# ------------------------------------------------------------------------------
# Release 1.4, release 1.3 in the compact outline c0
# ------------------------------------------------------------------------------

# c0 from release 1.3's RTL to GDS, its final netlist proved equal to that
# RTL, the sign-off command on it, then the project's own checks: south and
# north pins at release 1.0's a0 x and west and east pins in a0's order, the
# supply feed points and spare groups, the floorplan rules at c0's own
# utilization and die area with the fault case of a die over the limit, the
# scan flush with the clip flags in the chains, the scan capture of the clip
# leg, the four-state run, the views, and sign-off's power on the full field.
# The full field's cycle count is release 1.3's, from the same RTL.
.PHONY: signoff-compact
signoff-compact:
	$(MAKE) low-power-src
	$(MAKE) compact-layout
	$(MAKE) compact-equivalence
	signoff run signoff/sfsched_compact.toml -D rev=c0 --out build/signoff/sfsched_compact_c0 $(SIGNOFF_FLAGS)
	$(MAKE) compact-pins
	$(MAKE) compact-checks
	$(MAKE) compact-outline-fault
	$(MAKE) compact-gate-fault
	$(MAKE) full-field-power REV=compact-c0

# ------------------------------------------------------------------------------
# Release 1.5, release 1.3 with the candidate map
# ------------------------------------------------------------------------------

# Release 1.5's bench, both outlines from its RTL to GDS, each final netlist
# proved equal to that RTL, the sign-off command on each, whose power check
# takes the full-field run, then the project's own checks: every pin equal to
# release 1.3's layout of the same revision, the supply feed points, the
# floorplan rules with the map in the band and the capture distance of all
# nine SRAMs and its fault case, the scan flush with the clip flags in the
# chains, the scan capture of the clip leg, the four-state run, the views,
# the full-field run, and sign-off's power on the workload run
.PHONY: signoff-field-power
signoff-field-power:
	$(MAKE) field-power-src
	$(MAKE) field-power-bench
	$(MAKE) field-power-tests
	$(MAKE) field-power-tests-fault
	$(MAKE) field-power-layout FIELD_POWER_REV=a0
	$(MAKE) field-power-layout FIELD_POWER_REV=b0
	$(MAKE) field-power-equivalence FIELD_POWER_REV=a0
	$(MAKE) field-power-equivalence FIELD_POWER_REV=b0
	signoff run signoff/sfsched_field_power.toml -D rev=a0 --out build/signoff/sfsched_field_power_a0 $(SIGNOFF_FLAGS)
	signoff run signoff/sfsched_field_power.toml -D rev=b0 --out build/signoff/sfsched_field_power_b0 $(SIGNOFF_FLAGS)
	$(MAKE) low-power-layout LOW_POWER_REV=a0
	$(MAKE) low-power-layout LOW_POWER_REV=b0
	$(MAKE) field-power-pins
	$(MAKE) field-power-checks FIELD_POWER_REV=a0
	$(MAKE) field-power-checks FIELD_POWER_REV=b0
	$(MAKE) field-power-capture-fault FIELD_POWER_REV=a0
	$(MAKE) field-power-gate-fault FIELD_POWER_REV=a0
	$(MAKE) field-power-floorplan-faults FIELD_POWER_REV=a0
	$(MAKE) field-power-bench-long
	$(MAKE) workload-power REV=field-power-a0
	$(MAKE) workload-power REV=field-power-b0

# ------------------------------------------------------------------------------
# The kit's extra DRC rules
# ------------------------------------------------------------------------------

# The sign-off runs leave the extra rules out, as a release of over 10,000
# cells does. This target runs the drc check alone with them, from a copy of
# the configuration without the extra_rules setting and with six times the
# time-out (about two hours on a0, most of it in the latch-up rules on one
# core). Release 1.1's a1 and b1 take their own configuration and base.
# The fast grade's layouts are REV=fast-a0 and REV=fast-b0, release 1.3's
# REV=low-power-a0 and REV=low-power-b0, release 1.4's REV=compact-c0, and
# release 1.5's REV=field-power-a0 and REV=field-power-b0.
EXTRA_GRADE  = $(if $(filter fast-%,$(REV)),signoff/sfsched_fast.toml,$(if $(filter low-power-%,$(REV)),signoff/sfsched_low_power.toml,$(if $(filter compact-%,$(REV)),signoff/sfsched_compact.toml,$(if $(filter field-power-%,$(REV)),signoff/sfsched_field_power.toml,signoff/sfsched.toml))))
EXTRA_SOURCE = $(if $(filter a1 b1,$(REV)),signoff/sfsched_eco.toml,$(EXTRA_GRADE))
EXTRA_VARS   = -D rev=$(patsubst field-power-%,%,$(patsubst compact-%,%,$(patsubst low-power-%,%,$(REV:fast-%=%)))) $(if $(filter a1 b1,$(REV)),-D base=$(REV:1=0))
EXTRA_CONFIG = build/snap/sfsched_extra_$(REV).toml

.PHONY: drc-extra
drc-extra:
	mkdir -p $(dir $(EXTRA_CONFIG))
	sed -e '/^extra_rules *=/d' -e '0,/^name /s/^name .*/&\npatience = 6/' $(EXTRA_SOURCE) > $(EXTRA_CONFIG)
	! grep -q '^extra_rules' $(EXTRA_CONFIG)
	signoff run $(EXTRA_CONFIG) $(EXTRA_VARS) --only drc --out build/signoff/drc_extra_$(REV)

# ------------------------------------------------------------------------------
# Sign-off's power on the full-field run
# ------------------------------------------------------------------------------

# A copy of a release's configuration whose power check takes the bench's
# full-field run instead of the workload, with twenty times the time-out, and
# the static drop at that power.
# REV is a1 or b1 (release 1.1), low-power-a0 or low-power-b0 (release 1.3)
# or compact-c0 (release 1.4).
FULL_FIELD_SOURCE = $(if $(filter a1 b1,$(REV)),signoff/sfsched_eco.toml,$(if $(filter compact-%,$(REV)),signoff/sfsched_compact.toml,signoff/sfsched_low_power.toml))
FULL_FIELD_VARS   = -D rev=$(patsubst compact-%,%,$(REV:low-power-%=%)) $(if $(filter a1 b1,$(REV)),-D base=$(REV:1=0))
FULL_FIELD_CONFIG = build/snap/sfsched_full_field_$(REV).toml

.PHONY: full-field-power
full-field-power:
	mkdir -p $(dir $(FULL_FIELD_CONFIG))
	{ sed -e '0,/^name /s/^name .*/&\npatience = 20/' $(FULL_FIELD_SOURCE); \
	  printf '\n[power]\nworkload = "+test=full_field"\n'; } > $(FULL_FIELD_CONFIG)
	signoff run $(FULL_FIELD_CONFIG) $(FULL_FIELD_VARS) --only power,ir --out build/signoff/full_field_power_$(REV)

# ------------------------------------------------------------------------------
# Sign-off's power on the workload run
# ------------------------------------------------------------------------------

# Release 1.5's limits take the full-field run for power, and an included
# file's setting can't be overridden, so a copy of the limits names the
# bench's workload run and a copy of the configuration includes that copy.
# REV is field-power-a0 or field-power-b0.
WORKLOAD_SOURCE = signoff/sfsched_field_power.toml
WORKLOAD_LIMITS = signoff/sfsched_field_power.limits.toml
WORKLOAD_VARS   = -D rev=$(REV:field-power-%=%)
WORKLOAD_CONFIG = build/snap/sfsched_workload_$(REV).toml
WORKLOAD_COPY   = build/snap/sfsched_workload_$(REV).limits.toml

.PHONY: workload-power
workload-power:
	mkdir -p $(dir $(WORKLOAD_CONFIG))
	sed -e 's|^workload = .*|workload = "+test=workload"|' $(WORKLOAD_LIMITS) > $(WORKLOAD_COPY)
	test "$$(grep -c '^workload = "+test=workload"$$' $(WORKLOAD_COPY))" = 1
	sed -e 's|"$(WORKLOAD_LIMITS)"|"$(WORKLOAD_COPY)"|' $(WORKLOAD_SOURCE) > $(WORKLOAD_CONFIG)
	grep -q '"$(WORKLOAD_COPY)"' $(WORKLOAD_CONFIG)
	signoff run $(WORKLOAD_CONFIG) $(WORKLOAD_VARS) --only power,ir --out build/signoff/workload_power_$(REV)
