# ==============================================================================
# check_floorplan.tcl : placed layout against the floorplan and scan targets
# ==============================================================================

# Run by openroad -exit. Words by environment: DEF (the placed layout), REV
# (a0, b0 or c0) and FLOW_CONFIG (the flow's settings, whose keep-outs, routing
# layers and grid are held to the targets too), and BAND_MACROS, the masters
# of any macro that a release places in the band between the SRAM rows. Each
# rule prints PASS or FAIL with its figure; any FAIL ends with exit 1.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef
set band_masters [expr {[info exists ::env(BAND_MACROS)] ? $::env(BAND_MACROS) : {}}]
foreach master $band_masters {
  read_lef [file join [file dirname $sram_lef] $master.lef]
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

# The flow's settings that the rules below hold
set file [open $::env(FLOW_CONFIG)]
set settings {}
foreach line [split [read $file] \n] {
  if {[regexp {^export\s+(\w+)\s*\+?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER PDN_TCL} {
  if {![dict exists $settings $name]} {
    error "$::env(FLOW_CONFIG) sets no $name"
  }
}

# The spare-cell scheme that the layout must carry
source [file join [file dirname $::env(FLOW_CONFIG)] spares.tcl]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc verdict {rule passed text} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $rule $text]
  if {!$passed} {
    incr ::failures
  }
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Utilization targets of the outlines, with the band in which a placed
# layout may lie before the clock tree and hold buffers are in. The compact
# c0 takes the chip's die area in place of a0's outline goal, and so its own
# utilization.
set utilization_target [dict get {a0 50.0 b0 55.0 a1 50.0 b1 55.0 c0 68.0} $::env(REV)]
set utilization_low [expr {$utilization_target - 10.0}]
set utilization_high [expr {$utilization_target + 2.0}]
set least_central_gap 80.0
set least_margin 20.0
set scan_master sg13g2_sdfrbpq_1
set chains_by_domain {core {0 1 2 3 4 5} ring {6 7}}
set chain_spread 0.10
lassign [dict get $settings MACRO_PLACE_HALO] keepout_x keepout_y

set die [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set core_width [um [$core dx]]
set core_height [um [$core dy]]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
verdict outline [expr {[tcl::mathfunc::min {*}$margins] >= $least_margin}] \
  [format "core %.2f x %.2f um, aspect %.3f, margins %s um" $core_width $core_height \
    [expr {$core_width / $core_height}] [lmap margin $margins { format %.2f $margin }]]

# c0 has a0's width and at most 941.19 um of height, so the die stays
# within the chip's 2,000,000 um2
if {$::env(REV) eq "c0"} {
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set die_area [expr {$die_width * $die_height}]
  verdict die_area [expr {$die_area <= 2000000.0 && $die_height <= 941.19 && abs($die_width - 2124.96) < 0.005}] \
    [format "die %.2f x %.2f um, %.0f um2, aspect %.3f (c0: 2,124.96 um wide, at most 941.19 um tall and 2,000,000 um2)" \
      $die_width $die_height $die_area [expr {$die_width / $die_height}]]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# A layout with signal wires is the routed one
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Spare cells are left out of the planning figure and given apart
set cell_area 0
set macro_area 0
set spare_area 0
set macros {}
set cells {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match $spares::prefix* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares $inst
    lappend cells $inst
  } elseif {![$master isFiller] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2; %s target %.0f%%, allowed %.0f to %.0f%% on the %s layout; spares %.0f um2 apart)" \
    $utilization $cell_area $macro_area $::env(REV) $utilization_target $utilization_low $utilization_high \
    [expr {$routed ? "routed" : "placed"}] $spare_area]

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------

set row_faults {}
set placed {}
set band_macros {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $band_masters} {
    lappend band_macros $inst
    continue
  }
  if {![regexp {u_bank(\d)\.u_(charge|thermal)_ram\.} $name -> bank kind]} {
    lappend row_faults "$name belongs to no bank"
    continue
  }
  dict set placed $bank $kind $inst
}
set slot_order {north {0 charge 0 thermal 1 thermal 1 charge} south {2 charge 2 thermal 3 thermal 3 charge}}
set gaps {}
set bank_count [expr {[llength $macros] - [llength $band_macros]}]
if {$bank_count != 8} {
  lappend row_faults "$bank_count macros, not 8"
} else {
  dict for {row slots} $slot_order {
    set orientation [dict get {north R0 south MX} $row]
    set lefts {}
    set rights {}
    foreach {bank kind} $slots {
      if {![dict exists $placed $bank $kind]} {
        lappend row_faults "no $kind RAM in bank $bank"
        continue
      }
      set inst [dict get $placed $bank $kind]
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orientation} {
        lappend row_faults "[$inst getName] is [$inst getOrient], not $orientation"
      }
      set edge_gap [expr {$row eq "north" ? [um [expr {[$core yMax] - [$box yMax]}]] : [um [expr {[$box yMin] - [$core yMin]}]]}]
      if {$edge_gap < 0 || $edge_gap >= 3.78} {
        lappend row_faults "[$inst getName] stands [format %.2f $edge_gap] um off the $row core edge"
      }
      lappend lefts [$box xMin]
      lappend rights [$box xMax]
    }
    if {[llength $lefts] == 4} {
      if {$lefts ne [lsort -integer $lefts]} {
        lappend row_faults "the $row row is out of order"
      }
      set gap [um [expr {[lindex $lefts 2] - [lindex $rights 1]}]]
      lappend gaps [format %.2f $gap]
      if {$gap < $least_central_gap} {
        lappend row_faults "the $row central gap is [format %.2f $gap] um"
      }
    }
  }
}
verdict macro_rows [expr {![llength $row_faults]}] \
  [expr {[llength $row_faults] ? [join $row_faults {; }] : "north R0 banks 0 and 1, south MX banks 2 and 3, central gaps $gaps um"}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set intruders {}
set dx [expr {round($keepout_x * $dbu)}]
set dy [expr {round($keepout_y * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $dx}]
  set y0 [expr {[$box yMin] - $dy}]
  set x1 [expr {[$box xMax] + $dx}]
  set y1 [expr {[$box yMax] + $dy}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keepouts [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $keepout_x x $keepout_y um of a macro [lrange $intruders 0 3]"

# ------------------------------------------------------------------------------
# SRAM capture registers
# ------------------------------------------------------------------------------

# A register whose D input an SRAM read pin drives, directly or through
# buffers and inverter pairs, must lie within CAPTURE_REACH um of that pin,
# because the read path leaves under 1 ns at 144 MHz for the wire (design
# specification, section 10.1). Distances are Manhattan, between the centres
# of A_DOUT and D. Release 1.3 holds the rule. Release 1.0's routed b0 has
# registers up to 764 um away, so layouts checked without CAPTURE_REACH get
# the figure under N/A and do not fail on it.
set capture_reach [expr {[info exists ::env(CAPTURE_REACH)] && $::env(CAPTURE_REACH) ne "" ? double($::env(CAPTURE_REACH)) : 150.0}]
set capture_held [expr {[info exists ::env(CAPTURE_REACH)] && $::env(CAPTURE_REACH) ne ""}]

proc box_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc read_pin_of {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [expr {[string match A_DOUT* [[$driver getMTerm] getName]] ? $driver : {}}]
    }
    if {![regexp {buf|inv|dlygate} [$master getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set capture_count 0
set capture_by_macro {}
set capture_faults {}
set capture_worst 0.0
set capture_worst_name {}
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
  set pin [read_pin_of [$d getNet]]
  if {$pin eq {}} continue
  incr capture_count
  lassign [box_centre $d] x0 y0
  lassign [box_centre $pin] x1 y1
  set distance [um [expr {abs($x0 - $x1) + abs($y0 - $y1)}]]
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  dict lappend capture_by_macro [[$pin getInst] getName] $distance
  if {$distance > $capture_worst} {
    set capture_worst $distance
    set capture_worst_name "[$inst getName] from $pin_name"
  }
  if {$distance > $capture_reach} {
    lappend capture_faults [format "%s lies %.1f um from %s" [$inst getName] $distance $pin_name]
  }
}
if {!$capture_count && [llength $macros]} {
  lappend capture_faults "no register is driven from an SRAM read pin"
}
set capture_text [expr {[llength $capture_faults] ?
  "[llength $capture_faults] of $capture_count over $capture_reach um: [join [lrange $capture_faults 0 3] {; }]" :
  [format "%d registers within %.0f um of their SRAM read pin, largest %.1f um (%s)" \
    $capture_count $capture_reach $capture_worst $capture_worst_name]}]
if {$capture_held} {
  verdict capture_registers [expr {![llength $capture_faults]}] $capture_text
} else {
  puts [format "%-4s %-22s %s" N/A capture_registers "not held without CAPTURE_REACH: $capture_text"]
}

# ------------------------------------------------------------------------------
# Macros in the band
# ------------------------------------------------------------------------------

# A macro of BAND_MACROS is turned MX, so that its pins face north like the
# south row's, stands on the core's site and row grid, keeps its keep-out
# clear of both SRAM rows and has capture registers on its read pins. The
# rule is left out of layouts without such masters.
if {[llength $band_masters]} {
  set band_faults {}
  set band_text {}
  set south_top [$core yMin]
  set north_bottom [$core yMax]
  foreach inst $macros {
    if {$inst in $band_macros} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
  set site [expr {round(0.48 * $dbu)}]
  set row [expr {round(3.78 * $dbu)}]
  set band_found [lmap inst $band_macros { [$inst getMaster] getName }]
  foreach master $band_masters {
    if {$master ni $band_found} {
      lappend band_faults "no $master placed"
    }
  }
  foreach inst $band_macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MX"} {
      lappend band_faults "$name is [$inst getOrient], not MX"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
      lappend band_faults "$name is off the site and row grid"
    }
    set below [um [expr {[$box yMin] - $south_top}]]
    set above [um [expr {$north_bottom - [$box yMax]}]]
    if {$below < 2 * $keepout_y || $above < 2 * $keepout_y} {
      lappend band_faults [format "%s stands %.2f um above the south row and %.2f um below the north row" $name $below $above]
    }
    set distances [expr {[dict exists $capture_by_macro $name] ? [dict get $capture_by_macro $name] : {}}]
    if {![llength $distances]} {
      lappend band_faults "$name drives no capture register"
    }
    lassign [box_centre $inst] x y
    lappend band_text [format "%s %s at centre (%.2f, %.2f) um, %.2f um above the south row, %d capture registers up to %.1f um" \
      $name [$inst getOrient] [um $x] [um $y] $below [llength $distances] \
      [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0.0}]]
  }
  verdict band_macros [expr {![llength $band_faults]}] \
    [expr {[llength $band_faults] ? [join $band_faults {; }] : [join $band_text {; }]}]
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Each clock gate is moved to the centroid of the cells that it clocks before
# the tree is built, so that its gated subtree starts there (design
# specification, section 15.6). Behind the tree its registers are found
# through the tree's buffers and inverters, and the gate must lie within
# GATE_REACH um of their centroid (Manhattan, cell centres). Layouts checked
# without GATE_REACH, or without a tree, get the figure under N/A.
set gate_master sg13g2_slgcp_1
set gate_held [expr {[info exists ::env(GATE_REACH)] && $::env(GATE_REACH) ne ""}]
set gate_reach [expr {$gate_held ? double($::env(GATE_REACH)) : 0.0}]

proc gated_registers {gate} {
  set registers {}
  set net [[$gate findITerm GCLK] getNet]
  set pending [expr {$net eq "NULL" ? {} : [list $net]}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend registers $inst
      }
    }
  }
  return $registers
}

set gate_count 0
set gate_faults {}
set gate_worst 0.0
set gate_worst_name {}
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} continue
  incr gate_count
  set registers [gated_registers $inst]
  if {![llength $registers]} {
    lappend gate_faults "[$inst getName] clocks no register"
    continue
  }
  set x 0.0
  set y 0.0
  foreach register $registers {
    lassign [box_centre $register] register_x register_y
    set x [expr {$x + $register_x}]
    set y [expr {$y + $register_y}]
  }
  lassign [box_centre $inst] gate_x gate_y
  set distance [um [expr {abs($gate_x - $x / [llength $registers]) + abs($gate_y - $y / [llength $registers])}]]
  if {$distance > $gate_worst} {
    set gate_worst $distance
    set gate_worst_name "[$inst getName], [llength $registers] registers"
  }
  if {$gate_held && $distance > $gate_reach} {
    lappend gate_faults [format "%s lies %.1f um from its registers' centroid" [$inst getName] $distance]
  }
}
set gate_text [expr {[llength $gate_faults] ?
  "[llength $gate_faults] of $gate_count gates: [join [lrange $gate_faults 0 3] {; }]" :
  [format "%d gates, largest distance from their registers' centroid %.1f um (%s)" $gate_count $gate_worst $gate_worst_name]}]
if {$gate_held && $tree_built} {
  verdict clock_gates [expr {![llength $gate_faults]}] "$gate_text, within $gate_reach um"
} else {
  puts [format "%-4s %-22s %s" N/A clock_gates "not held [expr {$tree_built ? {without GATE_REACH} : {before the clock tree}}]: $gate_text"]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] pin_sides.tcl]

set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [side_of $name]
  set layers [dict get {west Metal3 east Metal3 north {Metal2 Metal4} south {Metal2 Metal4}} $side]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend pin_faults "$name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend pin_faults "$name on $layer"
      }
      set on_side [dict get [dict create \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] $side]
      if {!$on_side} {
        lappend pin_faults "$name is not on the $side edge"
      }
    }
  }
}
verdict pins [expr {![llength $pin_faults]}] \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 5] {; }] : "$pin_count pins on their sides and layers"}]

