# ==============================================================================
# ties.tcl : tie cells shared between nearby loads
# ==============================================================================

namespace eval ties {
  variable column_width 40.0
  variable longest_run 80.0
}

# ------------------------------------------------------------------------------
# Sharing after global placement
# ------------------------------------------------------------------------------

# The floorplan gives every load its own tie cell, so that global placement
# puts each tie beside its load. The ties of one kind are then taken in
# columns, in serpentine order, and each run of neighbours with up to
# max_fanout loads in all moves onto the tie in its middle. A run ends where
# the next tie lies more than longest_run away along the column. Ties of ports
# are left alone. The kept ties and their nets are marked dont_touch, because
# repair_design would otherwise give each SRAM input its own tie again.
proc ties::share {block max_fanout} {
  variable column_width
  variable longest_run
  set dbu [$block getDefUnits]

  set units {}
  set before 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} continue
    incr before
    set net {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq {} || [llength [$net getBTerms]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($column_width * $dbu))}]
    set along [expr {$column % 2 ? -$y : $y}]
    dict lappend units $master [list $column $along [$inst getName] $inst $net $loads $y]
  }

  set removed 0
  set kept {}
  dict for {master members} $units {
    set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $members]]]
    set runs {}
    set run {}
    set run_loads 0
    foreach unit $order {
      lassign $unit column along name inst net loads y
      if {[llength $run]} {
        lassign [lindex $run 0] first_column - - - - - first_y
        if {$run_loads + $loads > $max_fanout || $column != $first_column ||
            abs($y - $first_y) > $longest_run * $dbu} {
          lappend runs $run
          set run {}
          set run_loads 0
        }
      }
      lappend run $unit
      incr run_loads $loads
    }
    if {[llength $run]} {
      lappend runs $run
    }

    foreach run $runs {
      set keeper [lindex $run [expr {[llength $run] / 2}]]
      set keeper_net [lindex $keeper 4]
      lappend kept [lindex $keeper 3] $keeper_net
      foreach unit $run {
        if {$unit eq $keeper} continue
        lassign $unit - - - inst net
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst} continue
          $iterm disconnect
          $iterm connect $keeper_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "ties: $before tie cells, [expr {$before - $removed}] left after sharing up to $max_fanout loads each"
}
