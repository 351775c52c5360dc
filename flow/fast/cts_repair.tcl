# ==============================================================================
# cts_repair.tcl : the fast grade's work behind the clock tree
# ==============================================================================

# The base grade's steps (small trees, port budgets against the built tree,
# then repair) with one more between the constraints and the repair: each
# SRAM's clock is taken up its branch until its read path has the margin of
# MACRO_READ_MARGIN (macro_clocks.tcl). The repair then works on the advanced
# clocks, so the SRAM input hold that the advance frees is not buffered.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir clock_checks.tcl]
source [file join [file dirname [file normalize [info script]]] macro_clocks.tcl]
source [file join [file dirname [file normalize [info script]]] corner_rc.tcl]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock nets without a tree
# ------------------------------------------------------------------------------

foreach net [clock_checks::bare_nets $block] {
  set name [$net getName]
  insert_buffer -net $name -buffer_cell $::env(CTS_LEAF_BUFFER) \
    -buffer_name clock_leaf -net_name ${name}_leaf
  puts "clock tree: buffer added on $name"
}

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(SFSCHED_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# 0.25 ns at placement wires: the routed read paths of release 1.0 timed at
# 6.0 ns came out 0.06 to 0.07 ns better than these wires gave, and sign-off
# reads them about 0.06 ns worse than the flow (design specification,
# section 14)
set margin [expr {[info exists ::env(MACRO_READ_MARGIN)] ? $::env(MACRO_READ_MARGIN) : 0.25}]
macro_clocks::advance $block $margin $::env(REPORTS_DIR)/macro_clocks.rpt
puts [read [set report [open $::env(REPORTS_DIR)/macro_clocks.rpt]]]
close $report
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
clock_checks::report $block
