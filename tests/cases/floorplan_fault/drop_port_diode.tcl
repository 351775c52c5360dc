# ==============================================================================
# drop_port_diode.tcl : layout with the antenna diode of one input port removed
# ==============================================================================

# Words by environment: DEF_IN, DEF_OUT. The diode on the net of chg_valid is
# deleted, which the floorplan check must report under port_diodes.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set removed 0
foreach iterm [[[$block findBTerm chg_valid] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} {
  error "drop_port_diode: chg_valid has no diode to remove"
}
write_def $::env(DEF_OUT)
