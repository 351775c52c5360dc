# ==============================================================================
# turn_south_row.tcl : placed layout with the south SRAM row unmirrored
# ==============================================================================

# Words by environment: DEF_IN, DEF_OUT. The south row's macros are turned to
# R0, so their pins face the die edge instead of the central band, which the
# floorplan check must report under macro_rows.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_IN)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
write_def $::env(DEF_OUT)
