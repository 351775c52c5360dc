# ==============================================================================
# report_timing.tcl : placed timing at the slow and fast corners
# ==============================================================================

# Words by environment: ODB (placed database), SDC, REPORT (file to write).
# Wires are estimated from the placement, clocks are ideal.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORT) w]
foreach {corner side} {slow max fast min} {
  puts $out [format "%-5s %-5s worst slack %8.3f ns, total negative %10.3f ns" $corner \
    [dict get {max setup min hold} $side] [sta::worst_slack -corner $corner -$side] \
    [sta::total_negative_slack -corner $corner -$side]]
}
close $out

foreach group {core_clk ring_clk} {
  report_checks -corner slow -path_delay max -path_group $group -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 3 >> $::env(REPORT)
}
report_checks -corner slow -path_delay max -format end -group_path_count 30 >> $::env(REPORT)
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORT)
