// ============================================================================
// decay_lookup.sv : decay table read ports for the lanes
// ============================================================================

module decay_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1023:0]    decay_table,
  input  logic [3:0][5:0]  decay_step,
  output logic [3:0][15:0] decay_factor
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decay_factor <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        decay_factor[lane] <= decay_table[{decay_step[lane], 4'd0} +: 16];
      end
    end
  end

endmodule
