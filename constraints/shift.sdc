# ==============================================================================
# shift.sdc : scan shift mode, 25 MHz on the core clock pin
# ==============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Shift selects core_clk at the ring clock mux, bypasses the reset
# synchronizers and opens every clock gate through its scan enable
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

set ring_port_clock core_clk
set ring_port_period $core_period
source $constraints_dir/interfaces.sdc
source $constraints_dir/test_resets.sdc
