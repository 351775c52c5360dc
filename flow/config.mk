# ==============================================================================
# config.mk : OpenROAD-flow-scripts settings for sfsched on ihp-sg13g2
# ==============================================================================

# REV selects the outline revision, a0 or b0, and OUTLINE_FILE names the
# outline that outline.tcl wrote for it.

FLOW_SETTINGS := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT  := $(abspath $(FLOW_SETTINGS)/..)
REV           ?= a0
SRAM_VIEWS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM           = RM_IHPSG13_1P_256x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = sfsched
export DESIGN_NICKNAME = sfsched
export PLATFORM        = ihp-sg13g2
export FLOW_VARIANT    = $(REV)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/flow.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both, with the SRAM's views
# beside the cells' (its fast view is characterized at -55 C)
export CORNERS               = slow fast
export ADDITIONAL_LEFS       = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS        = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS  = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS  = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS   = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export LOAD_ADDITIONAL_FILES = 0

# Every flip-flop stays sg13g2_sdfrbpq_1 after the scan swap, and no latch or
# other register kind may come in through repair
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 \
                         sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 \
                         sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# DIE_AREA, CORE_AREA and the OUTLINE_* figures, written by outline.tcl
include $(OUTLINE_FILE)

export PLACE_SITE          = CoreSite
export FOOTPRINT_TCL       = $(FLOW_SETTINGS)pins.tcl
export MAKE_TRACKS         = $(FLOW_SETTINGS)tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SETTINGS)fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)macro_place.tcl
export MACRO_PLACE_HALO    = 5.04 7.56
export TAPCELL_TCL         = $(FLOW_SETTINGS)tapcell.tcl
export PDN_TCL             = $(FLOW_SETTINGS)pdn.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_SETTINGS)floorplan_dont_use.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SETTINGS)floorplan_scan.tcl
export POST_PDN_TCL        = $(FLOW_SETTINGS)floorplan_checks.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SETTINGS)place_scan.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SETTINGS)place_spares.tcl

# The scan ports get their chains after global placement, and their buffers
# with the other ports right after that
export DONT_BUFFER_PORTS = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree's leaves too. Buffers up to
# 300 um apart keep the tree under 20 levels across the 2 mm core, where
# 151 um gave 35 levels and 0.5 ns more latency (cts-1).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export CTS_LEAF_BUFFER  = sg13g2_buf_8

# Port budgets follow the built tree, so the stage's own repair is skipped and
# cts_repair.tcl reads the constraints again before it repairs. The SRAM
# inputs need hold margin at the slow corner, where their hold times are
# longest.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SETTINGS)cts_repair.tcl
export SFSCHED_SDC            = $(PROJECT_ROOT)/constraints/flow.sdc
export HOLD_SLACK_MARGIN      = 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Layer capacities come from fastroute.tcl. Each read input port gets its
# antenna diode before global routing; further diodes are added after global
# routing and again after detailed routing where a net needs them.
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SETTINGS)route_port_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells break rule M1.b, so the rows are filled with plain fill cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL   = 0
