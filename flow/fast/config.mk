# ==============================================================================
# config.mk : flow settings of the fast grade
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

export SDC_FILE    = $(PROJECT_ROOT)/constraints/fast/flow.sdc
export SFSCHED_SDC = $(PROJECT_ROOT)/constraints/fast/flow.sdc

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# The SRAM clocks are advanced behind the tree (cts_repair.tcl). Setup is
# repaired to 0.1 ns, because sign-off's extraction read the worst path of
# the first fast a0 0.10 ns worse than the flow did.
export POST_CTS_TCL       = $(PROJECT_ROOT)/flow/fast/cts_repair.tcl
export SETUP_SLACK_MARGIN = 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The repairs behind the tree and after global routing estimate wires with
# sign-off's corner capacitance (corner_rc.tcl), because fast-3's b0 read a
# weak driver's path 0.47 ns better in the flow than at sign-off
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/fast/global_route.tcl
