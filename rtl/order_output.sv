// ============================================================================
// order_output.sv : four-word pick buffer at the east port
// ============================================================================

module order_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        push,
  input  logic [31:0] word,
  output logic        full,
  output logic        pick_valid,
  input  logic        pick_ready,
  output logic [31:0] pick_data
);

  localparam int DEPTH = 4;

  logic [31:0]      entries [DEPTH];
  logic [31:0]      moved [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] valid_above;
  logic [DEPTH-1:0] valid_below;
  logic [DEPTH-1:0] entry_load;
  logic             port_valid;
  logic             pop;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Entry 0 drives the port, and the words move down one entry on each pop
  assign pop = entry_valid[0] & pick_ready;

  assign valid_above = {1'b0, entry_valid[DEPTH-1:1]};
  assign valid_below = {entry_valid[DEPTH-2:0], 1'b1};

  for (genvar i = 0; i < DEPTH - 1; i++) begin : g_move
    assign moved[i] = valid_above[i] ? entries[i + 1] : word;
  end
  assign moved[DEPTH - 1] = word;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        entry_load[i] = valid_above[i] | (push & entry_valid[i]);
      end else begin
        entry_load[i] = push & valid_below[i] & ~entry_valid[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (pop | push) begin
      entry_valid <= entry_load | (entry_valid & ~{DEPTH{pop}});
    end
  end

  // port_valid copies entry_valid[0] for the pin alone and takes the port
  // reset, which core_rst_n asserts at once. Out of reset the two are equal,
  // and only the pin sees the early assertion.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
    end else if (pop | push) begin
      port_valid <= entry_load[0] | (entry_valid[0] & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_load[i]) begin
        entries[i] <= pop ? moved[i] : word;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign pick_valid = port_valid;
  assign pick_data  = entries[0];
  assign full       = entry_valid[DEPTH - 1];

endmodule
