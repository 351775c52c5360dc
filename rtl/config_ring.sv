// ============================================================================
// config_ring.sv : register ring and its commit handshake
// ============================================================================

module config_ring (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    ring_in,
  input  logic          ring_shift,
  input  logic          ring_commit,
  output logic [7:0]    ring_out,
  output logic          ring_busy,
  output logic [1455:0] frame,
  output logic          request,
  input  logic          acknowledge
);

  localparam int BYTES = 182;

  logic [7:0] ring_bytes [BYTES];
  logic       shift_enable;
  logic       shift_clk;
  logic       commit_taken;
  logic       acknowledge_synced;
  logic       request_last;

  // ==========================================================================
  // Byte registers
  // ==========================================================================

  assign shift_enable = ring_shift & ~ring_busy;

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift_enable),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  // The bytes have no reset, so that a ring reset cannot change a frame that
  // the core may still be copying
  always_ff @(posedge shift_clk) begin
    ring_bytes[0] <= ring_in;
    for (int i = 1; i < BYTES; i++) begin
      ring_bytes[i] <= ring_bytes[i - 1];
    end
  end

  assign ring_out = ring_bytes[BYTES - 1];

  // Frame order
  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      frame[8 * j +: 8] = ring_bytes[BYTES - 1 - j];
    end
  end

  // ==========================================================================
  // Commit handshake
  // ==========================================================================

  sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  assign commit_taken = ring_commit & ~ring_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (commit_taken) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // A core reset can cut the acknowledge short and raise it again for the same
  // request, just as the request falls. Busy therefore stays high until the
  // acknowledge has been sampled low on an edge after the request fell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request;
    end
  end

  // Busy is set by the reset, so it also covers the first cycle after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b1;
    end else begin
      ring_busy <= commit_taken | request | request_last | acknowledge_synced;
    end
  end

endmodule
