# ==============================================================================
# model.config_shadow.sed : copy clock gates as enables, for the bounded proof
# ==============================================================================

s/always_ff @(posedge copy_clk) begin/always_ff @(posedge clk) if (copy_enable) begin/
s/always_ff @(posedge activate_clk) begin/always_ff @(posedge clk) if (activate_enable) begin/
