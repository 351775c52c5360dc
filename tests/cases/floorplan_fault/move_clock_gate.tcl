# ==============================================================================
# move_clock_gate.tcl : final layout with one clock gate far from its registers
# ==============================================================================

# Words by environment: DEF_IN, DEF_OUT. Lane 0's pipeline gate moves 400 um
# towards the die's centre line in x, which the floorplan check must report
# under clock_gates.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set gate [$block findInst u_lane0.u_pipeline_gate.u_cell]
if {$gate eq "NULL"} {
  error "no clock gate u_lane0.u_pipeline_gate.u_cell"
}
set step [expr {400 * [$block getDefUnits]}]
lassign [$gate getLocation] x y
set middle [expr {[[$block getDieArea] xMax] / 2}]
$gate setLocation [expr {$x < $middle ? $x + $step : $x - $step}] $y
write_def $::env(DEF_OUT)
