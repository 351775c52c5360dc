# ==============================================================================
# cts_repair.tcl : repair behind the tree with the clock gates held
# ==============================================================================

set field_power_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $field_power_dir] low_power cts_repair.tcl]

source [file join $field_power_dir clock_gates.tcl]
held_gates::report [ord::get_db_block] $::env(REPORTS_DIR)/clock_gates_reach_cts.rpt
