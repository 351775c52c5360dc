# ==============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ==============================================================================

# The router has no scan commands, so both steps edit the database. Chains 0
# to 5 hold the core_clk domain and chains 6 and 7 the ring domain, which
# reaches its registers through the test clock mux.

namespace eval scan {
  variable plain_flop sg13g2_dfrbpq_1
  variable scan_flop sg13g2_sdfrbpq_1
  variable chains_by_domain {core {0 1 2 3 4 5} ring {6 7}}
  variable column_width 40.0
}

# ------------------------------------------------------------------------------
# Registers and their clock domains
# ------------------------------------------------------------------------------

# Every sequential standard cell, with the flip-flops checked to be of the one
# master that has a scan twin
proc scan::flip_flops {block} {
  variable plain_flop
  variable scan_flop
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {[string match *lgcp* $name]} continue
    if {$name ni [list $plain_flop $scan_flop]} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    lappend flops $inst
  }
  return $flops
}

# The clock port that reaches a register, through buffers, inverters and
# clock gates, and through the functional input of the test clock mux
proc scan::clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "the clock of [$inst getName] is open"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      error "the clock net [$net getName] of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob -- $master {
      *lgcp* { set iterm [$cell findITerm CLK] }
      *mux2* { set iterm [$cell findITerm A0] }
      *buf* - *inv* { set iterm [$cell findITerm A] }
      default { error "the clock of [$inst getName] passes $master [$cell getName]" }
    }
  }
  error "the clock of [$inst getName] passes too many cells"
}

proc scan::domain {inst} {
  set port [clock_port $inst]
  switch -- $port {
    core_clk { return core }
    ring_clk { return ring }
    default { error "[$inst getName] is clocked from the port $port" }
  }
}

# ------------------------------------------------------------------------------
# Swap after the floorplan
# ------------------------------------------------------------------------------

# Each flip-flop is replaced by its scan twin under the same name, with the
# same nets and the test enable on scan_en. The pins differ, so the instance is
# made anew rather than given another master. The scan data pins stay open
# until the chains are stitched after placement.
proc scan::swap {block} {
  variable scan_flop
  set master [[ord::get_db] findMaster $scan_flop]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [flip_flops $block] {
    if {[[$inst getMaster] getName] eq $scan_flop} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flip-flops replaced by $scan_flop"
}

# ------------------------------------------------------------------------------
# Stitching after global placement
# ------------------------------------------------------------------------------

proc scan::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's first stage is stitched right before the stage that it
# feeds, so that its output reaches that register alone and no chain ends on it
proc scan::second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      return [$iterm getInst]
    }
  }
  error "the synchronizer stage [$inst getName] feeds no register"
}

proc scan::is_first_stage {inst} {
  regexp {\.(first_stage|stages\[0\])(\$|$)} [$inst getName]
}

# Flip-flops of one domain in the order of a column-wise serpentine, each
# synchronizer's pair kept together
proc scan::serpentine {flops dbu} {
  variable column_width
  set paired {}
  foreach inst $flops {
    if {[is_first_stage $inst]} {
      dict set paired [[second_stage $inst] getName] [$inst getName]
    }
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $paired $name]} continue
    if {[is_first_stage $inst]} {
      set members [list $inst [second_stage $inst]]
    } else {
      set members [list $inst]
    }
    lassign [centre $inst] x y
    set column [expr {int($x / ($column_width * $dbu))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend units [list $column $along $name $members]
  }
  set order {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $units]]] {
    lappend order {*}[lindex $unit 3]
  }
  return $order
}

proc scan::stitch {block chain_file} {
  variable chains_by_domain
  set dbu [$block getDefUnits]
  set domains {}
  foreach inst [flip_flops $block] {
    dict lappend domains [domain $inst] $inst
  }

  set and_master [[ord::get_db] findMaster sg13g2_and2_1]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set out [open $chain_file w]
  dict for {domain chains} $chains_by_domain {
    set order [serpentine [dict get $domains $domain] $dbu]
    set length [expr {int(ceil(double([llength $order]) / [llength $chains]))}]
    set start 0
    foreach chain $chains {
      set members [lrange $order $start [expr {$start + $length - 1}]]
      incr start $length

      # A cut between a first stage and its partner moves the partner back
      if {[is_first_stage [lindex $members end]]} {
        lappend members [lindex $order $start]
        incr start
      }

      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach inst $members {
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} {
          $data disconnect
        }
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
      }

      # The output leaves its tie cell for the chain's last register, gated by
      # scan_en so that it stays 0 outside shift as the RTL's tie does
      set port [$block findBTerm "scan_out\[$chain\]"]
      set old [$port getNet]
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {![string match *tie* [[$tie getMaster] getName]]} {
          error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
      }
      set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $scan_enable
      [$gate findITerm X] connect $old
      [$gate findITerm VDD] connect [$block findNet VDD]
      [$gate findITerm VSS] connect [$block findNet VSS]
      lassign [centre [lindex $members end]] x y
      $gate setLocation [expr {int($x)}] [expr {int($y)}]
      $gate setPlacementStatus PLACED

      puts $out "chain $chain $domain [llength $members]"
      foreach inst $members {
        puts $out "  [$inst getName]"
      }
      puts "scan: chain $chain ($domain) holds [llength $members] flip-flops"
    }
  }
  close $out
}
