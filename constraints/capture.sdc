# ==============================================================================
# capture.sdc : scan capture mode, both domains on core_clk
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

# Capture runs the ring domain on core_clk through the clock mux and takes
# functional data, so the ring-to-core paths become same-clock paths
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

set ring_port_clock core_clk
set ring_port_period $core_period
source $constraints_dir/interfaces.sdc
source $constraints_dir/test_resets.sdc
