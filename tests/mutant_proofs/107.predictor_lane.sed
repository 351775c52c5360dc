# ==============================================================================
# 107.predictor_lane.sed : lane 0 stage-5 candidate flag has no reset
# ==============================================================================

# As 113, in lane 0 alone (BANK 0)
/^      result_candidate <= 1'b0;$/d
/^      result_candidate <= product_candidate;$/d
/^endmodule$/i\
  if (BANK == 2'd0) begin : g_candidate_unreset\
    always_ff @(posedge clk) begin\
      result_candidate <= product_candidate;\
    end\
  end else begin : g_candidate_reset\
    always_ff @(posedge clk or negedge rst_n) begin\
      if (!rst_n) begin\
        result_candidate <= 1'b0;\
      end else begin\
        result_candidate <= product_candidate;\
      end\
    end\
  end\

