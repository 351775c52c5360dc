# ==============================================================================
# pin_sides.tcl : die side of each signal pin by name
# ==============================================================================

proc side_of {name} {
  switch -regexp -- $name {
    {^chg_} { return west }
    {^pick_} { return east }
    {^ring_(in|out|shift|commit|busy)} { return north }
    default { return south }
  }
}
