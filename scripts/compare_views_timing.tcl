# ==============================================================================
# compare_views_timing.tcl : black-box port slacks against the flat block
# ==============================================================================

# tclsh compare_views_timing.tcl FLAT.txt MODEL.txt MARGIN_PS LABEL
# Tables as check_views_timing.tcl writes them. Exits 1 when a compared slack
# differs by more than the margin, or when a table can't be read.

lassign $argv flat_table model_table margin_ps label
if {![string is double -strict $margin_ps]} {
  puts "compare_views_timing: margin '$margin_ps' is no number"
  exit 2
}
set margin [expr {$margin_ps / 1000.0}]

proc read_table {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set ports {}
  set references {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      port {
        if {[llength $words] != 7} { error "$path: unparsed line '$line'" }
        dict set ports [lindex $words 1] [lrange $words 2 end]
      }
      reference {
        if {[llength $words] != 5} { error "$path: unparsed line '$line'" }
        dict set references [lindex $words 1] [lrange $words 2 3]
      }
      default { error "$path: unparsed line '$line'" }
    }
  }
  if {![dict size $ports]} { error "$path holds no ports" }
  return [list $ports $references]
}

if {[catch {
  lassign [read_table $flat_table] flat references
  lassign [read_table $model_table] model unused
} message]} {
  puts "compare_views_timing: $message"
  exit 2
}
foreach clock {core_clk ring_clk} {
  if {![dict exists $references $clock]} {
    puts "compare_views_timing: $flat_table has no reference arrival of $clock"
    exit 2
  }
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

proc group_of {name} {
  switch -regexp -- $name {
    {^(chg_valid|chg_data\[\d+\])$} { return "west inputs" }
    {^chg_ready$}                    { return "west output" }
    {^pick_ready$}                   { return "east input" }
    {^(pick_valid|pick_data\[\d+\])$} { return "east outputs" }
    {^(ring_in\[\d+\]|ring_shift|ring_commit)$} { return "ring inputs" }
    {^(ring_out\[\d+\]|ring_busy)$}  { return "ring outputs" }
    {^scan_in\[[0-5]\]$}             { return "scan inputs 0-5" }
    {^scan_out\[\d\]$}               { return "scan outputs" }
    {^(scan_en|test_mode)$}          { return "test controls" }
    default                          { return "" }
  }
}

proc clock_of {name} {
  if {[regexp {^(ring_(in|out|shift|commit|busy)|scan_out\[[67]\])} $name]} {
    return ring_clk
  }
  return core_clk
}

# The model's arcs count from its clock pin, and the budgets from the clock at
# the registers. Each black-box slack is therefore moved by the flat arrival at
# the reference register: late for input setup and output hold, early for
# input hold and output setup.
proc referenced {direction setup hold early late} {
  if {$direction eq "input"} {
    set shifts [list [expr {-$late}] $early]
  } else {
    set shifts [list $early [expr {-$late}]]
  }
  lmap value [list $setup $hold] shift $shifts {
    expr {$value eq "INF" ? "INF" : $value + $shift}
  }
}

# These carry exceptions that the model can't hold: the clocks themselves, the
# resets' bound that ignores clock latency, and the two ring-domain scan
# inputs, whose budget is on core_clk and falls under the crossing bound
set left_out {
  core_clk   "clock port"
  ring_clk   "clock port"
  core_rst_n "max delay without clock latency"
  ring_rst_n "max delay without clock latency"
  scan_in[6] "core_clk budget under the crossing bound"
  scan_in[7] "core_clk budget under the crossing bound"
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set failures {}
set groups {}
set members {}
foreach name [lsort -dictionary [dict keys $flat]] {
  if {![dict exists $model $name]} {
    lappend failures "$name is missing in the model"
    continue
  }
  lassign [dict get $flat $name] direction flat_setup flat_hold setup hold
  lassign [dict get $model $name] model_direction raw_setup raw_hold
  if {$direction ne $model_direction} {
    lappend failures "$name is $direction in the flat netlist and $model_direction in the model"
    continue
  }
  if {[dict exists $left_out $name]} {
    puts [format "LEFT OUT %-12s %-44s flat %8s %8s  model %8s %8s" $name [dict get $left_out $name] \
      $flat_setup $flat_hold $raw_setup $raw_hold]
    continue
  }
  set group [group_of $name]
  if {$group eq ""} {
    lappend failures "$name belongs to no port group"
    continue
  }
  lassign [dict get $references [clock_of $name]] early late
  lassign [referenced $direction $raw_setup $raw_hold $early $late] model_setup model_hold
  if {"$setup $hold $model_setup $model_hold" eq "INF INF INF INF"} {
    dict set groups $group untimed [expr {[dict exists $groups $group untimed] ? [dict get $groups $group untimed] + 1 : 1}]
    continue
  }

  foreach kind {setup hold} reference [list $setup $hold] value [list $model_setup $model_hold] \
      credited [list $flat_setup $flat_hold] {
    if {$reference eq "INF" && $value eq "INF"} continue
    if {$reference eq "INF" || $value eq "INF"} {
      lappend failures "$name $kind: flat $reference, model $value"
      continue
    }
    set difference [expr {$value - $reference}]
    set credit [expr {$credited - $reference}]
    if {abs($difference) > $margin} {
      lappend failures [format "%s %s: flat %.3f, model %.3f, difference %+.1f ps" $name $kind $reference $value \
        [expr {1000 * $difference}]]
    }
    foreach {key new better} [list worst_flat_$kind $reference min worst_model_$kind $value min \
        difference_$kind $difference max credit_$kind $credit max] {
      if {$key eq "difference_$kind"} { set new [expr {abs($new)}] }
      if {[dict exists $groups $group $key]} {
        set new [tcl::mathfunc::$better $new [dict get $groups $group $key]]
      }
      dict set groups $group $key $new
    }
  }
  dict lappend members $group $name
}
foreach name [dict keys $model] {
  if {![dict exists $flat $name]} {
    lappend failures "$name is missing in the flat netlist"
  }
}
dict for {name reason} $left_out {
  if {![dict exists $flat $name]} {
    lappend failures "$name, which is left out, is missing"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc figure {group key {scale 1}} {
  upvar groups groups
  if {![dict exists $groups $group $key]} { return "-" }
  format [expr {$scale == 1 ? "%.3f" : "%.1f"}] [expr {$scale * [dict get $groups $group $key]}]
}

puts [format "%-16s %5s  %8s %8s %6s %6s  %8s %8s %6s %6s  %s" group ports \
  "flat su" "model su" "d ps" "crpr" "flat ho" "model ho" "d ps" "crpr" untimed]
foreach group [lsort [dict keys $groups]] {
  set timed [expr {[dict exists $members $group] ? [llength [dict get $members $group]] : 0}]
  set untimed [expr {[dict exists $groups $group untimed] ? [dict get $groups $group untimed] : 0}]
  puts [format "%-16s %5d  %8s %8s %6s %6s  %8s %8s %6s %6s  %d" $group $timed \
    [figure $group worst_flat_setup] [figure $group worst_model_setup] \
    [figure $group difference_setup 1000] [figure $group credit_setup 1000] \
    [figure $group worst_flat_hold] [figure $group worst_model_hold] \
    [figure $group difference_hold 1000] [figure $group credit_hold 1000] $untimed]
}
dict for {clock times} $references {
  puts [format "reference %-9s early %.3f late %.3f ns" $clock {*}$times]
}

foreach line $failures {
  puts "FAIL $line"
}
if {[llength $failures]} {
  puts "compare_views_timing: $label FAIL, [llength $failures] differences over $margin_ps ps"
  exit 1
}
puts "compare_views_timing: $label PASS, every compared slack within $margin_ps ps"
