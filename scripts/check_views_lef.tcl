# ==============================================================================
# check_views_lef.tcl : block abstract against the routed DEF
# ==============================================================================

# Environment: TECH_LEF, VIEW_LEF, VIEW_DEF and VIEW_TABLE (pin table written
# for the comparison of revisions). Prints a FAIL line for each difference
# and exits 1 on any.

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# ------------------------------------------------------------------------------
# Routed pins
# ------------------------------------------------------------------------------

# {name {direction use {{layer x0 y0 x1 y1} ...}}} of every pin of the DEF,
# in database units from the die's lower left corner
proc def_pins {path} {
  set file [open $path]
  set units ""
  set die ""
  set section ""
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> dx0 dy0 dx1 dy1]} {
      set die [list $dx0 $dy0 $dx1 $dy1]
      continue
    }
    if {[regexp {^PINS \d+ ;} $line]} {
      while {[gets $file line] >= 0 && ![regexp {^END PINS} $line]} {
        append section $line " "
      }
      break
    }
  }
  close $file
  if {$units eq "" || $die eq "" || $section eq ""} {
    error "$path: no UNITS, DIEAREA or PINS section"
  }
  lassign $die dx0 dy0
  set pins {}
  foreach entry [split $section ";"] {
    if {[string trim $entry] eq ""} continue
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
      error "$path: unparsed pin entry '[string range $entry 0 80]'"
    }
    set name [string map {\\ {}} $name]
    if {![regexp {\+\s+DIRECTION\s+(\S+)} $entry -> direction]} {
      error "$path: pin $name has no direction"
    }
    set use SIGNAL
    regexp {\+\s+USE\s+(\S+)} $entry -> use
    set places [regexp -all -inline {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\S+} $entry]
    if {[llength $places] != 1 || ![regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} [lindex $places 0] -> x y orientation]} {
      error "$path: pin $name has [llength $places] placements"
    }
    if {$orientation ne "N"} {
      error "$path: pin $name has orientation $orientation, which this check does not turn"
    }
    set shapes {}
    foreach {all layer x0 y0 x1 y1} [regexp -all -inline \
        {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry] {
      lappend shapes [list $layer [expr {$x + $x0 - $dx0}] [expr {$y + $y0 - $dy0}] \
        [expr {$x + $x1 - $dx0}] [expr {$y + $y1 - $dy0}]]
    }
    if {![llength $shapes]} {
      error "$path: pin $name has no shape"
    }
    if {[dict exists $pins $name]} {
      # Power pins are written once for each port; their shapes add up
      set shapes [concat [lindex [dict get $pins $name] 2] $shapes]
    }
    dict set pins $name [list $direction $use [lsort -unique $shapes]]
  }
  return [list $units [list 0 0 [expr {[lindex $die 2] - $dx0}] [expr {[lindex $die 3] - $dy0}]] $pins]
}

lassign [def_pins $::env(VIEW_DEF)] def_units die routed
lassign $die - - die_width die_height
puts "check_views_lef: [dict size $routed] pins in $::env(VIEW_DEF)"

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set db [ord::get_db]
set tech [$db getTech]
if {[$tech getDbUnitsPerMicron] != $def_units} {
  error "the technology has [$tech getDbUnitsPerMicron] units a micron, the DEF $def_units"
}
set master [$db findMaster sfsched]
if {$master eq "NULL" || $master eq ""} {
  error "$::env(VIEW_LEF) holds no macro sfsched"
}

# ------------------------------------------------------------------------------
# Class, origin and size
# ------------------------------------------------------------------------------

if {![$master isBlock]} {
  fail "sfsched is of class [$master getType], not BLOCK"
}
set origin [$master getOrigin]
if {[lindex $origin 0] != 0 || [lindex $origin 1] != 0} {
  fail "origin is $origin, not 0 0"
}
set width [$master getWidth]
set height [$master getHeight]
if {$width != $die_width || $height != $die_height} {
  fail "size $width x $height against the die $die_width x $die_height"
}
puts "check_views_lef: size [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set abstract {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || $layer eq ""} {
        fail "pin [$mterm getName] has a shape without a layer"
        continue
      }
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort -unique $shapes]]
}

