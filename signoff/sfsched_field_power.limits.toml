# SFSCHED field-power limits: full-field power at most 55.0 mW, every other target as the low-power release
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the 31,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Clocks by mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.944                  # 144 MHz
uncertainty_ns = [0.05, 0.2]       # hold, setup

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 40.0                   # scan at 25 MHz on the core clock pin
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0                   # 25 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.2]

# Port budgets, functional mode

[[timing.port]]
name = ["chg_valid", "chg_data*", "chg_ready"]
modes = ["func"]
input_ns = [0.0, 2.8]              # west, decompressor adjacent
output_ns = [0.0, 2.8]             # ready takes the same budget as its link
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["pick_valid", "pick_data*", "pick_ready"]
modes = ["func"]
input_ns = [0.0, 3.5]              # ready takes the same budget as its link
output_ns = [0.0, 3.5]             # east, sequencer across the die
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_in*", "ring_shift", "ring_commit", "ring_out*", "ring_busy"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput, from the bench's workload run

[[goal]]
figure = "bench_pick_interval"     # longest cycles between pick words
max = 300

[[goal]]
figure = "bench_first_pick"        # cycles from field end to the first pick
max = 300

# Outline, frozen with the RTL: 50% utilization at about 1.7:1 in a0;
# b0 is the same width less the north strip

[[goal]]
figure = "die_area_um2"            # a0 die 2,124.96 x 1,273.86 um
max = 2707000

# Power at 144 MHz on the full 1,024-subfield field, which the chip's
# budget takes: release 1.3 drew 64.1 mW (a0) there

[power]
workload = "+test=full_field"      # every subfield loaded, ordered to its end

[[goal]]
figure = "power_mw"                # sign-off power of the full-field run
max = 55.0
