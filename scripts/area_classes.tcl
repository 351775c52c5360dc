# ==============================================================================
# area_classes.tcl : standard-cell area of a layout by class
# ==============================================================================

# Run by openroad -exit with DEF naming a placed or routed layout, and REV, if
# set, naming its revision in the heading. A cell that no class takes, or that
# two classes take, ends the run with exit 1 and no table.

if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
  puts stderr "area_classes: no readable DEF in \$DEF"
  exit 1
}
set rev [expr {[info exists ::env(REV)] ? $::env(REV) : ""}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_def $::env(DEF)

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow spares.tcl]
source [file join $flow low_power clock_gates.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ------------------------------------------------------------------------------
# Steps and classes
# ------------------------------------------------------------------------------

# The step that made a cell, from the name it gave. Design cells carry the
# synthesis names, the RTL's instance paths and the scan stitch's output gates.
# The repair inside timing-driven global placement names its buffers rebuffer
# too, and repair_timing rebuilds cones of logic as remap cells. Both count as
# timing repair, although remap cells are logic gates.
set steps {
  {^_\d+_$|^u_\w+\.|^scan_out_gate_\d+$}  design
  {^(fanout|load_slew|max_cap|wire)\d+$}  repair_design
  {^(rebuffer|remap)\d+$}                 repair_timing
  {^hold\d+$}                             hold_repair
  {^(clkbuf_|clock_leaf)}                 clock_tree
  {^(input|output)\d+$}                   buffer_ports
  {^port_diode_}                          port_diodes
  {^ANTENNA_}                             repair_antennas
}

# Rows in print order: title, whether the row shows when empty, and the
# rule. The ring's test clock mux is a design cell and stays in logic,
# although it drives a clock net. The kit has no well tap or end cap, so the
# taps row stays empty on these layouts.
set classes {
  "logic"                                1 {$step eq "design" && !$register && !$gate && !$tie}
  "flip-flops"                           1 {$register && !$spare}
  "clock gates"                          1 {$gate}
  "fanout repair buffers and inverters"  1 {$step eq "repair_design" && $repeater}
  "timing repair"                        1 {$step eq "repair_timing" && !$register}
  "hold buffers"                         1 {$step eq "hold_repair" && $repeater}
  "clock tree"                           1 {$step eq "clock_tree" && $repeater && $clock}
  "spares"                               1 {$spare}
  "taps"                                 1 {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]}
  "ties"                                 1 {$tie && !$spare}
  "port buffers"                         0 {$step eq "buffer_ports" && $repeater}
  "antenna diodes"                       0 {$step in {port_diodes repair_antennas} && $type eq "CORE_ANTENNACELL"}
}

# ------------------------------------------------------------------------------
# Cell facts
# ------------------------------------------------------------------------------

set registers {}
foreach register [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $register] getName] 1
}

set repeaters {}
proc is_repeater {cell} {
  if {![dict exists $::repeaters $cell]} {
    set lib_cell [get_lib_cells -quiet $cell]
    dict set ::repeaters $cell [expr {[llength $lib_cell] &&
      ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
  }
  dict get $::repeaters $cell
}

# Every class whose rule holds for a cell
proc classes_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set step {}
  foreach {pattern found} $::steps {
    if {[regexp $pattern $name]} {
      set step $found
      break
    }
  }
  set register [dict exists $::registers $name]
  set gate [expr {$cell eq $clock_gates::master}]
  set tie [string match sg13g2_tie* $cell]
  set spare [string match $spares::prefix* $name]
  set repeater [is_repeater $cell]
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
  }
  set found {}
  foreach {title shown rule} $::classes {
    if $rule {
      lappend found $title
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

foreach {title shown rule} $classes {
  dict set count $title 0
  dict set area $title 0.0
}
set fill_count 0
set fill_area 0.0
set fill_masters {}
set macro_area 0.0
set macro_masters {}

# Master facts are read once each, since fill makes up most instances
set kinds {}
set cells_read 0
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $kinds $master]} {
    dict set kinds $master [list [expr {[$master isBlock] ? "macro" : [$master isFiller] ? "fill" : "cell"}] \
      [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  }
  lassign [dict get $kinds $master] kind cell_area
  if {$kind eq "macro"} {
    dict incr macro_masters [$master getName]
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {$kind eq "fill"} {
    incr fill_count
    dict incr fill_masters [$master getName]
    set fill_area [expr {$fill_area + $cell_area}]
    continue
  }
  incr cells_read
  set found [classes_of $inst]
  if {[llength $found] != 1} {
    set where [expr {[llength $found] ? "falls in [join $found { and }]" : "falls in no class"}]
    lappend faults "[$inst getName] ([$master getName]) $where"
    continue
  }
  set title [lindex $found 0]
  dict incr count $title
  dict set area $title [expr {[dict get $area $title] + $cell_area}]
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts stderr "area_classes: $fault"
  }
  puts stderr "area_classes: FAIL, [llength $faults] of $cells_read cells not in exactly one class"
  exit 1
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set cells 0
set total 0.0
foreach {title shown rule} $classes {
  incr cells [dict get $count $title]
  set total [expr {$total + [dict get $area $title]}]
}

puts "area_classes: [file tail $::env(DEF)][expr {$rev ne "" ? " of $rev" : ""}], design [$block getName]"
puts [format "%-38s %8s %12s %8s" Class Cells "Area (um2)" Share]
foreach {title shown rule} $classes {
  if {!$shown && ![dict get $count $title]} continue
  puts [format "%-38s %8d %12.1f %7.2f%%" $title [dict get $count $title] [dict get $area $title] \
    [expr {$total > 0 ? 100.0 * [dict get $area $title] / $total : 0.0}]]
}
puts [format "%-38s %8d %12.1f %7.2f%%" "standard cells" $cells $total 100.0]

proc by_master {masters} {
  join [lmap {name number} $masters { string cat "$number $name" }] {, }
}
puts [expr {$fill_count ? [format "Fill left out: %d cells (%s), %.1f um2" $fill_count [by_master $fill_masters] $fill_area] :
  "Fill left out: none"}]
puts [expr {[dict size $macro_masters] ? [format "Macros left out: %s, %.1f um2" [by_master $macro_masters] $macro_area] :
  "Macros left out: none"}]
