# ==============================================================================
# report_eco.tcl : slack of the clip flag's nets and taps
# ==============================================================================

# Words by environment: ODB, SPEF, SDC, TAPS and REPORT. The layout may be a
# release 1.0 base, whose new nets are then reported as missing.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ODB)
source $platform/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source $::env(TAPS)

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

set nets {}
foreach {bank taps} $eco_banks {
  foreach kind {charge_carry shot_carry record_valid clear_valid core_reset} {
    lappend nets [lindex [dict get $taps $kind] 0]
  }
}
foreach kind {pick_valid word_bit test_mode} {
  lappend nets [lindex [dict get $eco_shared $kind] 0]
}
foreach net [get_nets -quiet eco_*] {
  lappend nets [get_full_name $net]
}

proc format_slack {slack} {
  if {$slack eq "nan"} {
    return "none"
  }
  return [format %.3f $slack]
}

proc worst_slack_through {net side corner} {
  set path [lindex [find_timing_paths -through $net -path_delay $side -corner $corner] 0]
  if {$path eq ""} {
    return nan
  }
  return [get_property $path slack]
}

# Worst setup at the slow corner and worst hold at the fast corner of the
# paths through each net, with its loads and wire capacitance
set out [open $::env(REPORT) w]
puts $out [format "%-34s %5s %10s %12s %11s" Net Loads "Wire (fF)" "Setup (ns)" "Hold (ns)"]
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $out [format "%-34s missing" $name]
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set wire [expr {[$net wire_capacitance [sta::find_corner slow] max] * 1e15}]
  set setup [worst_slack_through $net max slow]
  set hold [worst_slack_through $net min fast]
  puts $out [format "%-34s %5d %10.1f %12s %11s" $name $loads $wire [format_slack $setup] [format_slack $hold]]
}
puts $out ""
close $out

# The changed layout's worst paths through the word bit and into the flags
if {[get_nets -quiet eco_word_bit25] ne ""} {
  report_checks -through [get_nets eco_word_bit25] -path_delay max -corner slow -fields {fanout capacitance slew} \
    -digits 3 >> $::env(REPORT)
  report_checks -to [get_pins spare_*_sdfrbpq_1_0/D] -group_path_count 4 -path_delay max -corner slow \
    -fields {fanout capacitance slew} -digits 3 >> $::env(REPORT)
  report_checks -to [get_pins spare_*_sdfrbpq_1_0/D] -group_path_count 4 -path_delay min -corner fast \
    -digits 3 >> $::env(REPORT)
}
