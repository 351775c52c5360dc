# ==============================================================================
# invert_chain.tcl : layout with one inverter on a scan input
# ==============================================================================

# Words by environment: DEF_IN, DEF_OUT. One inverter is put between scan_in[0]
# and its loads, so chain 0 shifts inverted data, which the floorplan check
# must report under scan_chains.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set input_net [[$block findBTerm "scan_in\[0\]"] getNet]
set inverted [odb::dbNet_create $block scan_in_0_inverted]
set loads {}
foreach iterm [$input_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $inverted
}

set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] scan_in_0_inverter]
[$inverter findITerm A] connect $input_net
[$inverter findITerm Y] connect $inverted
set first [[lindex $loads 0] getInst]
$inverter setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
$inverter setPlacementStatus PLACED
write_def $::env(DEF_OUT)
