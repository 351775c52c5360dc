# ==============================================================================
# 110.predictor_lane.sed : lane 0 stage-3 update flag has no reset
# ==============================================================================

# As 113, in lane 0 alone (BANK 0)
/^      partial_update    <= 1'b0;$/d
/^      partial_update    <= factor_update;$/d
/^endmodule$/i\
  if (BANK == 2'd0) begin : g_update_unreset\
    always_ff @(posedge clk) begin\
      partial_update <= factor_update;\
    end\
  end else begin : g_update_reset\
    always_ff @(posedge clk or negedge rst_n) begin\
      if (!rst_n) begin\
        partial_update <= 1'b0;\
      end else begin\
        partial_update <= factor_update;\
      end\
    end\
  end\

