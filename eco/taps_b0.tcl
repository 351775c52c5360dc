# ==============================================================================
# taps_b0.tcl : nets of the b0 layout that the clip flag taps
# ==============================================================================

# Each entry is a net, the instance that drives it in the release 1.0
# layout, and 1 where the net is the complement of the signal named. An
# inverted carry goes through the group's second inverter. A fourth
# element lists loads of a carry that already drives eight, which move
# behind the group's spare buffer, whose output the flag then takes.

set eco_banks {
  0 {
    group         spare_r2c3
    charge_carry  {_21150_ _46194_ 0}
    shot_carry    {_20992_ _46036_ 0}
    record_valid  {{u_bank0.record_stage_valid[2]} {u_bank0.record_stage_valid[2]$_DFF_PN0_} 0}
    clear_valid   {net14112 fanout14218 0}
    core_reset    {net14119 fanout14225 0}
  }
  1 {
    group         spare_r2c6
    charge_carry  {_22065_ _47109_ 1}
    shot_carry    {_21862_ _46906_ 0}
    record_valid  {{u_bank1.record_stage_valid[2]} {u_bank1.record_stage_valid[2]$_DFF_PN0_} 0}
    clear_valid   {net11735 rebuffer11743 0}
    core_reset    {net10574 rebuffer10582 0}
  }
  2 {
    group         spare_r0c2
    charge_carry  {_22462_ _47506_ 0}
    shot_carry    {_22265_ _47309_ 1}
    record_valid  {{u_bank2.record_stage_valid[2]} {u_bank2.record_stage_valid[2]$_DFF_PN0_} 0}
    clear_valid   {net10937 rebuffer10945 0}
    core_reset    {net10308 rebuffer10316 0}
  }
  3 {
    group         spare_r0c6
    charge_carry  {_22783_ _47827_ 0 {{_47845_ B} {_47857_ B}}}
    shot_carry    {_22631_ _47675_ 1}
    record_valid  {{u_bank3.record_stage_valid[2]} {u_bank3.record_stage_valid[2]$_DFF_PN0_} 0}
    clear_valid   {net14071 fanout14177 0}
    core_reset    {net10183 rebuffer10191 0}
  }
}

# The flags meet in the middle row, and bit 25 of the word is the output
# of the peak bit's AND gate, moved behind the spare mux. test_mode holds
# the flags off the word in scan test.
set eco_shared {
  west_group    spare_r1c3
  east_group    spare_r1c6
  pick_valid    {net12977 rebuffer12985 0}
  word_bit      {_00522_ _25566_ 0}
  test_mode     {net12339 load_slew12347 0}
}
