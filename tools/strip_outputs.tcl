# ==============================================================================
# strip_outputs.tcl : copy of a netlist without some output ports
# ==============================================================================

# tclsh strip_outputs.tcl IN OUT PORT.. turns each named output of the top
# module into a wire, for an equivalence check that leaves the scan outputs out.
set ports [lassign $argv source target]
set file [open $source]
set text [read $file]
close $file

regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header
set names [lmap name [split [string range $text {*}$header] ,] { string trim $name }]
set kept [lmap name $names { if {$name in $ports} continue; set name }]
set text [string replace $text {*}$header "[join $kept ",\n    "]"]
foreach port $ports {
  set pattern [string cat {^(\s*)output((?:\s+\[[^]]*\])?)\s+} $port {;}]
  if {![regsub -line $pattern $text "\\1wire\\2 $port;" text]} {
    error "$source declares no output $port"
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
