# ==============================================================================
# crossings.sdc : bounds between core_clk and ring_clk
# ==============================================================================

# ------------------------------------------------------------------------------
# Ring to core
# ------------------------------------------------------------------------------

# The commit request reaches core_clk through sync_2ff, and the ring bytes are
# copied through a clock gate enabled from that synchronizer while they are
# held. Only the skew between the bits matters, so the paths are bounded to
# one core period and their hold check is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Core to ring
# ------------------------------------------------------------------------------

# The acknowledge level returns through sync_2ff on the ring side, bounded to
# one core period with no hold check like the request
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
