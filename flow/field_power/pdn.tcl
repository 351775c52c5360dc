# ==============================================================================
# pdn.tcl : release 1.0's grid with the candidate map's straps
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. pdn.tcl]

# ------------------------------------------------------------------------------
# Map grid
# ------------------------------------------------------------------------------

# The map brings VDD!, VDDARRAY! and VSS! up on Metal4 as the banks do, and
# takes the banks' Metal5 straps up to the TopMetal1 straps above
define_pdn_grid -name map -macro -cells RM_IHPSG13_1P_256x8_c3_bm_bist -voltage_domains CORE
add_pdn_stripe -grid map -layer Metal5 -width 2.0 -spacing 2.0 -pitch 23.52 -offset 5.0
add_pdn_connect -grid map -layers {Metal4 Metal5}
add_pdn_connect -grid map -layers {Metal5 TopMetal1}
