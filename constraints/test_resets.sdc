# ==============================================================================
# test_resets.sdc : resets as tester inputs in the scan modes
# ==============================================================================

# test_mode bypasses the reset synchronizers, so the tester drives every
# register's reset from the pins on the core_clk edge
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core_arrival -max [expr {0.2 * $core_period}] $reset_ports
set_input_delay {*}$core_arrival -min 0.0 $reset_ports
