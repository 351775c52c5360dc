# ==============================================================================
# clock_gates.tcl : clock gates held at their registers' centroid
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] low_power clock_gates.tcl]

namespace eval held_gates {}

# ------------------------------------------------------------------------------
# Placement status
# ------------------------------------------------------------------------------

# Each gate is made FIRM once it stands at its registers' centroid, so that
# the tree builder, the repairs and detailed placement leave it there. The tree
# builder otherwise moves gates as it builds the tree, and took release 1.3's
# ring shift gate in b0 388 um off the centroid of its 1,456 registers.
proc held_gates::hold {block} {
  foreach gate [clock_gates::all $block] {
    $gate setPlacementStatus FIRM
  }
}

proc held_gates::release {block} {
  foreach gate [clock_gates::all $block] {
    $gate setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Distance report
# ------------------------------------------------------------------------------

# Registers behind a gate, through the buffers and inverters of the tree
proc held_gates::registers {gate} {
  set registers {}
  set net [[$gate findITerm GCLK] getNet]
  set pending [expr {$net eq "NULL" ? {} : [list $net]}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Manhattan distance between cell centres, as the floorplan check measures it
proc held_gates::report {block report} {
  set units [expr {double([$block getDefUnits])}]
  set out [open $report w]
  puts $out [format "%-40s %9s %10s %10s %12s %12s %11s %7s" \
    gate registers x_um y_um centroid_x centroid_y distance_um status]
  set worst 0.0
  set worst_name {}
  set gates [clock_gates::all $block]
  foreach gate $gates {
    set registers [registers $gate]
    if {![llength $registers]} {
      puts $out [format "%-40s %9d" [$gate getName] 0]
      continue
    }
    set x 0.0
    set y 0.0
    foreach register $registers {
      lassign [clock_gates::centre $register] register_x register_y
      set x [expr {$x + $register_x}]
      set y [expr {$y + $register_y}]
    }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    lassign [clock_gates::centre $gate] gate_x gate_y
    set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / $units}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name [$gate getName]
    }
    puts $out [format "%-40s %9d %10.2f %10.2f %12.2f %12.2f %11.1f %7s" [$gate getName] [llength $registers] \
      [expr {$gate_x / $units}] [expr {$gate_y / $units}] [expr {$x / $units}] [expr {$y / $units}] \
      $distance [$gate getPlacementStatus]]
  }
  set summary [format "clock gates: %d, largest distance from their registers' centroid %.1f um (%s)" \
    [llength $gates] $worst $worst_name]
  puts $out $summary
  close $out
  puts $summary
}
