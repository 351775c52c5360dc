# ==============================================================================
# route_port_diodes.tcl : an antenna diode on the net of each read input port
# ==============================================================================

# Sourced before global routing. A long wire of the chip's that ends on an
# input pin can charge the gates behind it beyond the kit's ratio, and the
# chip's check sees those gates only through the abstract's figures. Each
# input port whose net reaches a gate therefore gets one sg13g2_antennanp
# beside the gate nearest to the pin, which the abstract's diffusion area
# then includes.
#
# This runs after the clock tree and its repair, which would otherwise take a
# diode on a clock port for a sink and move it to a leaf, and would split a
# port net with buffers and leave the diode far from the gate. The port nets
# are then kept from further repair, so each diode stays on its port's net.

namespace eval port_diodes {
  variable master_name sg13g2_antennanp
  variable prefix port_diode_
}

# The diode's instance name for a port: brackets become underscores
proc port_diodes::name_of {port} {
  variable prefix
  return $prefix[string map {[ _ ] {}} $port]
}

# The input pins of cells on a net, diodes left out
proc port_diodes::gates {net} {
  variable master_name
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $master_name} {
      lappend gates $iterm
    }
  }
  return $gates
}

# Puts the diodes in, keeps their nets from repair and returns their count
proc port_diodes::insert {block} {
  variable master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "port_diodes: no master $master_name"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set gates [gates $net]
    if {![llength $gates]} continue

    # The gate nearest to the pin
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      error "port_diodes: [$bterm getName] has no placed pin"
    }
    set nearest {}
    set best {}
    foreach iterm $gates {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$best eq {} || $distance < $best} {
        set best $distance
        set nearest [$iterm getInst]
      }
    }

    set diode [odb::dbInst_create $block $master [name_of [$bterm getName]]]
    [$diode findITerm A] connect $net
    set box [$nearest getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr count
  }
  return $count
}

puts "port diodes: [port_diodes::insert [ord::get_db_block]] inserted"
global_connect
detailed_placement
check_placement
