// ============================================================================
// reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  // Assertion is asynchronous or, with ASYNC_ASSERT = 0, taken on a clock
  // edge too, so that no register behind it sees a reset edge near the clock
  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end
  end else begin : g_sync_assert
    always_ff @(posedge clk) begin
      stages <= {stages[0], rst_n_in};
    end
  end

  // Scan drives the reset straight from the pin. The bypass is the kit's
  // mux cell, so that synthesis can't merge it into logic that might glitch
  // when the synchronized reset changes while test_mode is low.
  sg13g2_mux2_1 u_bypass (
    .A0 (stages[1]),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
