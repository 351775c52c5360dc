# ==============================================================================
# config.mk : flow settings of the full-field power release
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../low_power/config.mk

FIELD_POWER_SETTINGS := $(PROJECT_ROOT)/flow/field_power
MAP_SRAM             := RM_IHPSG13_1P_256x8_c3_bm_bist

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS      += $(SRAM_VIEWS)/lef/$(MAP_SRAM).lef
export ADDITIONAL_GDS       += $(SRAM_VIEWS)/gds/$(MAP_SRAM).gds
export ADDITIONAL_SLOW_LIBS += $(SRAM_VIEWS)/lib/$(MAP_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_VIEWS)/lib/$(MAP_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  += $(SRAM_VIEWS)/lib/$(MAP_SRAM)_typ_1p20V_25C.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The map stands in the central band at 1,270 um from the die's west edge,
# between the lower and the middle rows of spare groups
export MACRO_PLACEMENT_TCL = $(FIELD_POWER_SETTINGS)/macro_place.tcl
export MAP_CENTRE_X        = 1270.0
export PDN_TCL             = $(FIELD_POWER_SETTINGS)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The spare groups keep release 1.3's places, so their band is bounded by the
# two SRAM rows alone and not by the map
export POST_DETAIL_PLACE_TCL = $(FIELD_POWER_SETTINGS)/place_spares.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder moves clock gates off the centroid that they were placed
# at (release 1.3's b0 ring shift gate by 388 um), so each gate stays FIRM
# from its move until global routing has been repaired
export PRE_CTS_TCL           = $(FIELD_POWER_SETTINGS)/cts_gates.tcl
export POST_CTS_TCL          = $(FIELD_POWER_SETTINGS)/cts_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(FIELD_POWER_SETTINGS)/global_route.tcl
