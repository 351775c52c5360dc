# ==============================================================================
# lift_signal_wire.tcl : routed layout with one signal wire on TopMetal1
# ==============================================================================

# Words by environment: DEF_IN, DEF_OUT. The wiring of the chg_ready net is
# replaced by one segment on TopMetal1, above the flow's highest signal
# layer, which the floorplan check must report under routing_layers.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set net [$block findNet chg_ready]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "lift_signal_wire: chg_ready has no wire to lift"
}
set box [[lindex [[$block findBTerm chg_ready] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x - 20000}] $y
$encoder end
write_def $::env(DEF_OUT)