# ------------------------------------------------------------------------------
# Antenna diodes at the input ports
# ------------------------------------------------------------------------------

# Each input port whose net reaches a gate holds one sg13g2_antennanp on that
# net, within reach of the gate nearest to the pin, since the chip's router
# sees no gate behind the pin. The diodes are put in before global routing,
# so a layout without signal wires has none yet and the rule does not apply.
set diode_reach 30.0
set diode_faults {}
set diode_count 0
foreach bterm [$block getBTerms] {
  if {!$routed} break
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set gates {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [$iterm getInst]
    } else {
      lappend gates [$iterm getInst]
    }
  }
  if {![llength $gates]} continue
  set name [$bterm getName]
  if {[llength $diodes] != 1} {
    lappend diode_faults "$name has [llength $diodes] diodes"
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set nearest {}
  set best {}
  foreach gate $gates {
    set box [$gate getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $gate
    }
  }
  set gate_box [$nearest getBBox]
  set diode_box [[lindex $diodes 0] getBBox]
  set distance [um [expr {abs([$diode_box xMin] - [$gate_box xMin]) + abs([$diode_box yMin] - [$gate_box yMin])}]]
  if {$distance > $diode_reach} {
    lappend diode_faults [format "%s has its diode %.1f um from its gate" $name $distance]
    continue
  }
  incr diode_count
}
if {$routed} {
  verdict port_diodes [expr {![llength $diode_faults] && $diode_count > 0}] \
    [expr {[llength $diode_faults] ? [join [lrange $diode_faults 0 5] {; }] : "$diode_count read inputs, each with its diode within $diode_reach um of its gate"}]
} else {
  puts [format "%-4s %-22s %s" N/A port_diodes "no signal wires yet: the diodes are put in before global routing"]
}

