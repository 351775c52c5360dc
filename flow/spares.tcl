# ==============================================================================
# spares.tcl : spare-cell scheme and its placement
# ==============================================================================

# Each group holds the cells below with every input tied and every output
# open, so that a later fix can be made in the metal layers alone. The flop's
# clock pin joins core_clk, so the tree builder gives it a leaf like any other
# register. The floorplan check reads the same scheme.

namespace eval spares {
  variable prefix spare_
  variable columns 8
  variable rows 3
  variable group {
    sg13g2_inv_2      2
    sg13g2_nand2_1    1
    sg13g2_nor2_1     1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_a22oi_1    1
    sg13g2_mux2_1     1
    sg13g2_buf_2      1
    sg13g2_sdfrbpq_1  2
  }
  variable tied_high {RESET_B}
  variable tie_fanout 8
}

# ------------------------------------------------------------------------------
# Band and grid
# ------------------------------------------------------------------------------

# The band runs across the core between the two SRAM rows, each row found as
# the macros that touch the core's south or north edge
proc spares::band {block} {
  set core [$block getCoreArea]
  set south [$core yMin]
  set north [$core yMax]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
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

# The row whose middle lies nearest to a height
proc spares::row_at {block y} {
  set best {}
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set found $row
    }
  }
  return $found
}

# The gap of each SRAM row, as a grid point in the middle of the widest space
# between its macros. The ring lies in the north gap, and the reset and scan
# port registers in the south gap, both beyond the band's grid.
proc spares::gaps {block} {
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set points {}
  foreach side {north south} {
    set boxes {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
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
# Groups
# ------------------------------------------------------------------------------

proc spares::place {block} {
  variable prefix
  variable columns
  variable rows
  variable group
  variable tied_high
  variable tie_fanout

  set db [ord::get_db]
  foreach name [concat [dict keys $group] sg13g2_tielo sg13g2_tiehi] {
    if {[$db findMaster $name] eq "NULL"} {
      error "spares: no master $name"
    }
  }
  set clock [$block findNet core_clk]
  if {$clock eq "NULL"} {
    error "spares: no core_clk net"
  }

  # Cells already placed stay where they are while the spares are legalized
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }

  lassign [band $block] x0 y0 x1 y1
  set points {}
  for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points r${row_index}c${column} \
        [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row_index + 0.5) * ($y1 - $y0) / $rows}]
    }
  }
  foreach {side point} [gaps $block] {
    lappend points gap_$side {*}$point
  }

  set count 0
  foreach {name x y} $points {
    set tag $prefix${name}_
    set row [row_at $block $y]
    set site [[$row getSite] getWidth]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y

    # Cells of the group side by side along the row, from the grid point
    set cursor [expr {$row_x + (int($x - $row_x) / $site) * $site}]
    set low_pins {}
    set high_pins {}
    set flops {}
    set members {}
    dict for {master_name number} $group {
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $number} {incr index} {
        set kind [regsub {^sg13g2_} $master_name {}]
        set inst [odb::dbInst_create $block $master $tag$kind\_$index]
        $inst setOrient $orient
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [$master getWidth]}]
        incr count
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set pin [[$iterm getMTerm] getName]
          if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} {
            $iterm connect $clock
            lappend flops $inst
          } elseif {$pin in $tied_high} {
            lappend high_pins $iterm
          } else {
            lappend low_pins $iterm
          }
        }
        lappend members $inst
      }
    }

    # Ties of the group, each within the kit's fanout limit
    foreach {kind pins} [list tielo $low_pins tiehi $high_pins] {
      set output [dict get {tielo L_LO tiehi L_HI} $kind]
      set master [$db findMaster sg13g2_$kind]
      for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
        set index [expr {$first / $tie_fanout}]
        set tie [odb::dbInst_create $block $master $tag$kind\_$index]
        $tie setOrient $orient
        $tie setLocation $cursor $row_y
        $tie setPlacementStatus PLACED
        set cursor [expr {$cursor + [$master getWidth]}]
        incr count
        set net [odb::dbNet_create $block $tag${kind}_net_$index]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
          $iterm connect $net
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
      }
    }

    # Repair must leave the spares as they are, but the tree builder needs
    # the flop free
    foreach inst $members {
      if {$inst ni $flops} {
        $inst setDoNotTouch 1
      }
    }
  }

  # Spares and their ties join the supplies, and only they move to legal sites
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $count
}
