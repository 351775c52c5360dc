# ==============================================================================
# enter_map_keepout.tcl : placed layout with one cell inside the map's keep-out
# ==============================================================================

# Words by environment: DEF_IN, DEF_OUT. The cell that the map's A_DOUT[0]
# drives, its capture register, moves to 2 um above the middle of the map's
# pin edge, inside the 7.56 um
# keep-out, which the floorplan check must report under keepouts. The map's
# LEF is read by the release's report preamble.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set map [$block findInst u_map.u_map_ram.u_macro]
if {$map eq "NULL"} {
  error "no map macro u_map.u_map_ram.u_macro"
}
set register NULL
foreach iterm [[[$map findITerm {A_DOUT[0]}] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$map getName]} {
    set register [$iterm getInst]
  }
}
if {$register eq "NULL"} {
  error "nothing reads the map's A_DOUT\[0\]"
}
set box [$map getBBox]
set dbu [$block getDefUnits]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMax] + 2 * $dbu}]
$register setLocation $x $y
write_def $::env(DEF_OUT)
