# ==============================================================================
# drop_spare_mux.tcl : layout with one spare group's mux removed
# ==============================================================================

# Words by environment: DEF_IN, DEF_OUT. The mux of the spare group in the
# middle row, fourth column, is deleted, which the floorplan check must
# report under spares.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set inst [$block findInst spare_r1c3_mux2_1_0]
if {$inst eq "NULL"} {
  error "drop_spare_mux: no spare_r1c3_mux2_1_0 to remove"
}
odb::dbInst_destroy $inst
write_def $::env(DEF_OUT)
