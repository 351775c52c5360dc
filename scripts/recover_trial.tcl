# ==============================================================================
# recover_trial.tcl : trial of area recovery on the placed c0
# ==============================================================================

# Words by environment: ODB (a placed layout), REPORT. Cells with setup
# slack to spare are sized down with the placement's wires, and the area,
# the worst slack and a vectorless power figure are reported before and
# after. Nothing is written back: the trial only prices the recovery.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::env(PLATFORM_DIR) $platform
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ODB)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow fast corner_rc.tcl]
read_sdc $::env(SDC)
estimate_parasitics -placement

# The block's registers toggle their data about once in ten cycles on the
# workload, which is close enough for a comparison of two placements
set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1

proc figures {label} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr count
  }
  set power [lindex [sta::design_power [sta::find_corner slow]] 3]
  format "%-8s cells %6d  area %10.0f um2  setup slack %7.3f ns  hold slack %7.3f ns  power %7.2f mW (slow corner, activity 0.1)" \
    $label $count $area [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] [expr {$power * 1e3}]
}

set report [open $::env(REPORT) w]
puts $report [figures before]

# ------------------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------------------

repair_timing -recover_power 100 -setup_margin 0.3 -match_cell_footprint
detailed_placement
estimate_parasitics -placement
puts $report [figures after]
close $report
