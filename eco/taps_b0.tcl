# ==============================================================================
# taps_b0.tcl : nets of the b0 layout that the clip flag taps
# ==============================================================================

# Each entry is a net, the instance that drives it in the release 1.0
# layout, and 1 where the net is the complement of the signal named. An
# inverted carry goes through the group's second inverter.

set eco_banks {
  0 {
    group         spare_r2c1
    charge_carry  {_21236_ _46335_ 0}
    shot_carry    {_21092_ _46191_ 0}
    record_valid  {{u_bank0.record_stage_valid[2]} {u_bank0.record_stage_valid[2]$_DFF_PN0_} 0}
    clear_valid   {net14801 fanout14886 0}
    core_reset    {net10622 rebuffer10630 0}
  }
  1 {
    group         spare_r2c4
    charge_carry  {_22154_ _47253_ 1}
    shot_carry    {_21974_ _47073_ 0}
    record_valid  {{u_bank1.record_stage_valid[2]} {u_bank1.record_stage_valid[2]$_DFF_PN0_} 0}
    clear_valid   {net10941 rebuffer10949 0}
    core_reset    {net12888 fanout12896 0}
  }
  2 {
    group         spare_r0c1
    charge_carry  {_22442_ _47541_ 0}
    shot_carry    {_22369_ _47468_ 0}
    record_valid  {{u_bank2.record_stage_valid[2]} {u_bank2.record_stage_valid[2]$_DFF_PN0_} 0}
    clear_valid   {net11648 rebuffer11656 0}
    core_reset    {net12800 fanout12808 0}
  }
  3 {
    group         spare_r0c4
    charge_carry  {_22789_ _47888_ 0}
    shot_carry    {_22650_ _47749_ 1}
    record_valid  {{u_bank3.record_stage_valid[2]} {u_bank3.record_stage_valid[2]$_DFF_PN0_} 0}
    clear_valid   {net11069 rebuffer11077 0}
    core_reset    {net10367 rebuffer10375 0}
  }
}

# The flags meet in the middle row, and bit 25 of the word is the output
# of the peak bit's AND gate, moved behind the spare mux. test_mode holds
# the flags off the word in scan test.
set eco_shared {
  west_group    spare_r1c1
  east_group    spare_r1c4
  pick_valid    {net7204 rebuffer7212 0}
  word_bit      {_00478_ _25577_ 0}
  test_mode     {net7018 rebuffer7026 0}
}
