# ==============================================================================
# remove_reset.tcl : RTL copy with one register's reset left out
# ==============================================================================

# tclsh remove_reset.tcl SOURCE TARGET REGISTER
# The assignment to REGISTER inside an "if (!rst_n)" branch is deleted, so the
# register keeps its start value through reset. Exactly one must be found.
if {[llength $argv] != 3} {
  error "usage: remove_reset.tcl SOURCE TARGET REGISTER"
}
lassign $argv source target register

set file [open $source]
set lines [split [read $file] "\n"]
close $file

set kept {}
set removed 0
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*if \(!rst_n\) begin\s*$} $line]} {
    set depth 1
  } elseif {$depth > 0} {
    if {[regexp "^\\s*${register}\\s*<=" $line]} {
      incr removed
      continue
    }

    # The branch ends at the end that closes it, even where an else follows
    foreach keyword [regexp -all -inline {\m(?:begin|end)\M} $line] {
      incr depth [expr {$keyword eq "begin" ? 1 : -1}]
      if {$depth == 0} break
    }
  }
  lappend kept $line
}

if {$removed != 1} {
  error "$source: $removed reset assignments to $register found, not one"
}
set file [open $target w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "reset of $register removed from [file tail $source]"
