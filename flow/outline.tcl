# ==============================================================================
# outline.tcl : die, core and pin band of both revisions
# ==============================================================================

# tclsh outline.tcl REV CELL_AREA_UM2 writes make assignments to standard output.
# REV is a0, b0 or c0.
lassign $argv revision cell_area

# Until RTL freeze the outline followed the synthesized cell area. It is now
# frozen at the area of the RTL freeze's synthesis (synth-2), on which the
# routed a0 of route-1 reached 49.5% utilization, and both revisions keep
# this outline whatever a later synthesis gives.
set frozen_area 678521.4
if {$frozen_area ne {}} {
  set cell_area $frozen_area
}

# ------------------------------------------------------------------------------
# Fixed sizes
# ------------------------------------------------------------------------------

set site_width 0.48
set row_height 3.78
set macro_width 416.64
set macro_height 118.78
set macro_count 8
set macro_area [expr {$macro_count * $macro_width * $macro_height}]

# The margins keep sites and rows on the routing tracks (0.48 um in x,
# 0.42 um in y) and on the row grid, which counts from the die's origin:
# 42 sites in x and 6 rows in y.
set margin_x 20.16
set margin_y 22.68

# A row holds four macros, two keep-out gaps and the central gap of at least
# 80 um for the pins of the south and north edges.
set pair_gap 10.08
set least_central_gap 80.0
set least_width [expr {4 * $macro_width + 2 * $pair_gap + $least_central_gap}]

# ------------------------------------------------------------------------------
# Revision a0
# ------------------------------------------------------------------------------

# Scan flops, trees, hold buffers and ties come after synthesis, so the trial
# core takes 1.3 times the synthesized cell area, at 50% utilization.
set core_area [expr {(1.3 * $cell_area + $macro_area) / 0.50}]
set aspect 1.7
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]
if {$width < $least_width} {
  set width $least_width
  set height [expr {$core_area / $width}]
}
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set a0_rows [expr {int(ceil($height / $row_height - 1e-6))}]
set a0_height [expr {$a0_rows * $row_height}]

# ------------------------------------------------------------------------------
# Revision b0
# ------------------------------------------------------------------------------

# The shot buffer takes a full-width strip off the north edge, so that the
# same cells reach 55% of the smaller core
set b0_rows [expr {int(round($a0_rows * 50.0 / 55.0))}]
set b0_height [expr {$b0_rows * $row_height}]

# ------------------------------------------------------------------------------
# Revision c0
# ------------------------------------------------------------------------------

# The chip gives the compact outline a0's width and at most 941.19 um of
# height, which keeps the die under 2,000,000 um2. With a0's margins the
# core takes the most rows that fit in that height.
set c0_die_height_limit 941.19
set c0_rows [expr {int(floor(($c0_die_height_limit - 2 * $margin_y) / $row_height + 1e-6))}]
set c0_height [expr {$c0_rows * $row_height}]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set height [dict get [dict create a0 $a0_height b0 $b0_height c0 $c0_height] $revision]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set core_top [expr {$margin_y + $height}]
set core_right [expr {$margin_x + $width}]
set utilization [expr {100.0 * (1.3 * $cell_area + $macro_area) / ($width * $height)}]

foreach {name value} [list \
  DIE_AREA [format "0 0 %.2f %.2f" $die_width $die_height] \
  CORE_AREA [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_right $core_top] \
  OUTLINE_CELL_AREA [format %.1f $cell_area] \
  OUTLINE_CORE_WIDTH [format %.2f $width] \
  OUTLINE_A0_HEIGHT [format %.2f $a0_height] \
  OUTLINE_B0_HEIGHT [format %.2f $b0_height] \
  OUTLINE_C0_HEIGHT [format %.2f $c0_height] \
  OUTLINE_ASPECT [format %.3f [expr {$width / $a0_height}]] \
  OUTLINE_MARGIN_X $margin_x \
  OUTLINE_MARGIN_Y $margin_y \
  OUTLINE_PAIR_GAP $pair_gap \
  OUTLINE_LEAST_GAP $least_central_gap \
  OUTLINE_PLANNED_UTILIZATION [format %.1f $utilization]] {
  puts "export $name = $value"
}
