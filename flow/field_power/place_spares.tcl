# ==============================================================================
# place_spares.tcl : spare cells with the map in the band
# ==============================================================================

# The scheme's band and gaps would count the map as part of the south SRAM
# row and move every group. They are found here from the row macros alone,
# those on the core's south edge or within a row of its north edge.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir spares.tcl]

proc spares::row_macros {block} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin] || [$core yMax] - [$box yMax] < $row_height} {
      lappend found $inst
    }
  }
  return $found
}

proc spares::band {block} {
  set core [$block getCoreArea]
  set south [$core yMin]
  set north [$core yMax]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [row_macros $block] {
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set south [expr {max($south, [$box yMax])}]
    } else {
      set north [expr {min($north, [$box yMin])}]
    }
  }
  if {$south == [$core yMin] || $north == [$core yMax]} {
    error "spares: no SRAM row found on both sides of the band"
  }
  return [list [$core xMin] $south [$core xMax] $north]
}

proc spares::gaps {block} {
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set points {}
  foreach side {north south} {
    set boxes {}
    foreach inst [row_macros $block] {
      set box [$inst getBBox]
      if {($side eq "north") == ([$box yMin] > $middle)} {
        lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
    set boxes [lsort -integer -index 0 $boxes]
    set widest 0
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lassign [lindex $boxes [expr {$index - 1}]] - left_edge y0 y1
      lassign [lindex $boxes $index] right_edge
      if {$right_edge - $left_edge > $widest} {
        set widest [expr {$right_edge - $left_edge}]
        set point [list [expr {($left_edge + $right_edge) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
    if {!$widest} {
      error "spares: no gap in the $side SRAM row"
    }
    lappend points [string index $side 0] $point
  }
  return $points
}

# ------------------------------------------------------------------------------
# Groups and checks
# ------------------------------------------------------------------------------

set spare_count [spares::place [ord::get_db_block]]
puts "spares: $spare_count cells in [expr {$spares::columns * $spares::rows + 2}] groups"
check_placement -verbose

source [file join $flow_dir place_checks.tcl]