# ------------------------------------------------------------------------------
# Scan flops and chains
# ------------------------------------------------------------------------------

# The clock port that reaches a register, through buffers, inverters, clock
# gates and the functional input of the test clock mux
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return undriven
    }
    switch -glob -- [[$driver getMaster] getName] {
      *lgcp* { set iterm [$driver findITerm CLK] }
      *mux2* { set iterm [$driver findITerm A0] }
      *buf* - *inv* { set iterm [$driver findITerm A] }
      default { return [$driver getName] }
    }
  }
  return deep
}

# The register or port that drives a net, through buffers
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return [list none {} $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[string match *buf* $master] || [string match *dlygate* $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    # Repair may split a scan net with a pair of inverters, counted here
    if {[string match *inv* $master]} {
      incr inversions
      set net [[$driver findITerm A] getNet]
      continue
    }
    # The scan output gate passes the chain on its A input
    if {[string match scan_out_gate_* [$driver getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    return [list cell $driver $inversions]
  }
  return [list none {} $inversions]
}

set flops {}
set other_registers {}
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
  if {[string match $spares::prefix* [$inst getName]]} continue
  if {[$master getName] eq $scan_master} {
    lappend flops $inst
  } else {
    lappend other_registers "[$inst getName] ([$master getName])"
  }
}
verdict scan_flops [expr {![llength $other_registers] && [llength $flops]}] \
  "[llength $flops] $scan_master, [llength $other_registers] other registers [lrange $other_registers 0 3]"

# Walk each chain back from its scan output through the scan data pins
set stitched [expr {[llength $flops] && [[lindex $flops 0] findITerm SCD] ne "NULL" &&
  [[[lindex $flops 0] findITerm SCD] getNet] ne "NULL"}]
if {!$stitched} {
  verdict scan_chains 1 "not stitched yet in this layout"
} else {
  set chain_faults {}
  set seen {}
  set lengths {}
  dict for {domain chains} $chains_by_domain {
    foreach chain $chains {
      set out [$block findBTerm "scan_out\[$chain\]"]
      lassign [source_of [$out getNet]] kind inst inversions
      set members {}
      while {$kind eq "cell"} {
        if {[[$inst getMaster] getName] ne $scan_master} {
          lappend chain_faults "chain $chain passes [$inst getName]"
          break
        }
        set members [linsert $members 0 $inst]
        if {$inversions % 2} {
          lappend chain_faults "chain $chain inverts ahead of [$inst getName]"
        }
        lassign [source_of [[$inst findITerm SCD] getNet]] kind inst inversions
      }
      if {$kind ne "port" || $inst ne "scan_in\[$chain\]"} {
        lappend chain_faults "chain $chain does not start at scan_in\[$chain\]"
      } elseif {$inversions % 2} {
        lappend chain_faults "chain $chain inverts after scan_in\[$chain\]"
      }
      dict set lengths $domain $chain [llength $members]
      foreach member $members {
        set name [$member getName]
        if {[dict exists $seen $name]} {
          lappend chain_faults "$name is in chains [dict get $seen $name] and $chain"
        }
        dict set seen $name $chain
        set port [clock_port $member]
        set member_domain [dict get {core_clk core ring_clk ring} $port]
        if {$member_domain ne $domain} {
          lappend chain_faults "$name of the $member_domain domain is in chain $chain"
        }
      }
      if {[llength $members]} {
        set last [lindex $members end]
        if {[regexp {\.(first_stage|stages\[0\])(\$|$)} [$last getName]]} {
          lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
        }
      }
    }
    set counts [dict values [dict get $lengths $domain]]
    set mean [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
    foreach count $counts {
      if {abs($count - $mean) > $chain_spread * $mean + 1} {
        lappend chain_faults "the $domain chains are uneven: $counts"
        break
      }
    }
  }
  set missing [expr {[llength $flops] - [dict size $seen]}]
  if {$missing} {
    lappend chain_faults "$missing flip-flops are in no chain"
  }
  set summary [lmap {domain chains} $lengths { string cat $domain " " [dict values $chains] }]
  verdict scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] {; }] : "8 chains, lengths [join $summary {, }]"}]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Every group of the scheme is complete, its inputs are on its own ties, its
