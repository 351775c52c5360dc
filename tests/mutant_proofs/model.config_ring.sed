# ==============================================================================
# model.config_ring.sed : shift clock gate as an enable, for the bounded proof
# ==============================================================================

s/always_ff @(posedge shift_clk) begin/always_ff @(posedge clk) if (shift_enable) begin/
