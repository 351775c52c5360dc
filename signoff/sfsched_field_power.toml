# ============================================================================
# sfsched_field_power.toml : sign-off of release 1.5, full-field power
# ============================================================================

include = ["signoff/sfsched_field_power.limits.toml", "signoff/power_sources.toml"]
design  = "build/field_power/design.json"
name    = "sfsched-field-power-$rev"

[vars]
rev = "a0"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Release 1.3's RTL with the candidate map, whose 256x8 SRAM stands in the
# central band, laid out at 144 MHz with the base constraints
[files]
synth = "build/field_power/flow/synth/sfsched.v"
def   = "build/field_power/flow/results/ihp-sg13g2/sfsched/$rev/6_final.def"
gds   = "build/field_power/flow/results/ihp-sg13g2/sfsched/$rev/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x8_c3_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the functional ones
# ----------------------------------------------------------------------------

# Scan data takes a fifth of the period of its chain's clock in every mode,
# 1.389 ns of the 6.944 ns core period in func. Chains 6 and 7 hold the ring
# domain, on ring_clk in func.
[[timing.port]]
name = ["scan_out[6]", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.389]
output_ns = [0.0, 1.389]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*", "core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# In the test modes the functional ports keep their budgets, on core_clk
[[timing.port]]
name = ["chg_valid", "chg_data*", "chg_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["pick_valid", "pick_data*", "pick_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_in*", "ring_shift", "ring_commit", "ring_out*", "ring_busy"]
modes = ["shift", "capture"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test controls are driven like the data ports
[[timing.port]]
name = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flops after the floorplan and are stitched into eight chains after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["chg_data[34]", "chg_data[35]", "chg_data[36]", "chg_data[37]", "chg_data[38]", "chg_data[39]",
         "chg_data[40]", "chg_data[41]", "chg_data[42]", "chg_data[43]", "chg_data[44]", "chg_data[45]",
         "chg_data[46]"]
reason = "reserved bits of the charge record, which the loader ignores"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_shadow.acknowledge"]
reason = "request and acknowledge levels of the four-phase commit handshake between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.ring_bytes*"]
to     = ["u_shadow.pending*"]
reason = "the ring holds its bytes while busy, and the copy's clock gate is enabled from the request synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each domain that they reach"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets on the core_clk edge"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules are left out, as a release run leaves them out above
# 10,000 cells, because they take about two hours a revision, most of it in
# the latch-up rules on one core. make drc-extra runs them on their own. The
# main rules run in full.
[decks]
extra_rules = false
