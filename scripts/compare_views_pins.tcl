# ==============================================================================
# compare_views_pins.tcl : abstract pins of a layout against its base
# ==============================================================================

# tclsh compare_views_pins.tcl MODE BASE_PINS.txt PINS.txt NAME BASE_NAME
# Tables as check_views_lef.tcl writes them. In mode "same" the size and
# every pin must be identical. In mode "north_lower" the widths and the west,
# east and south pins must be identical, and the north pins keep layer, x and
# shape and move down by exactly the difference in height, which must be
# positive. In mode "compact" the widths and the south pins must be identical,
# the north pins move down as in "north_lower", and the west and east pins
# keep layer, x and shape and their order from south to north. Exits 1 on any
# difference, 2 on a table or argument it can't use.

proc read_table {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set size ""
  set pins {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "size" && [llength $words] == 3} {
      set size [lrange $words 1 2]
    } elseif {[lindex $words 0] eq "pin" && [llength $words] == 9} {
      dict set pins [lindex $words 1] [lrange $words 2 end]
    } else {
      error "$path: unparsed line '$line'"
    }
  }
  if {$size eq "" || ![dict size $pins]} {
    error "$path: no size or no pins"
  }
  return [list $size $pins]
}

if {[llength $argv] != 5 || [lindex $argv 0] ni {same north_lower compact}} {
  puts "compare_views_pins: usage: compare_views_pins.tcl same|north_lower|compact BASE_PINS.txt PINS.txt NAME BASE_NAME"
  exit 2
}
lassign $argv mode base_path path name base_name

if {[catch {
  lassign [read_table $base_path] base_size base
  lassign [read_table $path] size pins
} message]} {
  puts "compare_views_pins: $message"
  exit 2
}

# Relation
set drop [expr {[lindex $base_size 1] - [lindex $size 1]}]
if {$mode eq "same"} {
  puts "compare_views_pins: $name against $base_name, every pin identical"
} elseif {$mode eq "compact"} {
  puts [format "compare_views_pins: %s against %s, south pins identical, north pins exactly %.2f um lower, west and east pins in order" \
    $name $base_name [expr {$drop / 1000.0}]]
} else {
  puts [format "compare_views_pins: %s against %s, west, east and south pins identical, north pins exactly %.2f um lower" \
    $name $base_name [expr {$drop / 1000.0}]]
}

# Outline
set differences {}
if {[lindex $base_size 0] != [lindex $size 0]} {
  lappend differences "widths differ: $name has [lindex $size 0], $base_name has [lindex $base_size 0]"
}
if {$mode eq "same" && $drop != 0} {
  lappend differences "heights differ: $name has [lindex $size 1], $base_name has [lindex $base_size 1]"
}
if {$mode in {north_lower compact} && $drop <= 0} {
  lappend differences "$name is not lower than $base_name: heights [lindex $size 1] and [lindex $base_size 1]"
}

# Pins
set counts {moved 0 equal 0 respaced 0}
set order {}
foreach pin [lsort -dictionary [dict keys $base]] {
  if {![dict exists $pins $pin]} {
    lappend differences "$pin is missing in $name"
    continue
  }
  lassign [dict get $base $pin] direction side layer x0 y0 x1 y1
  set expected [dict get $base $pin]
  if {$mode in {north_lower compact} && $side eq "north"} {
    set expected [list $direction $side $layer $x0 [expr {$y0 - $drop}] $x1 [expr {$y1 - $drop}]]
    dict incr counts moved
  } elseif {$mode eq "compact" && $side in {west east} && [dict exists $pins $pin]} {
    set y [lindex [dict get $pins $pin] 4]
    set expected [list $direction $side $layer $x0 $y $x1 [expr {$y + $y1 - $y0}]]
    dict lappend order $side [list $pin $y0 $y]
    dict incr counts respaced
  } else {
    dict incr counts equal
  }
  if {[dict get $pins $pin] ne $expected} {
    lappend differences "$pin ($side): $name has [dict get $pins $pin], $base_name gives $expected"
  }
}
foreach pin [dict keys $pins] {
  if {![dict exists $base $pin]} {
    lappend differences "$pin is missing in $base_name"
  }
}

dict for {side entries} $order {
  set base_order [lmap entry [lsort -integer -index 1 $entries] { lindex $entry 0 }]
  set new_order [lmap entry [lsort -integer -index 2 $entries] { lindex $entry 0 }]
  if {$base_order ne $new_order} {
    lappend differences "the $side pins of $name are not in the order of $base_name"
  }
}

# Verdict
foreach line $differences {
  puts "FAIL $line"
}
if {[llength $differences]} {
  puts "compare_views_pins: FAIL, [llength $differences] differences"
  exit 1
}
if {$mode eq "same"} {
  puts "compare_views_pins: PASS, [dict get $counts equal] pins identical in $name"
} elseif {$mode eq "compact"} {
  puts [format "compare_views_pins: PASS, %d pins equal, %d north pins %.2f um lower, %d west and east pins in order in %s" \
    [dict get $counts equal] [dict get $counts moved] [expr {$drop / 1000.0}] [dict get $counts respaced] $name]
} else {
  puts [format "compare_views_pins: PASS, %d pins equal, %d north pins %.2f um lower in %s" \
    [dict get $counts equal] [dict get $counts moved] [expr {$drop / 1000.0}] $name]
}
