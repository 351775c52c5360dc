# ==============================================================================
# flow.sdc : implementation constraints of the fast grade, test controls free
# ==============================================================================

# The base grade's flow.sdc with core_clk at 6.0 ns. The shared parts are
# sourced from the folder above, whose files stay byte for byte those of
# release 1.0 and 1.1, so that their builds are not redone.
set constraints_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks run at their functional periods. test_mode and scan_en carry no
# case analysis, so core_clk also reaches the ring registers through the clock
# mux and the scan data pins stay timed: hold is then repaired for the
# functional, shift and capture paths in one pass.
set core_period 6.0
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# ------------------------------------------------------------------------------
# Interfaces and resets
# ------------------------------------------------------------------------------

set ring_port_clock ring_clk
set ring_port_period $ring_period
source $constraints_dir/interfaces.sdc

# The resets are timed as the tester drives them in the scan modes, on the
# core_clk edge, so that hold into the synchronizers' first stages and removal
# behind the bypass are repaired here. The functional mode cuts their hold
# and bounds their wires instead (resets.sdc).
source $constraints_dir/test_resets.sdc

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate. It is timed as an input on
# core_clk with the scan ports' budget, so that its buffer tree is built to the
# core period. It changes a whole test clock period away from any capture
# edge, so its hold check is dropped.
set_input_delay {*}$core_arrival -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# SRAM input hold
# ------------------------------------------------------------------------------

# The SRAM inputs end routing with the least hold slack, and sign-off's
# extraction reads them about 20 ps worse than the flow's. Their hold is
# repaired against 50 ps more uncertainty than the other paths, in the flow
# only.
set sram_clock_pins [get_pins */A_CLK]
set_clock_uncertainty -hold 0.1 $sram_clock_pins

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# With test_mode free, every register behind the ring clock mux is also clocked
# by core_clk, so each path between the clocks is timed a second time from
# core_clk to core_clk at the core period, with its hold check (the capture
# mode's paths). The ring_clk halves would add ring port budgets to core_clk
# captures that cannot occur, so they are cut here; func.sdc bounds them.
set_false_path -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -to [get_clocks ring_clk]
