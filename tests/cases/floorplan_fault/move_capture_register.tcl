# ==============================================================================
# move_capture_register.tcl : layout with one SRAM capture register moved away
# ==============================================================================

# Words by environment: DEF_IN, DEF_OUT and, optionally, MACRO. The register
# that the macro (bank 0's charge RAM unless MACRO names another) drives from
# A_DOUT[0] is moved 400 um further from the macro, which the floorplan check
# must report under capture_registers.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set macro_name u_bank0.u_charge_ram.u_macro
if {[info exists ::env(MACRO)] && $::env(MACRO) ne ""} {
  set macro_name $::env(MACRO)
}
set macro [$block findInst $macro_name]
if {$macro eq "NULL"} {
  error "move_capture_register: no $macro_name"
}
set net [[$macro findITerm {A_DOUT[0]}] getNet]
set register {}
set pending [list $net]
while {$register eq {} && [llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      set register $inst
    } elseif {[regexp {buf|inv} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend pending [$output getNet] }
      }
    }
  }
}
if {$register eq {}} {
  error "move_capture_register: A_DOUT\[0\] of $macro_name drives no register"
}

# The register moves away from the macro's pin edge: south from the north
# row, whose pins face south into the band, and north from a macro turned MX
lassign [$register getLocation] x y
set step [expr {400 * [$block getDefUnits]}]
if {[$macro getOrient] eq "MX"} {
  $register setLocation $x [expr {$y + $step}]
} else {
  $register setLocation $x [expr {$y - $step}]
}
puts "moved [$register getName] by 400 um"
write_def $::env(DEF_OUT)
