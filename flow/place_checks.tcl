# ==============================================================================
# place_checks.tcl : legality and supplies after detailed placement
# ==============================================================================

source [file join [file dirname [info script]] checks.tcl]
checks::macros [ord::get_db_block]
checks::supplies [ord::get_db_block] 0
