# ==============================================================================
# field_power.mk : release 1.5 sources, bench and synthesis
# ==============================================================================

# Release 1.5 is release 1.3's patched copy with field_power/*.patch applied
# on top, in build/field_power/src. Its rules are release 1.3's, run again
# with release 1.5's folders, patches and macros on the command line.
FIELD_POWER_BASE    := build/low_power
FIELD_POWER_BUILD   := build/field_power
FIELD_POWER_DESIGN  := $(FIELD_POWER_BUILD)/design.json
FIELD_POWER_PATCHES := $(sort $(wildcard field_power/*.patch))
FIELD_POWER_MAP     := RM_IHPSG13_1P_256x8_c3_bm_bist
FIELD_POWER_MACROS  := RM_IHPSG13_1P_256x32_c2_bm_bist $(FIELD_POWER_MAP)

FIELD_POWER_AS_LOW_POWER = $(MAKE) --no-print-directory LOW_POWER_BASE=$(FIELD_POWER_BASE) \
  LOW_POWER_BUILD=$(FIELD_POWER_BUILD) LOW_POWER_SRC=$(FIELD_POWER_BUILD)/src \
  LOW_POWER_PATCHES="$(FIELD_POWER_PATCHES)" LOW_POWER_STAMP=$(FIELD_POWER_BUILD)/src.sha \
  LOW_POWER_MODELS="$(abspath $(SIM_CELL_MODELS)) $(SIM_SRAM_MODELS) $(SIM_SRAM_DIR)/$(FIELD_POWER_MAP).v" \
  SYNTH_MACROS="$(FIELD_POWER_MACROS)"

.PHONY: field-power-src field-power-bench field-power-bench-long field-power-bench-verilator field-power-synth

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Release 1.3's copy is brought up to date first, since the patched copy's
# stamp hashes it
field-power-src:
	$(MAKE) --no-print-directory low-power-src
	$(FIELD_POWER_AS_LOW_POWER) low-power-src

# ------------------------------------------------------------------------------
# Bench and synthesis
# ------------------------------------------------------------------------------

# The twelve runs in four states, the full-field run and the two-state build
# take the 256x8 model beside the banks' models
field-power-bench: field-power-src
	$(FIELD_POWER_AS_LOW_POWER) low-power-bench

.PHONY: field-power-bench-ones
field-power-bench-ones: field-power-src
	$(FIELD_POWER_AS_LOW_POWER) low-power-bench-ones

field-power-bench-long: field-power-src
	$(FIELD_POWER_AS_LOW_POWER) low-power-bench-long

field-power-bench-verilator: field-power-src
	$(FIELD_POWER_AS_LOW_POWER) low-power-bench-verilator

# Into build/field_power/synth, with both macros' Liberty and LEF
field-power-synth: field-power-src
	$(FIELD_POWER_AS_LOW_POWER) low-power-synth
