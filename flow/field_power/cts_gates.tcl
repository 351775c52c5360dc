# ==============================================================================
# cts_gates.tcl : clock gates placed at their registers and held
# ==============================================================================

set field_power_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $field_power_dir] low_power cts_gates.tcl]

source [file join $field_power_dir clock_gates.tcl]
held_gates::hold [ord::get_db_block]
