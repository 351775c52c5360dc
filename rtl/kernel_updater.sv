// ============================================================================
// kernel_updater.sv : neighbour slots of a pick for each bank
// ============================================================================

module kernel_updater (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [399:0]     kernel,
  input  logic             start,
  input  logic [9:0]       pick_index,

  // Neighbour of the current slot, one per bank
  output logic [3:0]       neighbour_valid,
  output logic [3:0][7:0]  neighbour_address,
  output logic [3:0][15:0] neighbour_weight,
  output logic [3:0]       neighbour_centre
);

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  // Slot s covers row s / 3 and column s % 3 of the bank's own 3 x 3 grid of
  // offsets, so every bank is served in the same nine cycles
  logic       active;
  logic [1:0] row;
  logic [1:0] column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      row    <= '0;
      column <= '0;
    end else if (start) begin
      active <= 1'b1;
      row    <= '0;
      column <= '0;
    end else if (active) begin
      if (column == 2'd2) begin
        column <= '0;
        if (row == 2'd2) begin
          active <= 1'b0;
          row    <= '0;
        end else begin
          row <= row + 2'd1;
        end
      end else begin
        column <= column + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Neighbours
  // ==========================================================================

  logic [4:0]       pick_y;
  logic [4:0]       pick_x;
  logic [3:0][15:0] class_weight;
  logic [3:0][2:0]  offset_y;
  logic [3:0][2:0]  offset_x;
  logic [3:0][6:0]  y;
  logic [3:0][6:0]  x;

  assign pick_y = pick_index[9:5];
  assign pick_x = pick_index[4:0];

  // Offsets dy + 2 and dx + 2 of this slot are odd where the bank's parity
  // differs from the pick's, and such a bank has only two rows or columns
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      offset_y[bank] = {row, 1'b0} + {2'd0, pick_y[0] ^ bank[1]};
      offset_x[bank] = {column, 1'b0} + {2'd0, pick_x[0] ^ bank[0]};
      y[bank]        = {2'd0, pick_y} + {4'd0, offset_y[bank]} - 7'd2;
      x[bank]        = {2'd0, pick_x} + {4'd0, offset_x[bank]} - 7'd2;
    end
  end

  // Weights by parity class {odd row, odd column}. The four banks take the
  // four classes in an order set by the pick's parity, so each weight is
  // selected once per slot rather than once per bank.
  always_comb begin
    for (int odd_row = 0; odd_row < 2; odd_row++) begin
      for (int odd_column = 0; odd_column < 2; odd_column++) begin
        class_weight[2*odd_row + odd_column] = '0;
        for (int r = 0; r < 3; r++) begin
          for (int c = 0; c < 3; c++) begin
            if (2*r + odd_row <= 4 && 2*c + odd_column <= 4 && row == 2'(r) && column == 2'(c)) begin
              class_weight[2*odd_row + odd_column] = kernel[16*(5*(2*r + odd_row) + 2*c + odd_column) +: 16];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_valid   <= '0;
      neighbour_address <= '0;
      neighbour_weight  <= '0;
      neighbour_centre  <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        neighbour_valid[bank]   <= active && offset_y[bank] <= 3'd4 && offset_x[bank] <= 3'd4
                                && y[bank][6:5] == 2'b00 && x[bank][6:5] == 2'b00;
        neighbour_address[bank] <= {y[bank][4:1], x[bank][4:1]};
        neighbour_weight[bank]  <= class_weight[{pick_y[0] ^ bank[1], pick_x[0] ^ bank[0]}];
        neighbour_centre[bank]  <= offset_y[bank] == 3'd2 && offset_x[bank] == 3'd2;
      end
    end
  end

endmodule
