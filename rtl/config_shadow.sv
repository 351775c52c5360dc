// ============================================================================
// config_shadow.sv : pending and active configuration copies
// ============================================================================

module config_shadow (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_reset_n,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1455:0] frame,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          request,
  output logic          acknowledge,
  input  logic          field_idle,
  output logic          configured,
  output logic [1023:0] decay_table,
  output logic [399:0]  kernel,
  output logic [15:0]   kself,
  output logic [2:0]    tshift
);

  // The spare frame bits above bit 1442 are not copied
  localparam int USED_BITS = 1443;

  logic                 request_synced;
  logic                 copy_enable;
  logic                 copy_clk;
  logic                 activate_enable;
  logic                 activate_clk;
  logic                 pending_new;
  logic [USED_BITS-1:0] pending;
  logic [USED_BITS-1:0] active;

  // ==========================================================================
  // Request crossing and acknowledge
  // ==========================================================================

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // ==========================================================================
  // Pending copy
  // ==========================================================================

  // The ring holds the frame while it is busy, so the copy is taken straight
  // from the ring registers on the first cycle of the synchronized request
  assign copy_enable = request_synced & ~acknowledge;

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_enable),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    pending <= frame[USED_BITS-1:0];
  end

  // ==========================================================================
  // Active copy
  // ==========================================================================

  // Neither reset may activate a frame, because the ring reset keeps the
  // active copy and the sequencer's idle state is not valid in a core reset
  assign activate_enable = pending_new & field_idle & rst_n & ring_reset_n;

  clock_gate u_activate_gate (
    .clk       (clk),
    .enable    (activate_enable),
    .scan_en   (scan_en),
    .gated_clk (activate_clk)
  );

  always_ff @(posedge activate_clk) begin
    active <= pending;
  end

  // ==========================================================================
  // Flags
  // ==========================================================================

  // Only the ring reset clears the flags, and it does so synchronously. The
  // core reset leaves them, so a field can start after it without a commit.
  // A copy on the cycle of an activation stays pending for the next field.
  always_ff @(posedge clk) begin
    if (!ring_reset_n) begin
      pending_new <= 1'b0;
    end else if (copy_enable) begin
      pending_new <= 1'b1;
    end else if (activate_enable) begin
      pending_new <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!ring_reset_n) begin
      configured <= 1'b0;
    end else if (activate_enable) begin
      configured <= 1'b1;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign decay_table = active[1023:0];
  assign kernel      = active[1423:1024];
  assign kself       = active[1439:1424];
  assign tshift      = active[1442:1440];

endmodule
