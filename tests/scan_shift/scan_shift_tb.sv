// ============================================================================
// scan_shift_tb.sv : flush of every scan chain of the netlist
// ============================================================================

module scan_shift_tb;

  // ==========================================================================
  // Shift settings
  // ==========================================================================

  localparam realtime PERIOD        = 40.0ns;
  localparam int      WINDOW        = 16;
  localparam int      SEQUENCE      = 32767;
  localparam int      CHAIN_OFFSET  = 4000;
  localparam int      ERROR_LIMIT   = 20;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk    = 1'b0;
  logic        ring_clk    = 1'b0;
  logic        core_rst_n  = 1'b1;
  logic        ring_rst_n  = 1'b1;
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
  logic        test_mode   = 1'b1;
  logic        scan_en     = 1'b1;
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

  always #(PERIOD / 2) core_clk = ~core_clk;

  // ==========================================================================
  // Chain lengths and register taps
  // ==========================================================================

  // Written from the chain list for the netlist under test
  `include "chains.svh"

  localparam int LOADED   = LONGEST + WINDOW;
  localparam int CYCLES   = LOADED + 2 * LONGEST;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A 15-bit maximal-length sequence (x^15 + x + 1). The sum of two shifts of
  // it is a third shift, whose runs of zeros are at most 14 long, so any two
  // chain places differ within WINDOW cycles. Chains start CHAIN_OFFSET apart,
  // more than a chain length, and all bits turn to their complement at LOADED.
  bit sequence_bits [SEQUENCE];

  initial begin
    automatic bit [14:0] state = 15'h0001;
    for (int index = 0; index < SEQUENCE; index++) begin
      sequence_bits[index] = state[0];
      state = {state[0] ^ state[1], state[14:1]};
    end
  end

  function automatic bit pattern(int chain, int cycle);
    return sequence_bits[(cycle + chain * CHAIN_OFFSET) % SEQUENCE] ^ (cycle >= LOADED);
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int errors;
  int compared     [CHAINS];
  int tapped       [CHAINS];
  int output_wrong [CHAINS];
  int place_wrong  [CHAINS];

  task automatic report(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%s", text);
    end
  endtask

  // Before edge `cycle`, place k of chain c holds the bit driven before edge
  // cycle - 1 - k, and scan_out holds the one driven LENGTH cycles earlier
  initial begin
    automatic realtime start = $realtime;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern(chain, cycle - LENGTH[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            output_wrong[chain]++;
            report($sformatf("chain %0d: scan_out is %b, %b expected, cycle %0d", chain, scan_out[chain], expected, cycle));
          end
        end
      end

      if (cycle >= LONGEST && cycle < LOADED) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int place = 0; place < LENGTH[chain]; place++) begin
            tapped[chain]++;
            if (chain_bit[chain][place] !== pattern(chain, cycle - 1 - place)) begin
              place_wrong[chain]++;
              report($sformatf("chain %0d: place %0d holds %b, %b expected, cycle %0d",
                               chain, place, chain_bit[chain][place], pattern(chain, cycle - 1 - place), cycle));
            end
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %4d  scan_out %4d bits %4d wrong  registers %5d bits %5d wrong",
               chain, LENGTH[chain], compared[chain], output_wrong[chain], tapped[chain], place_wrong[chain]);
    end
    $display("cycles %0d at %0.0f ns, %0.1f us simulated", CYCLES, PERIOD / 1ns, ($realtime - start) / 1us);
    if (errors > 0) begin
      $error("SCAN SHIFT FAIL  %0d errors", errors);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