# outputs are open, its flop is clocked from core_clk, and every register has
# a group within reach
# A layout with a metal-only change names the spares that it connected in
# USED_SPARES. Those must drive loads and have no open input, and may keep
# ties on the inputs that the change leaves alone.
set spare_reach 320.0
set spare_faults {}
set groups {}
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set file [open $::env(USED_SPARES)]
  set used_spares [split [string trim [read $file]] \n]
  close $file
  foreach name $used_spares {
    if {[$block findInst $name] eq "NULL"} {
      lappend spare_faults "used spare $name is not in the layout"
    }
  }
}
foreach inst $spares {
  if {![regexp "^${spares::prefix}(r\\d+c\\d+|gap_\[ns\])_" [$inst getName] -> tag]} {
    lappend spare_faults "[$inst getName] belongs to no group"
    continue
  }
  dict lappend groups $tag $inst
}
set expected_groups [expr {$spares::columns * $spares::rows + 2}]
if {[dict size $groups] != $expected_groups} {
  lappend spare_faults "[dict size $groups] groups, not $expected_groups"
}
set centres {}
dict for {tag members} $groups {
  set found {}
  set x 0
  set y 0
  foreach inst $members {
    set master [[$inst getMaster] getName]
    dict incr found $master
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      lappend spare_faults "[$inst getName] is not placed"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* $master]} {
        foreach load [$net getITerms] {
          if {![string match $spares::prefix${tag}_* [[$load getInst] getName]]} {
            lappend spare_faults "[$inst getName] ties [[$load getInst] getName]"
          }
        }
        if {[llength [$net getITerms]] > $spares::tie_fanout + 1 || [llength [$net getBTerms]]} {
          lappend spare_faults "[$inst getName] has too many loads"
        }
        continue
      } elseif {[$iterm isOutputSignal] && [$inst getName] in $used_spares} {
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          lappend spare_faults "used spare [$inst getName] drives nothing"
        }
        continue
      } elseif {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend spare_faults "[$inst getName] drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend spare_faults "[$inst getName]/$pin is open"
      } elseif {[$inst getName] in $used_spares && $pin ne "CLK"} {
        continue
      } elseif {$pin eq "CLK"} {
        if {[clock_port $inst] ne "core_clk"} {
          lappend spare_faults "[$inst getName] is clocked from [clock_port $inst]"
        }
      } else {
        set tie [expr {$pin in $spares::tied_high ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set driver {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq {} || [[$driver getMaster] getName] ne $tie ||
            ![string match $spares::prefix${tag}_* [$driver getName]]} {
          lappend spare_faults "[$inst getName]/$pin is not on a $tie of its group"
        }
      }
    }
  }
  dict for {master number} $spares::group {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $number} {
      lappend spare_faults "group $tag has $have $master, not $number"
    }
  }
  lappend centres [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}
