# ==============================================================================
# clock_checks.tcl : clock nets without buffers and SRAM clock arrivals
# ==============================================================================

namespace eval clock_checks {}

proc clock_checks::is_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  expr {([$master isBlock] && $pin eq "A_CLK") || (![$master isBlock] && [$master isSequential] && $pin eq "CLK")}
}

proc clock_checks::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# ------------------------------------------------------------------------------
# Nets without a tree
# ------------------------------------------------------------------------------

# A net that reaches register or SRAM clock pins straight from a port, the
# clock mux or a clock gate
proc clock_checks::bare_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[is_clock_pin $iterm]} {
        incr sinks
      }
    }
    if {!$sinks} continue
    set driver [driver $net]
    if {$driver ne {} && [string match -nocase *buf* [[[$driver getInst] getMaster] getName]]} continue
    if {$driver ne {} && [string match -nocase *inv* [[[$driver getInst] getMaster] getName]]} continue
    lappend found $net
  }
  return $found
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Clock nets over the fanout limit, nets still without a buffer, and each
# SRAM's clock arrival against the mean register arrival
proc clock_checks::report {block} {
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver [driver $net]
    if {$driver eq {}} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 8 && [llength [lmap iterm [$net getITerms] { if {[is_clock_pin $iterm]} { set iterm } else continue }]]} {
      lappend over "[$net getName] ($loads)"
    }
  }
  puts "clock nets over a fanout of 8: [llength $over] [lrange $over 0 9]"
  puts "clock nets without a buffer: [lmap net [bare_nets $block] { $net getName }]"

  set sample {}
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && [$inst findITerm CLK] ne "NULL" && [incr index] % 20 == 0} {
      lappend sample [get_pins [$inst getName]/CLK]
    }
  }
  set corners [lmap scene [sta::scenes] { $scene name }]
  foreach corner $corners {
    set times [lmap pin $sample { arrival $pin $corner }]
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set spans $corner [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts "register clock arrivals (every 20th register): [dict map {corner span} $spans { format {%.3f to %.3f ns, mean %.3f} {*}$span [dict get $means $corner] }]"

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set line [format "%-32s" [$inst getName]]
    foreach corner $corners {
      set time [arrival [get_pins [$inst getName]/A_CLK] $corner]
      append line [format "  %s %.3f ns (%+.3f from the mean)" $corner $time [expr {$time - [dict get $means $corner]}]]
    }
    puts $line
  }
}

# Latest rising arrival of core_clk at a pin at one corner, in ns
proc clock_checks::arrival {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r \S+:(\S+)} $report -> late]} {
    error "no rising core_clk arrival at [get_full_name $pin]"
  }
  return $late
}
