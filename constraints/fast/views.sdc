# ==============================================================================
# views.sdc : functional constraints of the fast grade for the timing views
# ==============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Functional mode without input drivers
# ------------------------------------------------------------------------------

# A timing model counts the driving cell of the clock pins into every arc, and
# the chip drives the pins with its own cells. set_driving_cell is therefore
# held off while func.sdc is read, and restored after it.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
try {
  source $constraints_dir/func.sdc
} finally {
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
}
