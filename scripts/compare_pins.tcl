# ==============================================================================
# compare_pins.tcl : pin coordinates of the a0 and b0 layouts
# ==============================================================================

# tclsh compare_pins.tcl A0.def B0.def
# West, east and south pins must be identical in layer, shape, place and
# orientation; north pins must keep their x. Exits 1 on any difference.
#
# tclsh compare_pins.tcl --compact A0.def C0.def
# South and north pins of c0 keep the x, layer, shape and orientation of
# a0's. West and east pins keep their layer, shape, x and orientation and
# their order from south to north, re-spaced on the shorter edges.

# {name {layer shape x y orientation}} of each signal pin of a DEF
proc pins_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> section]} {
    error "$path has no PINS section"
  }
  set pins {}
  foreach entry [split [string map {"\n" " "} $section] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
    if {[regexp {\+\s+USE\s+(POWER|GROUND)} $entry]} continue
    if {![regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer x0 y0 x1 y1]} {
      error "$path: pin $name has no shape"
    }
    if {![regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> x y orientation]} {
      error "$path: pin $name is not placed"
    }
    dict set pins [string map {\\ {}} $name] [list $layer [list $x0 $y0 $x1 $y1] $x $y $orientation]
  }
  return $pins
}

source [file join [file dirname [info script]] pin_sides.tcl]

set compact [expr {[lindex $argv 0] eq "--compact"}]
if {$compact} {
  set argv [lrange $argv 1 end]
}
lassign $argv a0_def b0_def
set a0 [pins_of $a0_def]
set b0 [pins_of $b0_def]
set differences {}
set compared 0

# ------------------------------------------------------------------------------
# Compact outline against a0
# ------------------------------------------------------------------------------

if {$compact} {
  set order {}
  foreach name [lsort [dict keys $a0]] {
    if {![dict exists $b0 $name]} {
      lappend differences "$name is missing in c0"
      continue
    }
    set side [side_of $name]
    lassign [dict get $a0 $name] layer shape x y orientation
    lassign [dict get $b0 $name] c0_layer c0_shape c0_x c0_y c0_orientation
    if {$layer ne $c0_layer || $shape ne $c0_shape || $x ne $c0_x || $orientation ne $c0_orientation} {
      lappend differences "$name ($side) moves in x, layer, shape or orientation: [dict get $a0 $name] against [dict get $b0 $name]"
    }
    if {$side eq "south" && $y ne $c0_y} {
      lappend differences "$name (south) moves in y: $y against $c0_y"
    }
    if {$side in {west east}} {
      dict lappend order $side [list $name $y $c0_y]
    }
    incr compared
  }
  foreach name [dict keys $b0] {
    if {![dict exists $a0 $name]} {
      lappend differences "$name is missing in a0"
    }
  }
  set spans {}
  dict for {side pins} $order {
    set a0_order [lmap pin [lsort -integer -index 1 $pins] { lindex $pin 0 }]
    set c0_order [lmap pin [lsort -integer -index 2 $pins] { lindex $pin 0 }]
    if {$a0_order ne $c0_order} {
      lappend differences "the $side pins change their order from south to north"
    }
    set ys [lsort -integer [lmap pin $pins { lindex $pin 2 }]]
    lappend spans [format "%s %d pins from %.2f to %.2f um" $side [llength $ys] \
      [expr {[lindex $ys 0] / 1000.0}] [expr {[lindex $ys end] / 1000.0}]]
  }
  foreach line $differences {
    puts "FAIL $line"
  }
  if {[llength $differences]} {
    puts "compare_pins: [llength $differences] differences in $compared pins"
    exit 1
  }
  puts "compare_pins: $compared pins agree (south and north x kept, west and east order kept; [join $spans {, }])"
  exit 0
}

# ------------------------------------------------------------------------------
# a0 against b0
# ------------------------------------------------------------------------------

foreach name [lsort [dict keys $a0]] {
  if {![dict exists $b0 $name]} {
    lappend differences "$name is missing in b0"
    continue
  }
  set side [side_of $name]
  lassign [dict get $a0 $name] layer shape x y orientation
  lassign [dict get $b0 $name] b0_layer b0_shape b0_x b0_y b0_orientation
  if {$side eq "north"} {
    if {$x ne $b0_x || $layer ne $b0_layer} {
      lappend differences "$name (north) moves in x or layer: $layer $x against $b0_layer $b0_x"
    }
  } elseif {[dict get $a0 $name] ne [dict get $b0 $name]} {
    lappend differences "$name ($side) differs: [dict get $a0 $name] against [dict get $b0 $name]"
  }
  incr compared
}
foreach name [dict keys $b0] {
  if {![dict exists $a0 $name]} {
    lappend differences "$name is missing in a0"
  }
}

foreach line $differences {
  puts "FAIL $line"
}
if {[llength $differences]} {
  puts "compare_pins: [llength $differences] differences in $compared pins"
  exit 1
}
puts "compare_pins: $compared pins agree (west, east and south identical, north x kept)"
