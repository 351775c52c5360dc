# ==============================================================================
# tapcell.tcl : rows cut around the macros
# ==============================================================================

# The kit needs no well taps. The rows are cut around each SRAM by its keep-out,
# so that no cell stands in the pin channel along its pin edge.
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y
