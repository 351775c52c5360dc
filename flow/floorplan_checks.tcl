# ==============================================================================
# floorplan_checks.tcl : macro and grid checks after the power grid
# ==============================================================================

source [file join [file dirname [info script]] checks.tcl]
checks::macros [ord::get_db_block]
checks::supplies [ord::get_db_block] 1
