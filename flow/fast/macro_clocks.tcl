# ==============================================================================
# macro_clocks.tcl : earlier clocks for the SRAMs of the fast grade
# ==============================================================================

# The tree builder balances each SRAM's clock pin with the registers, so the
# macro launches its read data as late as its capture registers are clocked,
# and the read path (the macro's clock to output of about 5.4 ns at the slow
# corner, with the late derate) leaves nothing at 6.0 ns. The SRAM inputs have
# several nanoseconds to spare, and their hold gains from an earlier macro
# clock.
#
# advance moves each macro's clock pin up its own branch of the built tree,
# one buffer at a time, until the read path has the margin asked for. Each
# step connects the pin to the input net of the buffer that drove it, and a
# buffer left without a load is removed. Only buffers are passed, never an
# inverter, so the clock keeps its sense; a branch whose next driver would
# exceed the fanout limit stops there. Every object is found by query: the
# macros as the instances of the SRAM master, their capture registers as the
# endpoints of the read paths.

namespace eval macro_clocks {
  variable sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
  variable fanout_limit 8
  variable most_steps 4
  variable slew_limit 0.1
  variable strong_buffer sg13g2_buf_8
}

# Worst setup slack and the mean clock arrival of the capture registers of
# one macro, at the slow corner
proc macro_clocks::read_path {name} {
  set ends [find_timing_paths -path_delay max -corner slow -from [get_pins $name/A_DOUT*] \
              -group_path_count 100 -endpoint_path_count 1]
  set worst 1e9
  set arrivals {}
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
    set flop [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
    lappend arrivals [get_property [get_pins $flop/CLK] arrival_max_rise]
  }
  set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
  return [list $worst $mean [llength $arrivals]]
}

# Worst setup slack into the macro's inputs, and worst hold slack at its
# capture registers, over the corners loaded
proc macro_clocks::side_slacks {name} {
  set inputs [get_pins [list $name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN]]
  set ends [find_timing_paths -path_delay max -corner slow -to $inputs -group_path_count 1 -endpoint_path_count 1]
  set input_setup [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
  set ends [find_timing_paths -path_delay min -from [get_pins $name/A_DOUT*] \
              -group_path_count 1 -endpoint_path_count 1]
  set capture_hold [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
  return [list $input_setup $capture_hold]
}

proc macro_clocks::clock_arrival {name} {
  return [get_property [get_pins $name/A_CLK] arrival_max_rise]
}

proc macro_clocks::clock_slew {name} {
  return [get_property [get_pins $name/A_CLK] slew_max_rise]
}

# Manhattan distance in um from the driver of the clock pin's net to the pin
proc macro_clocks::driver_distance {block iterm} {
  set driver [driver [$iterm getNet]]
  if {$driver eq ""} { return 0.0 }
  lassign [[$driver getInst] getLocation] x y
  set box [$iterm getBBox]
  set units [[$block getDataBase] getDbuPerMicron]
  return [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($units)}]
}

# A branch that ends on a weak buffer far from the macro gives the clock pin a
# slow edge. Its driver is then made the strong buffer, which also drives its
# other loads earlier, before repair sees them.
proc macro_clocks::strengthen {block iterm} {
  variable strong_buffer
  set driver [driver [$iterm getNet]]
  if {$driver eq ""} { return "" }
  set buffer [$driver getInst]
  set master [[$buffer getMaster] getName]
  if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size] || $size >= 8} { return "" }
  $buffer swapMaster [[$block getDataBase] findMaster $strong_buffer]
  return "[$buffer getName] $master to $strong_buffer"
}

# The driver of a net, as an iterm, or "" for a port or no driver
proc macro_clocks::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc macro_clocks::load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# One step up the branch: returns the removed buffer's name, the name of the
# buffer that now drives the pin, or "" when the branch can't go further
proc macro_clocks::step {block iterm} {
  variable fanout_limit
  set net [$iterm getNet]
  set driver [driver $net]
  if {$driver eq ""} { return "" }
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { return "" }
  set input [$buffer findITerm A]
  set parent [$input getNet]
  set parent_driver [driver $parent]
  if {$parent_driver eq ""} { return "" }
  set alone [expr {[load_count $net] == 1}]
  if {!$alone && [load_count $parent] + 1 > $fanout_limit} { return "" }
  $iterm disconnect
  $iterm connect $parent
  if {$alone} {
    set name [$buffer getName]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    return "removed $name"
  }
  return "joined [[$parent_driver getInst] getName]"
}

proc macro_clocks::advance {block margin report} {
  variable sram_master
  variable most_steps
  set out [open $report w]
  puts $out [format "# SRAM clock advance, read-path margin asked %.3f ns, slow corner, placement wires" $margin]
  puts $out [format "%-30s %8s %8s %8s %8s %8s %8s %8s %8s %8s  %s" macro "clk_ns" "capt_ns" "adv_ns" "read_ns" \
               "in_ns" "hold_ns" "slew_ns" "wire_um" steps branch]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend macros [$inst getName] }
  }
  foreach name [lsort $macros] {
    set iterm [[$block findInst $name] findITerm A_CLK]
    lassign [read_path $name] slack capture count
    set clock [clock_arrival $name]
    lassign [side_slacks $name] input_setup capture_hold
    puts $out [format "%-30s %8.3f %8.3f %8.3f %8.3f %8s %8s %8.3f %8.1f %8s  %s" $name $clock $capture \
                 [expr {$capture - $clock}] $slack $input_setup $capture_hold [clock_slew $name] \
                 [driver_distance $block $iterm] before [[$iterm getNet] getName]]
    set steps {}
    while {$slack < $margin && [llength $steps] < $most_steps} {
      set done [step $block $iterm]
      if {$done eq ""} { break }
      lappend steps $done
      estimate_parasitics -placement
      lassign [read_path $name] slack capture count
    }
    variable slew_limit
    if {[clock_slew $name] > $slew_limit} {
      set done [strengthen $block $iterm]
      if {$done ne ""} {
        lappend steps "sized $done"
        estimate_parasitics -placement
        lassign [read_path $name] slack capture count
      }
    }
    set clock [clock_arrival $name]
    lassign [side_slacks $name] input_setup capture_hold
    set count [llength [lsearch -all -not $steps sized*]]
    puts $out [format "%-30s %8.3f %8.3f %8.3f %8.3f %8s %8s %8.3f %8.1f %8d  %s" $name $clock $capture \
                 [expr {$capture - $clock}] $slack $input_setup $capture_hold [clock_slew $name] \
                 [driver_distance $block $iterm] $count [join [concat [list [[$iterm getNet] getName]] $steps] ", "]]
    if {$slack < $margin} {
      puts $out [format "%-30s short of the margin by %.3f ns after %d steps, left to repair" $name \
                   [expr {$margin - $slack}] $count]
    }
  }
  close $out
}
