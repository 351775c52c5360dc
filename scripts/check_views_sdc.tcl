# ==============================================================================
# check_views_sdc.tcl : hand-off constraints read on the hand-off netlist
# ==============================================================================

# Environment: VIEW_LIBS, VIEW_NETLIST, VIEW_SDC and VIEW_SETUP (check_setup
# report). Every warning that this session prints fails the check; the make
# recipe reads the log for them.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design sfsched

puts "check_views_sdc: reading $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)

# ------------------------------------------------------------------------------
# Objects the constraints reached
# ------------------------------------------------------------------------------

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {core_clk ring_clk}} {
  error "the constraints define the clocks {$clocks}, not core_clk and ring_clk"
}

# A full update of both path types, so that references and exceptions are
# resolved here and not in the chip's first run
report_checks -path_delay min_max -format end > /dev/null
report_tns > /dev/null

# check_setup lists what is left unconstrained on purpose, such as the reset
# inputs, which carry a max delay and no input delay. Its lines go to a report
# of their own and are not counted as warnings of this session.
check_setup -verbose > $::env(VIEW_SETUP)

puts "check_views_sdc: clocks $clocks, [llength [get_ports *]] ports"
