# ==============================================================================
# corner_rc.tcl : wire estimates at sign-off's slow and fast corners
# ==============================================================================

# Sign-off times its slow and fast corners with the nominal extraction's
# capacitance times 1.12 and 0.88. The platform's estimate is the same at
# every corner, so a path into a weak driver's long net read 0.47 ns better
# in the flow than at sign-off (fast-3, b0). The platform's values are read
# again here with each corner's scale, for the repairs that follow.
proc ::corner_rc_scaled {command corner scale arguments} {
  set at [lsearch -exact $arguments -capacitance]
  if {$at >= 0} {
    lset arguments [expr {$at + 1}] [expr {[lindex $arguments [expr {$at + 1}]] * $scale}]
  }
  ::$command {*}$arguments -corner $corner
}

foreach {corner scale} {slow 1.12 fast 0.88} {
  rename ::set_layer_rc ::corner_rc_set_layer_rc
  rename ::set_wire_rc ::corner_rc_set_wire_rc
  proc ::set_layer_rc {args} [format {corner_rc_scaled corner_rc_set_layer_rc %s %s $args} $corner $scale]
  proc ::set_wire_rc {args} [format {corner_rc_scaled corner_rc_set_wire_rc %s %s $args} $corner $scale]
  try {
    source $::env(PLATFORM_DIR)/setRC.tcl
  } finally {
    rename ::set_layer_rc {}
    rename ::set_wire_rc {}
    rename ::corner_rc_set_layer_rc ::set_layer_rc
    rename ::corner_rc_set_wire_rc ::set_wire_rc
  }
}
rename ::corner_rc_scaled {}
