# ==============================================================================
# check_constraints.tcl : one mode's constraints on the placed layout
# ==============================================================================

# Words by environment: ODB (placed database), SDC (the mode's file), MODE.
# Fails on a query that matches nothing, an unconstrained endpoint, an
# unclocked register, a loop, a port without a delay, or, outside the flow's
# own constraints, a register that two clocks reach.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)

# ------------------------------------------------------------------------------
# Queries that match nothing
# ------------------------------------------------------------------------------

set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::real_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [real_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY [lrange $args end end]"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::real_$query ::$query
}

# ------------------------------------------------------------------------------
# Gaps
# ------------------------------------------------------------------------------

set report [file rootname $::env(ODB)]_$::env(MODE)_setup.txt
set checks {-no_clock -loops -generated_clocks -no_output_delay}
if {$::env(MODE) ne "flow"} {
  lappend checks -multiple_clock
}
check_setup -verbose {*}$checks > $report
set file [open $report]
set gaps [string trim [read $file]]
close $file

# An endpoint that only a set_max_delay from an unclocked input reaches counts
# as unconstrained to check_setup, though its path is timed
check_setup -verbose -unconstrained_endpoints > $report.endpoints
set file [open $report.endpoints]
set open_ends {}
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} continue
  set end [get_pins -quiet $name]
  if {![llength $end]} {
    set end [get_ports -quiet $name]
  }
  if {![llength $end] || ![llength [find_timing_paths -to $end -path_delay max]]} {
    lappend open_ends $name
  }
}
close $file
if {[llength $open_ends]} {
  append gaps "\n[llength $open_ends] unconstrained endpoints:\n  [join [lrange $open_ends 0 19] "\n  "]"
}
set gaps [string trim $gaps]

set failed 0
if {[llength $::unmatched]} {
  puts "FAIL $::env(MODE): queries match nothing: [join $::unmatched {; }]"
  set failed 1
}
if {$gaps ne ""} {
  puts "FAIL $::env(MODE): check_setup found gaps (see $report):"
  puts [join [lrange [split $gaps \n] 0 20] \n]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS $::env(MODE): every query matches and check_setup is clean"
