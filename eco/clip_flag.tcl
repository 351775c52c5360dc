# ==============================================================================
# clip_flag.tcl : release 1.1 clip flag on the spare cells
# ==============================================================================

# Words by environment: BASE_ODB (the routed release 1.0 database), TAPS,
# OUT_ODB, REPORT, and THREADS for the router

read_db $::env(BASE_ODB)
source $::env(TAPS)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# A tap is taken only if its net is still driven by the instance recorded in
# the table, so that a rebuilt base layout that differs stops the stage
proc tap_net {entry} {
  lassign $entry name driver inverted
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the base layout"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [string map {\\ ""} [[$iterm getInst] getName]]
    }
  }
  if {$found ne $driver} {
    error "eco: net $name is driven by '$found', not by $driver"
  }
  return $net
}

# The spares are dont_touch, so each is freed while it is connected and held
# again afterwards
set spares_used [dict create]

proc spare_pin {group cell index pin} {
  set inst [$::block findInst ${group}_${cell}_$index]
  if {$inst eq "NULL"} {
    error "eco: spare ${group}_${cell}_$index is not in the base layout"
  }
  $inst setDoNotTouch 0
  dict set ::spares_used [$inst getName] $inst
  return [$inst findITerm $pin]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Every net that gains or loses a pin loses its wires, and is routed again
set touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# The spares' tie nets are dont_touch too, and are held again after the edit
proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
  puts $::report [format "  %-44s %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

puts $report "Connections"

# Bank flags
set flags {}
foreach {bank taps} $eco_banks {
  set group [dict get $taps group]
  set carries {}
  foreach kind {charge_carry shot_carry} {
    set entry [dict get $taps $kind]
    set net [tap_net $entry]
    # A carry that already drives eight loads hands the listed ones to the
    # group's spare buffer, and the flag takes the buffer's output
    if {[llength $entry] > 3} {
      set split [new_net eco_clip${bank}_${kind}_split]
      set moved {}
      foreach load [lindex $entry 3] {
        lassign $load name pin
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"
            || [$iterm getNet] ne $net} {
          error "eco: $name/$pin is not a load of [$net getName]"
        }
        lappend moved $iterm
      }
      connect [spare_pin $group buf_2 0 A] $net
      connect [spare_pin $group buf_2 0 X] $split
      foreach iterm $moved {
        connect $iterm $split
      }
      set net $split
    }
    if {[lindex $entry 2]} {
      set carry [new_net eco_clip${bank}_${kind}]
      connect [spare_pin $group inv_2 1 A] $net
      connect [spare_pin $group inv_2 1 Y] $carry
      set net $carry
    }
    lappend carries $net
  }

  set clip_n [new_net eco_clip${bank}_clip_n]
  connect [spare_pin $group o21ai_1 0 A1] [lindex $carries 0]
  connect [spare_pin $group o21ai_1 0 A2] [lindex $carries 1]
  connect [spare_pin $group o21ai_1 0 B1] [tap_net [dict get $taps record_valid]]
  connect [spare_pin $group o21ai_1 0 Y] $clip_n

  set flag [new_net eco_clip${bank}_flag]
  set flag_n [new_net eco_clip${bank}_flag_n]
  connect [spare_pin $group inv_2 0 A] $flag
  connect [spare_pin $group inv_2 0 Y] $flag_n

  set next [new_net eco_clip${bank}_next]
  connect [spare_pin $group a21oi_1 0 A1] $flag_n
  connect [spare_pin $group a21oi_1 0 A2] $clip_n
  connect [spare_pin $group a21oi_1 0 B1] [tap_net [dict get $taps clear_valid]]
  connect [spare_pin $group a21oi_1 0 Y] $next

  # SCE and SCD stay tied low, so the flop keeps out of the scan chains
  connect [spare_pin $group sdfrbpq_1 0 D] $next
  connect [spare_pin $group sdfrbpq_1 0 RESET_B] [tap_net [dict get $taps core_reset]]
  connect [spare_pin $group sdfrbpq_1 0 Q] $flag
  lappend flags $flag
}

# West flags meet in the middle row and cross to the east through the buffer
set west [dict get $eco_shared west_group]
set east [dict get $eco_shared east_group]

set west_n [new_net eco_clip_west_n]
connect [spare_pin $west nor2_1 0 A] [lindex $flags 0]
connect [spare_pin $west nor2_1 0 B] [lindex $flags 2]
connect [spare_pin $west nor2_1 0 Y] $west_n

set west_east [new_net eco_clip_west_east_n]
connect [spare_pin $west buf_2 0 A] $west_n
connect [spare_pin $west buf_2 0 X] $west_east

set east_n [new_net eco_clip_east_n]
connect [spare_pin $east nor2_1 0 A] [lindex $flags 1]
connect [spare_pin $east nor2_1 0 B] [lindex $flags 3]
connect [spare_pin $east nor2_1 0 Y] $east_n

# The flags are not scanned, so test_mode holds the term at 0 in scan test
set clipped [new_net eco_clipped]
connect [spare_pin $east a21oi_1 0 A1] $west_east
connect [spare_pin $east a21oi_1 0 A2] $east_n
connect [spare_pin $east a21oi_1 0 B1] [tap_net [dict get $eco_shared test_mode]]
connect [spare_pin $east a21oi_1 0 Y] $clipped

# Bit 25 of the word: the peak AND gate in a pick word, the flags in the end word
set word [tap_net [dict get $eco_shared word_bit]]
set word_loads {}
foreach iterm [$word getITerms] {
  if {[$iterm isInputSignal]} {
    lappend word_loads $iterm
  }
}
if {[llength $word_loads] != 4} {
  error "eco: [$word getName] has [llength $word_loads] loads, not the four buffer entries"
}
set word_bit [new_net eco_word_bit25]
foreach iterm $word_loads {
  connect $iterm $word_bit
}
connect [spare_pin $east mux2_1 0 S] [tap_net [dict get $eco_shared pick_valid]]
connect [spare_pin $east mux2_1 0 A0] $clipped
connect [spare_pin $east mux2_1 0 A1] $word
connect [spare_pin $east mux2_1 0 X] $word_bit

# The list of used spares goes beside the layout for the floorplan check
puts $report "\nSpare cells used ([dict size $spares_used])"
set used [open $::env(USED_SPARES_OUT) w]
foreach name [lsort [dict keys $spares_used]] {
  set inst [dict get $spares_used $name]
  $inst setDoNotTouch 1
  puts $report [format "  %-28s %s" $name [[$inst getMaster] getName]]
  puts $used $name
}
close $used

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

puts $report "\nRerouted nets ([dict size $touched])"
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  puts $report "  $name [llength [$net getITerms]] pins"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $report

global_route -end_incremental

set_thread_count $::env(THREADS)
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(DRC_REPORT)

# A diode would be a new cell, so an antenna fault stops the stage
set antennas [check_antennas]
if {$antennas > 0} {
  error "eco: $antennas nets break the antenna rule after routing"
}

write_db $::env(OUT_ODB)
