# ==============================================================================
# macro_place.tcl : SRAM rows and the candidate map in the band
# ==============================================================================

# The eight bank SRAMs take release 1.0's places: banks 0 and 1 in the north
# row (R0), banks 2 and 3 in the south row (MX), from the west end the charge
# RAM and the thermal RAM of the west bank, the central gap, then the thermal
# RAM and the charge RAM of the east bank. The map macro is the one of the
# 256x8 master, whatever its instance name.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.48
set row_height 3.78
set pair_gap $::env(OUTLINE_PAIR_GAP)
set least_gap $::env(OUTLINE_LEAST_GAP)
set map_master RM_IHPSG13_1P_256x8_c3_bm_bist

# ------------------------------------------------------------------------------
# Macros by bank
# ------------------------------------------------------------------------------

set macros {}
set maps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[$master getName] eq $map_master} {
    lappend maps $inst
  } elseif {[regexp {u_bank(\d)\.u_(charge|thermal)_ram\.} $name -> bank kind]} {
    dict set macros $bank $kind $inst
  } else {
    error "macro $name belongs to no bank and is not the map"
  }
}
if {[lsort [dict keys $macros]] ne {0 1 2 3} || [llength [concat {*}[dict values $macros]]] != 16} {
  error "expected a charge and a thermal RAM in each of banks 0 to 3, found [dict keys $macros]"
}
if {[llength $maps] != 1} {
  error "expected one $map_master, found [llength $maps]"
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

# ------------------------------------------------------------------------------
# Candidate map
# ------------------------------------------------------------------------------

# The map is turned like the south row (MX), so that its pins face north to
# the band's centre. Its centre lies a third of the band's height above the
# band's bottom, which falls midway between the lower two rows of spare
# groups. The corner is snapped to the site and row grid of the core.
set map [lindex $maps 0]
set map_width [expr {double([[$map getMaster] getWidth]) / $dbu}]
set map_height [expr {double([[$map getMaster] getHeight]) / $dbu}]
set band_bottom [expr {$south_y + $macro_height}]
set band_top $north_y
set centre_x [expr {double([$die xMin]) / $dbu + $::env(MAP_CENTRE_X)}]
set centre_y [expr {$band_bottom + ($band_top - $band_bottom) / 3.0}]
set map_x [expr {$core_left + round(($centre_x - $map_width / 2 - $core_left) / $site_width) * $site_width}]
set map_y [expr {$core_bottom + round(($centre_y - $map_height / 2 - $core_bottom) / $row_height) * $row_height}]

place_macro -macro_name [$map getName] -location [list $map_x $map_y] -orientation MX -exact
$map setPlacementStatus FIRM

puts [format "map %s: MX at (%.2f, %.2f) um, centre (%.2f, %.2f) um, band %.2f to %.2f um" \
  [$map getName] $map_x $map_y [expr {$map_x + $map_width / 2}] [expr {$map_y + $map_height / 2}] \
  $band_bottom $band_top]
