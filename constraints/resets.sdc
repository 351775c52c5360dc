# ==============================================================================
# resets.sdc : bounds on the asynchronous reset inputs
# ==============================================================================

# Both resets are asynchronous inputs. They reach only reset synchronizers in
# functional mode, so their wires are bounded to one core period and carry no
# hold check.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
