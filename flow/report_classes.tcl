# ==============================================================================
# report_classes.tcl : one mode's timing, with the failing endpoints by class
# ==============================================================================

# Words by environment: those of report_modes.tcl, whose report this writes
# first, and CLASS_REPORT, the file that takes the classes. Each class shows
# its failing endpoints, and its worst slack among the endpoints at or below
# SLACK_LIMIT (ns, default 0), so that near misses show too.

source [file join [file dirname [file normalize [info script]]] report_modes.tcl]

set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# A path's class follows its start and end pins, first match first:
#   sram_read   from an SRAM clock or data output pin
#   sram_input  into an SRAM input
#   scan_port   from scan_in or to scan_out
#   port        from or to any other port
#   clip_flag   from or to a clip flag, or a spare cell that a change took
#   lane        both ends in one predictor lane
#   argmin      from or to the argmin unit
#   other       the rest
proc module_of {name} {
  if {[regexp {^(u_[a-z]+[0-9]*)[./]} $name -> module]} { return $module }
  if {[regexp {^spare_} $name]} { return spare }
  return top
}

proc class_of {start end} {
  set start_pin [get_full_name $start]
  set end_pin [get_full_name $end]
  set start_port [expr {[string first / $start_pin] < 0}]
  set end_port [expr {[string first / $end_pin] < 0}]
  if {[string match *u_macro/A_CLK $start_pin] || [string match *u_macro/A_DOUT* $start_pin]} { return sram_read }
  if {[string match *u_macro/* $end_pin]} { return sram_input }
  if {($start_port && [string match scan_in* $start_pin]) || ($end_port && [string match scan_out* $end_pin])} {
    return scan_port
  }
  if {$start_port || $end_port} { return port }
  if {[regexp {clipped|^spare_} $start_pin] || [regexp {clipped|^spare_} $end_pin]} { return clip_flag }
  set from [module_of $start_pin]
  set to [module_of $end_pin]
  if {[string match u_lane* $from] && $from eq $to} { return lane }
  if {$from eq "u_argmin" || $to eq "u_argmin"} { return argmin }
  return other
}

# ------------------------------------------------------------------------------
# Failing endpoints by class, setup at slow and hold at fast and slow
# ------------------------------------------------------------------------------

set out [open $::env(CLASS_REPORT) w]
puts $out [format "# %s mode, classes with an endpoint at or below %.3f ns, worst path per endpoint" $::env(MODE) $limit]
foreach {corner side} {slow max fast min slow min} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 200000 \
              -endpoint_path_count 1 -slack_max $limit]
  set count [dict create]
  set failing [dict create]
  set worst [dict create]
  set path_of [dict create]
  foreach end $ends {
    set class [class_of [get_property $end startpoint] [get_property $end endpoint]]
    set slack [get_property $end slack]
    dict incr count $class
    dict incr failing $class [expr {$slack < 0.0}]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set path_of $class "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
  }
  set failed [tcl::mathop::+ 0 {*}[dict values $failing]]
  puts $out [format "\n%s %s: %d failing endpoints, %d at or below %.3f ns" $corner \
               [dict get {max setup min hold} $side] $failed [llength $ends] $limit]
  foreach class [lsort [dict keys $count]] {
    puts $out [format "  %-28s %6d failing, worst %8.3f ns  %s" $class [dict get $failing $class] \
                 [dict get $worst $class] [dict get $path_of $class]]
  }
}

# ------------------------------------------------------------------------------
# The read path of each SRAM, from its data outputs to the capture registers
# ------------------------------------------------------------------------------

puts $out "\nSRAM read paths, slow corner, worst path of each macro"
set macros [lsort [lmap cell [get_cells -hierarchical *u_macro] {get_full_name $cell}]]
foreach macro $macros {
  set ends [find_timing_paths -path_delay max -corner slow -from [get_pins $macro/A_DOUT*] \
              -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    puts $out [format "  %-32s slack %7.3f ns to %s" $macro [get_property $end slack] \
                 [get_full_name [get_property $end endpoint]]]
  }
}
close $out

foreach macro $macros {
  report_checks -path_delay max -corner slow -from [get_pins $macro/A_DOUT*] -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 >> $::env(CLASS_REPORT)
}
