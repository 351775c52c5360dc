# ==============================================================================
# checks.tcl : macro, supply and constraint checks of the flow
# ==============================================================================

namespace eval checks {}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every macro is placed and fixed, inside the core, on the manufacturing grid
# and clear of every other macro
proc checks::macros {block} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {![llength $boxes]} {
    lappend faults "the design holds no macro"
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "checks: [expr {[llength $boxes] / 2}] macros placed legally"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance is on VDD or VSS, and each net forms one
# grid. Before placement the cells' own rails are not judged.
proc checks::supplies {block floorplanning} {
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins are not on their net, such as [lrange $faults 0 4]"
  }
  set options [expr {$floorplanning ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$options
  }
  puts "checks: supply pins and grids of VDD and VSS are connected"
}
