// ============================================================================
// four_state_tb.sv : control outputs known after reset from X
// ============================================================================

module four_state_tb;

  // ==========================================================================
  // Clocks, reset lengths and check window
  // ==========================================================================

  localparam realtime CORE_PERIOD    = 6.944ns;
  localparam realtime RING_PERIOD    = 40.0ns;
  localparam realtime RING_PHASE     = 7.0ns;
  localparam int      RESET_CORE_MIN = 8;
  localparam int      RESET_RING_MIN = 4;
  localparam int      RESET_SYNC     = 2;
  localparam int      CLEAR_CYCLES   = 256;
  localparam int      CLEAR_MARGIN   = 8;
  localparam int      CHECK_CYCLES   = 400;
  localparam int      ERROR_LIMIT    = 20;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  // Every input but the resets is held at its idle value from time 0
  logic        core_clk    = 1'b0;
  logic        ring_clk    = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        chg_valid   = 1'b0;
  logic        chg_ready;
  logic [47:0] chg_data    = '0;
  logic        pick_valid;
  logic        pick_ready  = 1'b0;
  logic [31:0] pick_data;
  logic [7:0]  ring_in     = '0;
  logic [7:0]  ring_out;
  logic        ring_shift  = 1'b0;
  logic        ring_commit = 1'b0;
  logic        ring_busy;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [7:0]  scan_in     = '0;
  logic [7:0]  scan_out;

  sfsched dut (
    .chg_valid   (chg_valid),
    .chg_ready   (chg_ready),
    .chg_data    (chg_data),
    .pick_valid  (pick_valid),
    .pick_ready  (pick_ready),
    .pick_data   (pick_data),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_commit (ring_commit),
    .ring_busy   (ring_busy),
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .core_rst_n  (core_rst_n),
    .ring_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both fall from X at time 0 and are released after exactly their minimum
  // low time, with both clocks running
  initial begin
    core_rst_n = 1'b0;
    #(RESET_CORE_MIN * CORE_PERIOD);
    core_rst_n = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    #(RESET_RING_MIN * RING_PERIOD);
    ring_rst_n = 1'b1;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int CONTROLS = 11;

  logic [CONTROLS-1:0] controls;
  assign controls = {chg_ready, pick_valid, ring_busy, scan_out};

  function automatic string control_name(int index);
    case (index)
      10:      return "chg_ready";
      9:       return "pick_valid";
      8:       return "ring_busy";
      default: return $sformatf("scan_out[%0d]", index);
    endcase
  endfunction

  int errors;
  int samples;
  int unknown [CONTROLS];

  // Sampled at the falling edge of each clock, away from the rising edges at
  // which the outputs change
  task automatic sample(string clock_name, int cycle);
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        unknown[index]++;
        errors++;
        if (errors <= ERROR_LIMIT) begin
          $display("core cycle %0d (%s low): %s is %b", cycle, clock_name, control_name(index), controls[index]);
        end
      end
    end
  endtask

  int  core_cycle;
  bit  checking;

  always @(negedge core_clk) begin
    core_cycle++;
    if (checking) sample("core_clk", core_cycle);
  end

  always @(negedge ring_clk) begin
    if (checking) sample("ring_clk", core_cycle);
  end

  initial begin
    int released;

    wait (core_rst_n && ring_rst_n);
    released = core_cycle;
    repeat (RESET_SYNC + CLEAR_CYCLES + CLEAR_MARGIN) @(posedge core_clk);
    checking = 1'b1;
    $display("check from core cycle %0d, %0d cycles after both resets ended", core_cycle, core_cycle - released);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    // Summary
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      $display("unknown in %0d of %0d samples  %s", unknown[index], samples, control_name(index));
    end
    if (errors > 0) begin
      $error("FOUR STATE FAIL  %0d unknown samples", errors);
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
