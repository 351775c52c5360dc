# ==============================================================================
# macro_place.tcl : SRAM rows along the north and south core edges
# ==============================================================================

# Banks 0 and 1 form the north row (R0) and banks 2 and 3 the south row (MX),
# so that every pin edge faces the central band. From the west end a row holds
# the charge RAM and the thermal RAM of its west bank, the central gap, then
# the thermal RAM and the charge RAM of its east bank.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height 3.78
set pair_gap $::env(OUTLINE_PAIR_GAP)
set least_gap $::env(OUTLINE_LEAST_GAP)

# ------------------------------------------------------------------------------
# Macros by bank
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {u_bank(\d)\.u_(charge|thermal)_ram\.} $name -> bank kind]} {
    error "macro $name belongs to no bank"
  }
  dict set macros $bank $kind $inst
}
if {[lsort [dict keys $macros]] ne {0 1 2 3} || [llength [concat {*}[dict values $macros]]] != 16} {
  error "expected a charge and a thermal RAM in each of banks 0 to 3, found [dict keys $macros]"
}

set master [[dict get $macros 0 charge] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set central_gap [expr {$core_right - $core_left - 4 * $macro_width - 2 * $pair_gap}]
if {$central_gap < $least_gap} {
  error "the central gap of [format %.2f $central_gap] um is under $least_gap um: widen the core"
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# The north row sits on the highest row boundary that keeps it inside the core
set north_y [expr {$core_bottom + floor(($core_top - $core_bottom - $macro_height) / $row_height + 1e-6) * $row_height}]
set south_y $core_bottom
set west_x $core_left
set east_x [expr {$core_right - $macro_width}]
set inner_west_x [expr {$west_x + $macro_width + $pair_gap}]
set inner_east_x [expr {$east_x - $macro_width - $pair_gap}]

foreach {bank kind x y orientation} [list \
  0 charge $west_x $north_y R0 \
  0 thermal $inner_west_x $north_y R0 \
  1 thermal $inner_east_x $north_y R0 \
  1 charge $east_x $north_y R0 \
  2 charge $west_x $south_y MX \
  2 thermal $inner_west_x $south_y MX \
  3 thermal $inner_east_x $south_y MX \
  3 charge $east_x $south_y MX] {
  set inst [dict get $macros $bank $kind]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

puts [format "macro rows: north at %.2f um, south at %.2f um, central gap %.2f um" $north_y $south_y $central_gap]
