# ==============================================================================
# 113.predictor_lane.sed : lane 1 stage-2 candidate flag has no reset
# ==============================================================================

# The flag leaves the stage's reset block. BANK 1 is lane 1 alone, where the
# flag becomes a plain flip-flop that also loads during the reset.
/^      partial_candidate <= 1'b0;$/d
/^      partial_candidate <= factor_candidate;$/d
/^      partial_heat\[1\]   <= heat_reduced\[1\];$/{
n
n
a\
\
  if (BANK == 2'd1) begin : g_candidate_unreset\
    always_ff @(posedge clk) begin\
      partial_candidate <= factor_candidate;\
    end\
  end else begin : g_candidate_reset\
    always_ff @(posedge clk or negedge rst_n) begin\
      if (!rst_n) begin\
        partial_candidate <= 1'b0;\
      end else begin\
        partial_candidate <= factor_candidate;\
      end\
    end\
  end
}
