// ============================================================================
// sfsched.sv : subfield heating-order scheduler, top level
// ============================================================================

module sfsched (
  // West: charge records
  input  logic        chg_valid,
  output logic        chg_ready,
  input  logic [47:0] chg_data,

  // East: picks
  output logic        pick_valid,
  input  logic        pick_ready,
  output logic [31:0] pick_data,

  // North: register ring
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        ring_shift,
  input  logic        ring_commit,
  output logic        ring_busy,

  // South: clocks, resets and test
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
