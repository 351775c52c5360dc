# ==============================================================================
# raise_die.tcl : placed layout with the die one row too tall
# ==============================================================================

# Words by environment: DEF_IN, DEF_OUT. The die grows by one row of
# 3.78 um at the top, to 941.22 um in c0 and so 2,000,055 um2, which the
# floorplan check must report under die_area.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set die [$block getDieArea]
set row [expr {round(3.78 * [$block getDefUnits])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]]
write_def $::env(DEF_OUT)