set compared 0
foreach name [lsort -dictionary [dict keys $routed]] {
  if {![dict exists $abstract $name]} {
    fail "$name is in the DEF but not in the LEF"
    continue
  }
  lassign [dict get $routed $name] direction use shapes
  lassign [dict get $abstract $name] lef_direction lef_use lef_shapes
  if {$direction ne $lef_direction} {
    fail "$name is $direction in the DEF and $lef_direction in the LEF"
  }
  if {$use ne $lef_use} {
    fail "$name is used as $use in the DEF and $lef_use in the LEF"
  }
  if {$shapes ne $lef_shapes} {
    set only_def [lmap shape $shapes { expr {$shape in $lef_shapes ? [continue] : $shape} }]
    set only_lef [lmap shape $lef_shapes { expr {$shape in $shapes ? [continue] : $shape} }]
    fail "$name shapes differ: DEF only [lrange $only_def 0 3], LEF only [lrange $only_lef 0 3]"
  }
  incr compared
}
foreach name [dict keys $abstract] {
  if {![dict exists $routed $name]} {
    fail "$name is in the LEF but not in the DEF"
  }
}
puts "check_views_lef: $compared pins compared in name, direction, use, layer and shape"

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Coverage by the union of the rectangles, on a grid of their own edges
proc covers {rects x0 y0 x1 y1} {
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach rect $rects {
    lassign $rect a b c d
    if {$a > $x0 && $a < $x1} { lappend xs $a }
    if {$c > $x0 && $c < $x1} { lappend xs $c }
    if {$b > $y0 && $b < $y1} { lappend ys $b }
    if {$d > $y0 && $d < $y1} { lappend ys $d }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach rect $rects {
        lassign $rect a b c d
        if {$x > $a && $x < $c && $y > $b && $y < $d} { set inside 1; break }
      }
      if {!$inside} { return 0 }
    }
  }
  return 1
}

set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || $layer eq ""} {
    fail "an obstruction has no layer (via or cut blockage)"
    continue
  }
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $rect a b c d
  if {$a < 0 || $b < 0 || $c > $width || $d > $height} {
    fail "obstruction on [$layer getName] at $rect lies outside the outline"
  }
  dict lappend blocked [$layer getName] $rect
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {![dict exists $blocked $layer] || ![covers [dict get $blocked $layer] 0 0 $width $height]} {
    fail "the obstructions on $layer leave part of the outline open"
  }
}
puts "check_views_lef: obstructed layers [lsort [dict keys $blocked]]"

# ------------------------------------------------------------------------------
# Reach from outside
# ------------------------------------------------------------------------------

# Each signal pin must lie on its own side of the outline, on a layer whose
# tracks run across that edge, so that a chip wire meets it straight on
source [file join [file dirname [info script]] pin_sides.tcl]

foreach name [lsort -dictionary [dict keys $abstract]] {
  lassign [dict get $abstract $name] direction use shapes
  if {$use ne "SIGNAL"} continue
  if {[llength $shapes] != 1} {
    fail "$name has [llength $shapes] shapes"
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set side [side_of $name]
  switch $side {
    west  { set touches [expr {$x0 == 0}];       set across HORIZONTAL }
    east  { set touches [expr {$x1 == $width}];  set across HORIZONTAL }
    south { set touches [expr {$y0 == 0}];       set across VERTICAL }
    north { set touches [expr {$y1 == $height}]; set across VERTICAL }
  }
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
    fail "$name at [list $x0 $y0 $x1 $y1] lies outside the outline"
  } elseif {!$touches} {
    fail "$name at [list $x0 $y0 $x1 $y1] does not reach the $side edge"
  }
  set direction [[$tech findLayer $layer] getDirection]
  if {$direction ne $across} {
    fail "$name on the $side edge is on $layer, whose tracks run $direction"
  }
}

# The router's own pin access on a top that holds only the block, with a net
# on every signal pin. It prints its counts of access points; the make
# recipe reads them, because they do not reach Tcl.
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip sfsched_top]
set margin [expr {20 * [$tech getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set instance [odb::dbInst_create $block $master u_block]
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM
set nets 0
foreach iterm [$instance getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
  $iterm connect [odb::dbNet_create $block [[$iterm getMTerm] getName]]
  incr nets
}
make_tracks
puts "check_views_lef: pin access on $nets signal pins"
pin_access

# ------------------------------------------------------------------------------
# Pin table and verdict
# ------------------------------------------------------------------------------

set file [open $::env(VIEW_TABLE) w]
puts $file "size $width $height"
foreach name [lsort -dictionary [dict keys $abstract]] {
  lassign [dict get $abstract $name] direction use shapes
  if {$use ne "SIGNAL"} continue
  puts $file "pin $name $direction [side_of $name] [join [lindex $shapes 0]]"
}
close $file

if {[llength $failures]} {
  puts "check_views_lef: FAIL, [llength $failures] differences"
  exit 1
}
puts "check_views_lef: PASS"
