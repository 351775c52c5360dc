# ==============================================================================
# interfaces.sdc : margins, drivers, loads and port budgets
# ==============================================================================

# Every mode file sets core_period, ring_port_clock and ring_port_period
# before sourcing this.

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers once the tree is
# built, and from the clock source before that
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival $ring_port_clock]

# West: charge records
set west_inputs [get_ports {chg_valid chg_data[*]}]
set_input_delay {*}$core_arrival -max 2.8 $west_inputs
set_input_delay {*}$core_arrival -min 0.0 $west_inputs
set_output_delay {*}$core_arrival -max 2.8 [get_ports chg_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports chg_ready]

# East: picks
set east_outputs [get_ports {pick_valid pick_data[*]}]
set_output_delay {*}$core_arrival -max 3.5 $east_outputs
set_output_delay {*}$core_arrival -min 0.0 $east_outputs
set_input_delay {*}$core_arrival -max 3.5 [get_ports pick_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports pick_ready]

# North: register ring, on ring_clk in func and on core_clk in the test modes
set ring_inputs [get_ports {ring_in[*] ring_shift ring_commit}]
set ring_outputs [get_ports {ring_out[*] ring_busy}]
set_input_delay {*}$ring_arrival -max 18.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 18.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# South: scan data, a fifth of the period of the chain's clock each way.
# Chains 6 and 7 hold the ring domain, so their outputs follow ring_clk.
set core_scan_budget [expr {0.2 * $core_period}]
set ring_scan_budget [expr {0.2 * $ring_port_period}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set ring_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max $core_scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_output_delay {*}$ring_arrival -max $ring_scan_budget $ring_scan_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_scan_outputs
