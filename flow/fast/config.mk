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
