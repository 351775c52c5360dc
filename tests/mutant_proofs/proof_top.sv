// ============================================================================
// proof_top.sv : reset sequence around the miter of the bounded proof
// ============================================================================

module proof_top (
  input logic core_clk
);

  localparam int RESET_CYCLES = 4;

  logic [2:0] cycles = '0;
  logic       resets_n;

  always_ff @(posedge core_clk) begin
    if (cycles != 3'd7) cycles <= cycles + 3'd1;
  end

  assign resets_n = cycles >= RESET_CYCLES;

  // Inputs left open here become free inputs of the proof, shared by both designs
  miter u_miter (
    .in_core_clk   (core_clk),
    .in_ring_clk   (core_clk),
    .in_core_rst_n (resets_n),
    .in_ring_rst_n (resets_n),
    .in_test_mode  (1'b0),
    .in_scan_en    (1'b0)
  );

endmodule
