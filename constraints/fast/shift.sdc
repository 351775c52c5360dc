# ==============================================================================
# shift.sdc : shift mode of the fast grade
# ==============================================================================

# Scan runs at 25 MHz on core_clk in every grade, so this mode is the base
# grade's own. The flow's reports take each mode's file from one folder.
source [file join [file dirname [file dirname [file normalize [info script]]]] shift.sdc]
