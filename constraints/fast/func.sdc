# ==============================================================================
# func.sdc : functional mode of the fast grade, core at 166.7 MHz
# ==============================================================================

# The base grade's func.sdc with core_clk at 6.0 ns. The shared parts are
# sourced from the folder above, whose files stay byte for byte those of
# release 1.0 and 1.1, so that their builds are not redone.
set constraints_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 6.0
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Functional operation holds both test controls low, so the ring clock mux
# passes ring_clk and the scan multiplexers pass functional data
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Interfaces and crossings
# ------------------------------------------------------------------------------

# The scan ports take a fifth of 6.0 ns, 1.2 ns, in interfaces.sdc; the
# crossings and the reset wires are bounded to one core period of 6.0 ns
set ring_port_clock ring_clk
set ring_port_period $ring_period
source $constraints_dir/interfaces.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/resets.sdc
