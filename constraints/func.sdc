# ==============================================================================
# func.sdc : functional mode, core at 144 MHz and ring at 25 MHz
# ==============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 6.944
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

set ring_port_clock ring_clk
set ring_port_period $ring_period
source $constraints_dir/interfaces.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/resets.sdc
