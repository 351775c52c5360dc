# ==============================================================================
# check_views_timing.tcl : port slacks of one corner, flat or black box
# ==============================================================================

# Environment: VIEW_SIDE (flat or model), VIEW_CORNER, VIEW_SDC, VIEW_TABLE,
# and for flat VIEW_LIBS, VIEW_NETLIST and VIEW_SPEF, for model VIEW_LIB and
# VIEW_WORK. Writes one line a port, "port NAME DIRECTION SETUP HOLD SETUP
# HOLD" (with and without reconvergence credit), and for flat one line a
# clock, "reference CLOCK EARLY LATE PIN", the arrival at the register that
# the port budgets count from.

set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$side eq "flat"} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design sfsched
  read_spef $::env(VIEW_SPEF)
} elseif {$side eq "model"} {
  read_liberty $::env(VIEW_LIB)
  set cells [get_lib_cells */sfsched]
  if {[llength $cells] != 1} {
    error "$::env(VIEW_LIB) holds [llength $cells] cells named sfsched"
  }

  # Bus bits are gathered into buses, so that the wrapper's ports carry the
  # block's port names
  set ports {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_property $pin name]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      error "pin $name of the model is $direction"
    }
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend ports $bus [list $direction $bit]
    } else {
      dict set ports $name [list [list $direction {}]]
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $ports {
    set bit_list [lsort -integer -index 1 [lsearch -all -inline -not -index 1 $bits {}]]
    if {[llength $bit_list]} {
      set range "\[[lindex $bit_list end 1]:[lindex $bit_list 0 1]\] "
    } else {
      set range ""
    }
    lappend declarations "  [lindex $bits 0 0] $range$name;"
    lappend connections "    .$name\($name\)"
  }

  file mkdir $::env(VIEW_WORK)
  set wrapper [file join $::env(VIEW_WORK) sfsched_top_$corner.v]
  set file [open $wrapper w]
  puts $file "module sfsched_top ([join [dict keys $ports] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  sfsched u_block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design sfsched_top
} else {
  error "VIEW_SIDE is '$side', not flat or model"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Port slacks and the reference arrivals
# ------------------------------------------------------------------------------

set lines {}
if {$side eq "flat"} {
  foreach clock {core_clk ring_clk} {
    set words [at_mean_arrival $clock]
    if {[lsearch $words -reference_pin] < 0} {
      error "$clock has no reference register: $words"
    }
    set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[0-9.eE+-\]+):(\[0-9.eE+-\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    lappend lines "reference $clock $early $late [get_full_name $pin]"
  }
}

# Each port's slacks with and without reconvergence credit. The flat design
# shares clock buffers between a port register and the reference register,
# which the model's arcs can't show.
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set values [list [get_property $port slack_max] [get_property $port slack_min]]
    foreach value $values {
      if {$value ne "INF" && ![string is double -strict $value]} {
        error "slack of [get_full_name $port] reads '$value'"
      }
    }
    dict set slacks [get_full_name $port] [list [get_property $port direction] {*}$values]
  }
  return $slacks
}

set with_credit [port_slacks]
set sta_crpr_enabled 0
set without_credit [port_slacks]

set count 0
foreach name [lsort [dict keys $with_credit]] {
  lappend lines "port $name [dict get $with_credit $name] [lrange [dict get $without_credit $name] 1 2]"
  incr count
}
if {$count == 0} {
  error "no ports"
}

set file [open $::env(VIEW_TABLE) w]
puts $file [join $lines \n]
close $file
puts "check_views_timing: $side $corner, $count ports written to $::env(VIEW_TABLE)"
