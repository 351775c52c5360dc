# ==============================================================================
# count_cells.tcl : placed instances of a layout by kind
# ==============================================================================

# Run by openroad -exit with DEF naming a placed or routed layout. An instance
# that no rule below takes, or a diode under a diode's name with another
# master, ends the run with exit 1.

if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
  puts stderr "count_cells: no readable DEF in \$DEF"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef
read_def $::env(DEF)

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------

# Rows in print order: key, title, and whether sign-off counts the kind among
# its placed cells
set kinds {
  flop      "Flip-flops"                                1
  logic     "Logic"                                     1
  clock     "Clock buffers and inverters"               1
  gate      "Clock gates and clock mux"                 1
  hold      "Hold buffers"                              1
  repair    "Other repair buffers and inverters"        1
  port      "Port buffers"                              1
  tie       "Tie cells"                                 1
  diode     "Port diodes"                               1
  antenna   "Antenna diodes from repair"                1
  spare     "Spare cells"                               1
  sram      "SRAM macros"                               0
  physical  "Fill, taps and endcaps (physical only)"    0
}

# Names that the flow and its hooks give new cells
set name_rules {
  {^spare_}                                               spare
  {^port_diode_}                                          diode
  {^ANTENNA}                                              antenna
  {^(clkbuf|clkload|clock_leaf)}                          clock
  {^hold[0-9]+$}                                          hold
  {^(rebuffer|fanout|load_slew|max_length|max_cap|split|wire|gain)[0-9]+$}  repair
  {^(input|output)[0-9]+$}                                port
  {^(FILLER|TAP|PHY_|ENDCAP)}                             physical
}

# Cells from synthesis and from the wrappers' instances, taken as logic
# unless their master says otherwise
set logic_rules {
  {^_[0-9]+_$}
  {^remap[0-9]+$}
  {^scan_out_gate_[0-9]+$}
  {\.u_(cell|bypass)$}
}

# Flip-flops and latches of the kit, by name, since the LEF does not mark them
proc is_register {master_name} {
  regexp {^sg13g2_(s?df|dl[hl])} $master_name
}

proc kind_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]

  foreach {pattern kind} $::name_rules {
    if {[regexp $pattern $name]} {
      if {$kind in {diode antenna} && $master_name ne "sg13g2_antennanp"} {
        return "?diode name on $master_name"
      }
      return $kind
    }
  }

  if {[$master isBlock]} {
    return sram
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return physical
  }
  if {[string match sg13g2_tie* $master_name]} {
    return tie
  }
  if {[string match *lgcp* $master_name]} {
    return gate
  }

  foreach pattern $::logic_rules {
    if {[regexp $pattern $name]} {
      if {[is_register $master_name]} {
        return flop
      }
      # The clock mux wrapper holds the kit's mux as u_cell
      if {[regexp {\.u_cell$} $name] && [string match sg13g2_mux2* $master_name]} {
        return gate
      }
      return logic
    }
  }
  if {[is_register $master_name]} {
    return flop
  }
  return "?no rule for this name"
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach {key title counted} $kinds {
  set count($key) 0
}
set unknown {}
set total 0
foreach inst [$block getInsts] {
  incr total
  set kind [kind_of $inst]
  if {[string index $kind 0] eq "?"} {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName]): [string range $kind 1 end]"
    continue
  }
  incr count($kind)
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

puts "count_cells: [file tail $::env(DEF)], design [$block getName]"
puts [format "%-42s %9s" Kind Instances]
set placed 0
set sum 0
foreach {key title counted} $kinds {
  puts [format "%-42s %9d" $title $count($key)]
  incr sum $count($key)
  if {$counted} {
    incr placed $count($key)
  }
}
puts [format "%-42s %9d" "Not classified" [llength $unknown]]
puts [format "%-42s %9d" "Total instances" $total]
puts [format "%-42s %9d" "Placed cells, without macros and fill" $placed]

if {[llength $unknown]} {
  foreach line [lrange $unknown 0 19] {
    puts stderr "count_cells: not classified: $line"
  }
  puts stderr "count_cells: FAIL, [llength $unknown] instances not classified"
  exit 1
}
if {$sum != $total} {
  puts stderr "count_cells: FAIL, kinds add up to $sum of $total instances"
  exit 1
}
