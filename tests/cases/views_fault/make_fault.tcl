# ==============================================================================
# make_fault.tcl : one faulty copy of a hand-off view
# ==============================================================================

# tclsh make_fault.tcl CASE INPUT OUTPUT
# Each case changes exactly one thing and exits 1 if it found nothing to change.

lassign $argv case input output
set file [open $input]
set text [read $file]
close $file

proc replace_first {text pattern replacement} {
  if {![regexp -indices -- $pattern $text where]} {
    puts "make_fault: no match for $pattern"
    exit 1
  }
  lassign $where first last
  string replace $text $first $last [regsub -- $pattern [string range $text $first $last] $replacement]
}

switch -- $case {
  pin_step {
    # chg_data[0] one manufacturing-grid step (5 nm) up
    set text [replace_first $text {RECT  0 456.44 0.72 456.64 ;} {RECT  0 456.445 0.72 456.645 ;}]
  }
  pin_buried {
    # chg_data[0] seven Metal3 tracks inside the west edge, under the obstruction
    set text [replace_first $text {RECT  0 456.44 0.72 456.64 ;} {RECT  5.04 456.44 5.76 456.64 ;}]
  }
  metal2_open {
    # The Metal2 obstruction left out
    set text [replace_first $text {(OBS.*?)LAYER Metal2 ;\s+RECT[^;]*;\s+} {\1}]
  }
  arc_scaled {
    # pick_valid's first clock-to-output rise table 5% slower
    if {![regexp -indices {pin\("pick_valid"\)} $text pin]} {
      puts "make_fault: no pin pick_valid"
      exit 1
    }
    set start [lindex $pin 0]
    set head [string range $text 0 [expr {$start - 1}]]
    set tail [string range $text $start end]
    if {![regexp -indices {cell_rise\([^)]*\) \{\s*values\(([^;]*)\);} $tail -> values]} {
      puts "make_fault: pick_valid has no cell_rise table"
      exit 1
    }
    set table [string range $tail {*}$values]
    set scaled [regsub -all {[0-9]+\.[0-9]+} $table {[format %.5f [expr {\0 * 1.05}]]}]
    set text $head[string replace $tail {*}$values [subst -nobackslashes -novariables $scaled]]
  }
  port_misspelled {
    # One constraint on chg_data[0] names chg_dat[0]
    set text [replace_first $text {get_ports \{chg_data\[0\]\}} {get_ports {chg_dat[0]}}]
  }
  north_kept {
    # ring_in[0] of b0 left at the y of a0 in the pin table
    set text [replace_first $text {(pin ring_in\[0\] INPUT north Metal4 \d+) \d+ (\d+) \d+} {\1 1273140 \2 1273860}]
  }
  pin_moved {
    # pick_data[25] of a1 one manufacturing-grid step (5 nm) up in the pin table
    set text [replace_first $text {(pin pick_data\[25\] OUTPUT east Metal3 \d+) 623180 (\d+) 623380} {\1 623185 \2 623385}]
  }
  default {
    puts "make_fault: unknown case $case"
    exit 1
  }
}

set file [open $output w]
puts -nonewline $file $text
close $file
puts "make_fault: $case written to $output"
