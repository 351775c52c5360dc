# ==============================================================================
# global_route.tcl : clock gates released after global route repair
# ==============================================================================

# The gates go back to PLACED after the repairs of global routing, so that the
# routed DEF lists them as the earlier releases' layouts do
source [file join [file dirname [file normalize [info script]]] clock_gates.tcl]
held_gates::report [ord::get_db_block] $::env(REPORTS_DIR)/clock_gates_reach_grt.rpt
held_gates::release [ord::get_db_block]
