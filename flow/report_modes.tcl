# ==============================================================================
# report_modes.tcl : one mode's timing behind the clock tree
# ==============================================================================

# Words by environment: ODB, SDC, MODE, REPORT, and WIRES, which is placement,
# global_routing or a SPEF file of the routed layout

set script_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ODB)
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

proc load_wires {} {
  switch -- $::env(WIRES) {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      set ::env(MIN_ROUTING_LAYER) Metal2
      set ::env(MAX_ROUTING_LAYER) Metal5
      source [file join $::script_dir fastroute.tcl]
      global_route -allow_congestion
      estimate_parasitics -global_routing
    }
    default {
      read_spef $::env(WIRES)
    }
  }
}

# The constraints place port delays against the mean register arrival, which
# needs the wires; a SPEF is read again after them because a later set_load
# is not timed until then
load_wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(WIRES) ni {placement global_routing}} {
  read_spef $::env(WIRES)
}

# ------------------------------------------------------------------------------
# Summary and paths
# ------------------------------------------------------------------------------

set out [open $::env(REPORT) w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $out [format "%-7s %-5s %-5s worst slack %8.3f ns, total negative %10.3f ns" $::env(MODE) $corner \
      [dict get {max setup min hold} $side] [sta::worst_slack -corner $corner -$side] \
      [sta::total_negative_slack -corner $corner -$side]]
  }
}
close $out

report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3 >> $::env(REPORT)
report_checks -corner fast -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 3 >> $::env(REPORT)
report_checks -corner slow -path_delay min -group_path_count 3 -digits 3 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
