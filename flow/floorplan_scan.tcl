# ==============================================================================
# floorplan_scan.tcl : scan flop swap after the floorplan
# ==============================================================================

source [file join [file dirname [info script]] scan.tcl]
scan::swap [ord::get_db_block]
