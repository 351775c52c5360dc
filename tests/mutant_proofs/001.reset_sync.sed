# ==============================================================================
# 001.reset_sync.sed : ring-domain reset synchronizer never reset
# ==============================================================================

# Only the ring-domain instance asserts asynchronously
/g_async_assert/,/g_sync_assert/{
s/always_ff @(posedge clk or negedge rst_n_in) begin/always_ff @(posedge clk) begin/
s/if (!rst_n_in) begin/if (1'b0) begin/
}
