// ============================================================================
// cells.sv : kit cell models and SRAM pins for the bounded proof
// ============================================================================

module sg13g2_mux2_1 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;
endmodule

(* blackbox *)
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_256x8_c3_bm_bist (
  input        A_CLK,
  input        A_MEN,
  input        A_WEN,
  input        A_REN,
  input  [7:0] A_ADDR,
  input  [7:0] A_DIN,
  input        A_DLY,
  output [7:0] A_DOUT,
  input  [7:0] A_BM,
  input        A_BIST_CLK,
  input        A_BIST_EN,
  input        A_BIST_MEN,
  input        A_BIST_WEN,
  input        A_BIST_REN,
  input  [7:0] A_BIST_ADDR,
  input  [7:0] A_BIST_DIN,
  input  [7:0] A_BIST_BM
);
endmodule
