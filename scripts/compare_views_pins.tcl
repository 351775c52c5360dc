# ==============================================================================
# compare_views_pins.tcl : abstract pins of the a0 and b0 revisions
# ==============================================================================

# tclsh compare_views_pins.tcl A0_PINS.txt B0_PINS.txt
# Tables as check_views_lef.tcl writes them. West, east and south pins must
# be identical; north pins keep layer, x and shape and move down by exactly
# the difference in height. Exits 1 on any difference.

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

if {[catch {
  lassign [read_table [lindex $argv 0]] a0_size a0
  lassign [read_table [lindex $argv 1]] b0_size b0
} message]} {
  puts "compare_views_pins: $message"
  exit 2
}

if {[lindex $a0_size 0] != [lindex $b0_size 0]} {
  puts "FAIL widths differ: $a0_size against $b0_size"
  exit 1
}
set drop [expr {[lindex $a0_size 1] - [lindex $b0_size 1]}]

set differences {}
set counts {moved 0 equal 0}
foreach name [lsort -dictionary [dict keys $a0]] {
  if {![dict exists $b0 $name]} {
    lappend differences "$name is missing in b0"
    continue
  }
  lassign [dict get $a0 $name] direction side layer x0 y0 x1 y1
  set expected [dict get $a0 $name]
  if {$side eq "north"} {
    set expected [list $direction $side $layer $x0 [expr {$y0 - $drop}] $x1 [expr {$y1 - $drop}]]
    dict incr counts moved
  } else {
    dict incr counts equal
  }
  if {[dict get $b0 $name] ne $expected} {
    lappend differences "$name ($side): b0 has [dict get $b0 $name], a0 gives $expected"
  }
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
  puts "compare_views_pins: FAIL, [llength $differences] differences"
  exit 1
}
puts [format "compare_views_pins: PASS, %d pins equal, %d north pins %.2f um lower in b0" \
  [dict get $counts equal] [dict get $counts moved] [expr {$drop / 1000.0}]]
