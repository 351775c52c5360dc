# ==============================================================================
# report_density.tcl : placed cell density map of the core
# ==============================================================================

# Words by environment: DEF, REPORT. Density is standard-cell area over the
# free area of each bin, the macros and their keep-outs taken out. Fill cells
# do not count. The map prints north at the top, in percent, with "--" for a
# bin that the macros cover.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set columns 20
set rows 20
set halo_x [expr {round(5.04 * $dbu)}]
set halo_y [expr {round(7.56 * $dbu)}]

proc overlap {a0 a1 b0 b1} {
  expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

# ------------------------------------------------------------------------------
# Bins and blocked area
# ------------------------------------------------------------------------------

set x0 [$core xMin]
set y0 [$core yMin]
set bin_width [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $rows}]
source [file join [file dirname [file normalize [info script]]] spares.tcl]
lassign [spares::band $block] - macro_south - macro_north
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocks [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

proc free_area {left bottom right top} {
  set area [expr {double($right - $left) * ($top - $bottom)}]
  foreach box $::blocks {
    lassign $box bx0 by0 bx1 by1
    set area [expr {$area - double([overlap $left $right $bx0 $bx1]) * [overlap $bottom $top $by0 $by1]}]
  }
  return $area
}

# ------------------------------------------------------------------------------
# Cell area by bin and by region
# ------------------------------------------------------------------------------

# Regions: the band between the SRAM rows, a strip of 50 um along each row's
# pin edge, and the centre column between the inner macros, whose gaps hold
# the port registers of the north and south pins
set strip [expr {50 * $dbu}]
set regions [dict create \
  core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
  band [list [$core xMin] $macro_south [$core xMax] $macro_north] \
  south_pin_edge [list [$core xMin] $macro_south [$core xMax] [expr {$macro_south + $strip}]] \
  north_pin_edge [list [$core xMin] [expr {$macro_north - $strip}] [$core xMax] $macro_north]]

set gap_left [$core xMin]
set gap_right [$core xMax]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $centre_x} {
    set gap_left [expr {max($gap_left, [$box xMax])}]
  } elseif {[$box xMin] >= $centre_x} {
    set gap_right [expr {min($gap_right, [$box xMin])}]
  }
}
dict set regions centre [list $gap_left [$core yMin] $gap_right [$core yMax]]

set cell_area [dict create]
dict for {name box} $regions {
  dict set cell_area $name 0.0
}
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match *fill* [$master getName]]} continue
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set column [expr {min($columns - 1, int((([$box xMin] + [$box xMax]) / 2.0 - $x0) / $bin_width))}]
  set row [expr {min($rows - 1, int((([$box yMin] + [$box yMax]) / 2.0 - $y0) / $bin_height))}]
  dict set bins $column,$row [expr {([dict exists $bins $column,$row] ? [dict get $bins $column,$row] : 0.0) + $area}]
  dict for {name region} $regions {
    lassign $region left bottom right top
    set part [expr {double([overlap [$box xMin] [$box xMax] $left $right]) * [overlap [$box yMin] [$box yMax] $bottom $top]}]
    if {$part > 0} {
      dict set cell_area $name [expr {[dict get $cell_area $name] + $part}]
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(REPORT) w]
set um2 [expr {double($dbu) * $dbu}]
puts $report [format "bins of %.1f x %.1f um, standard cells over free area, fill left out" \
  [expr {$bin_width / $dbu}] [expr {$bin_height / $dbu}]]
set peak 0.0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%7.1f |" [expr {($y0 + $row * $bin_height) / $dbu}]]
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {$x0 + $column * $bin_width}]
    set bottom [expr {$y0 + $row * $bin_height}]
    set free [free_area $left $bottom [expr {$left + $bin_width}] [expr {$bottom + $bin_height}]]
    set area [expr {[dict exists $bins $column,$row] ? [dict get $bins $column,$row] : 0.0}]
    if {$free < 0.25 * $bin_width * $bin_height} {
      append line "  --"
    } else {
      set density [expr {100.0 * $area / $free}]
      set peak [expr {max($peak, $density)}]
      append line [format " %3.0f" $density]
    }
  }
  puts $report $line
}
puts $report [format "largest bin %.0f%%" $peak]
dict for {name region} $regions {
  lassign $region left bottom right top
  set free [free_area $left $bottom $right $top]
  puts $report [format "%-16s %8.1f x %6.1f um at (%.1f, %.1f)  cells %9.0f um2  free %9.0f um2  density %5.1f%%" \
    $name [expr {($right - $left) / double($dbu)}] [expr {($top - $bottom) / double($dbu)}] \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {[dict get $cell_area $name] / $um2}] [expr {$free / $um2}] [expr {100.0 * [dict get $cell_area $name] / $free}]]
}
close $report
