# ==============================================================================
# place_spares.tcl : spare cells after detailed placement
# ==============================================================================

# Sourced after detailed placement and before the clock tree, then the
# placement checks
source [file join [file dirname [info script]] spares.tcl]
set spare_count [spares::place [ord::get_db_block]]
puts "spares: $spare_count cells in [expr {$spares::columns * $spares::rows + 2}] groups"
check_placement -verbose

source [file join [file dirname [info script]] place_checks.tcl]
