# ==============================================================================
# rename_cell.tcl : layout with one cell under another name
# ==============================================================================

# Words by environment: DEF_IN, DEF_OUT, CELL and NEW_NAME.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set inst [$block findInst $::env(CELL)]
if {$inst eq "NULL"} {
  error "rename_cell: no cell $::env(CELL) in $::env(DEF_IN)"
}
$inst rename $::env(NEW_NAME)
if {[$block findInst $::env(NEW_NAME)] eq "NULL"} {
  error "rename_cell: $::env(CELL) was not renamed $::env(NEW_NAME)"
}
write_def $::env(DEF_OUT)
