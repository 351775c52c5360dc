# ==============================================================================
# taps_a0.tcl : nets of the a0 layout that the clip flag taps
# ==============================================================================

# Each entry is a net, the instance that drives it in the release 1.0
# layout, and 1 where the net is the complement of the signal named. An
# inverted carry goes through the group's second inverter. A fourth
# element lists loads of a carry that already drives eight, which move
# behind the group's spare buffer, whose output the flag then takes.

set eco_banks {
  0 {
    group         spare_r2c3
    charge_carry  {_21132_ _46176_ 0}
    shot_carry    {_20992_ _46036_ 0}
    record_valid  {{u_bank0.record_stage_valid[2]} {u_bank0.record_stage_valid[2]$_DFF_PN0_} 0}
    clear_valid   {net10776 rebuffer10784 0}
    core_reset    {net10521 rebuffer10529 0}
  }
  1 {
    group         spare_r2c6
    charge_carry  {_22065_ _47109_ 1}
    shot_carry    {_21853_ _46897_ 0}
    record_valid  {{u_bank1.record_stage_valid[2]} {u_bank1.record_stage_valid[2]$_DFF_PN0_} 0}
    clear_valid   {net10798 rebuffer10806 0}
    core_reset    {net10522 rebuffer10530 0}
  }
  2 {
    group         spare_r0c2
    charge_carry  {_22430_ _47474_ 0}
    shot_carry    {net11693 rebuffer11701 1}
    record_valid  {{u_bank2.record_stage_valid[2]} {u_bank2.record_stage_valid[2]$_DFF_PN0_} 0}
    clear_valid   {net14168 fanout14265 0}
    core_reset    {net10564 rebuffer10572 0}
  }
  3 {
    group         spare_r0c6
    charge_carry  {_22783_ _47827_ 0 {{_47837_ B} {_47834_ B}}}
    shot_carry    {_22631_ _47675_ 1}
    record_valid  {{u_bank3.record_stage_valid[2]} {u_bank3.record_stage_valid[2]$_DFF_PN0_} 0}
    clear_valid   {net10765 rebuffer10773 0}
    core_reset    {net12706 fanout12714 0}
  }
}

# The flags meet in the middle row, and bit 25 of the word is the output
# of the peak bit's AND gate, moved behind the spare mux. test_mode holds
# the flags off the word in scan test.
set eco_shared {
  west_group    spare_r1c3
  east_group    spare_r1c6
  pick_valid    {net10881 rebuffer10889 0}
  word_bit      {_00522_ _25566_ 0}
  test_mode     {net7004 rebuffer7012 0}
}
