// ============================================================================
// argmin_unit.sv : lowest predicted peak across the lanes
// ============================================================================

module argmin_unit (
  input  logic             clk,
  input  logic             rst_n,

  // Lane minima
  input  logic [3:0]       lane_valid,
  input  logic [3:0][15:0] lane_peak,
  input  logic [3:0][9:0]  lane_index,
  input  logic [3:0][19:0] lane_charge,
  input  logic [3:0][11:0] lane_shots,

  // Pick
  input  logic             take,
  output logic             pick_valid,
  output logic [15:0]      pick_peak,
  output logic [9:0]       pick_index,
  output logic [19:0]      pick_charge,
  output logic [11:0]      pick_shots
);

  // Candidate word: {valid, peak, index, charge, shots}
  localparam int WIDTH = 59;

  // Peak and index decide, so equal peaks go to the lower index
  function automatic logic [WIDTH-1:0] lower_of(input logic [WIDTH-1:0] first,
                                                input logic [WIDTH-1:0] second);
    logic first_lower;
    first_lower = first[58] && (!second[58] || first[57:32] < second[57:32]);
    return first_lower ? first : second;
  endfunction

  logic [3:0][WIDTH-1:0] lane;
  logic [1:0][WIDTH-1:0] pair;
  logic [WIDTH-1:0]      best;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane[i] = {lane_valid[i], lane_peak[i], lane_index[i], lane_charge[i], lane_shots[i]};
    end
  end

  // Pairs, final and pick registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair        <= '0;
      best        <= '0;
      pick_valid  <= 1'b0;
      pick_peak   <= '0;
      pick_index  <= '0;
      pick_charge <= '0;
      pick_shots  <= '0;
    end else begin
      pair[0] <= lower_of(lane[0], lane[1]);
      pair[1] <= lower_of(lane[2], lane[3]);
      best    <= lower_of(pair[0], pair[1]);
      if (take) begin
        {pick_valid, pick_peak, pick_index, pick_charge, pick_shots} <= best;
      end
    end
  end

endmodule
