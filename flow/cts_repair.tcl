# ==============================================================================
# cts_repair.tcl : small trees, port budgets and repair behind the tree
# ==============================================================================

source [file join [file dirname [info script]] clock_checks.tcl]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock nets without a tree
# ------------------------------------------------------------------------------

# The tree builder may leave a clock of a few registers on its mux or gate
# output, with no clock buffer. Each such net gets one.
foreach net [clock_checks::bare_nets $block] {
  set name [$net getName]
  insert_buffer -net $name -buffer_cell $::env(CTS_LEAF_BUFFER) \
    -buffer_name clock_leaf -net_name ${name}_leaf
  puts "clock tree: buffer added on $name"
}

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port delays count from the mean register arrival once the tree exists, so
# the constraints are read again now
set ::clock_tree_built 1
source $::env(SFSCHED_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

# test_mode and scan_en are free in the flow constraints, so hold is repaired
# on the functional, shift and capture paths in this one pass
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
clock_checks::report $block
