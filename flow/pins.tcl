# ==============================================================================
# pins.tcl : port placement by side
# ==============================================================================

# West and east pins sit in the middle of the b0 core's central band, and
# south and north pins in the central gap of the macro rows. Every place is
# computed from the a0 and b0 outlines alike, so both revisions share the west,
# east and south coordinates and the ring pins keep their x. The compact c0
# keeps the south and north x and the west and east order, with the side pins
# spread over its own, shorter band.

set margin_x $::env(OUTLINE_MARGIN_X)
set margin_y $::env(OUTLINE_MARGIN_Y)
set core_width $::env(OUTLINE_CORE_WIDTH)
set b0_height $::env(OUTLINE_B0_HEIGHT)
set macro_height 118.78
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------

# Pin pitches are whole numbers of tracks: 12 Metal3 tracks on the west and
# east edges, 8 Metal4 tracks on the south and north edges. In c0 the side
# pins take 29 Metal3 tracks, so that the 50 west pins spread over most of
# the band between the SRAM rows.
set band_height $b0_height
set side_pitch 5.04
set edge_pitch 3.84
if {$::env(FLOW_VARIANT) eq "c0"} {
  set band_height $::env(OUTLINE_C0_HEIGHT)
  set side_pitch 12.18
}

set band_middle [expr {$margin_y + $band_height / 2.0}]
set band_low [expr {$margin_y + $macro_height}]
set band_high [expr {$margin_y + $band_height - $macro_height}]
set gap_middle [expr {$margin_x + $core_width / 2.0}]

set west_pins [concat [lmap bit [lsort -integer [lmap port [get_ports {chg_data[*]}] {
  regexp {\[(\d+)\]} [get_name $port] -> bit; set bit }]] { string cat "chg_data\[$bit\]" }] chg_valid chg_ready]
set east_pins [concat [lmap bit [lsort -integer [lmap port [get_ports {pick_data[*]}] {
  regexp {\[(\d+)\]} [get_name $port] -> bit; set bit }]] { string cat "pick_data\[$bit\]" }] pick_valid pick_ready]
set south_pins {
  {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]}
  scan_en test_mode core_rst_n core_clk ring_clk ring_rst_n
  {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]}
}
set north_pins {
  {ring_in[0]} {ring_in[1]} {ring_in[2]} {ring_in[3]} {ring_in[4]} {ring_in[5]} {ring_in[6]} {ring_in[7]}
  ring_shift ring_commit ring_busy
  {ring_out[0]} {ring_out[1]} {ring_out[2]} {ring_out[3]} {ring_out[4]} {ring_out[5]} {ring_out[6]} {ring_out[7]}
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

foreach {side names layer pitch middle grid} [list \
  west $west_pins Metal3 $side_pitch $band_middle 0.42 \
  east $east_pins Metal3 $side_pitch $band_middle 0.42 \
  south $south_pins Metal4 $edge_pitch $gap_middle 0.48 \
  north $north_pins Metal4 $edge_pitch $gap_middle 0.48] {
  set first [expr {round(($middle - $pitch * ([llength $names] - 1) / 2.0) / $grid) * $grid}]
  set last [expr {$first + $pitch * ([llength $names] - 1)}]
  if {$side in {west east} && ($first < $band_low || $last > $band_high)} {
    error "the $side pins span $first to $last um, beyond the band of $band_low to $band_high um"
  }
  set index 0
  foreach name $names {
    set along [format %.2f [expr {$first + $index * $pitch}]]
    set location [dict get [dict create \
      west [list 0 $along] east [list $die_width $along] \
      south [list $along 0] north [list $along $die_height]] $side]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] || [$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