set farthest 0.0
set farthest_name {}
foreach inst $flops {
  lassign [$inst getLocation] inst_x inst_y
  set nearest {}
  foreach {x y} $centres {
    set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne {} && [um $nearest] > $farthest} {
    set farthest [um $nearest]
    set farthest_name [$inst getName]
  }
}
if {$farthest > $spare_reach} {
  lappend spare_faults [format "%s lies %.0f um from the nearest group" $farthest_name $farthest]
}
verdict spares [expr {![llength $spare_faults]}] \
  [expr {[llength $spare_faults] ? [join [lrange $spare_faults 0 5] {; }] :
    [format "%d groups, %d cells, %.0f um2, every register within %.0f um of a group" \
      [dict size $groups] [llength $spares] $spare_area $farthest]}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The flow's signal layers, the grid's layers and any wire drawn so far
set tech [ord::get_db_tech]
set lowest_signal [dict get $settings MIN_ROUTING_LAYER]
set highest_signal [dict get $settings MAX_ROUTING_LAYER]
set top_signal [[$tech findLayer $highest_signal] getRoutingLevel]
set layer_faults {}
if {$lowest_signal ni {Metal1 Metal2} || $highest_signal ne "Metal5"} {
  lappend layer_faults "signals route on $lowest_signal to $highest_signal"
}
set grid [read [set file [open [file join [file dirname $::env(FLOW_CONFIG)] [regsub {^\$\(FLOW_SETTINGS\)} [dict get $settings PDN_TCL] {}]]]]]
close $file
if {[regexp -line {^\s*add_pdn_\S+.*TopMetal2} $grid]} {
  lappend layer_faults "the grid draws on TopMetal2"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} continue
      if {[$layer getName] eq "TopMetal2"} {
        lappend layer_faults "[$net getName] has a wire on TopMetal2"
      }
    }
  }
  # A signal's wire is read point by point; a via counts with its upper layer
  set wire [$net getWire]
  if {!$special && $wire ne "NULL"} {
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
        lappend layer_faults "[$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend layer_faults "no $name pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend layer_faults "a $name pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict routing_layers [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 5] {; }] : "signals $lowest_signal to $highest_signal, supply pins on TopMetal1, TopMetal2 unused"}]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules passed"
