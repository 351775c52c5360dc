// ============================================================================
// map_access_top.sv : SRAM accesses, skipped reads and gate pulses
// ============================================================================

module scan_access_counter (
  input logic        clk,
  input logic        rst_n,
  input logic        clear_valid,
  input logic        scan_valid,
  input logic        scan_issue,
  input logic        scan_unmapped,
  input logic [31:0] scan_charge,
  input logic [31:0] scan_thermal,
  input logic        record_take,
  input logic        record_write,
  input logic        write_held,
  input logic        neighbour_valid,
  input logic        write_valid,
  input logic        element_valid,
  input logic        element_update,
  input logic [31:0] charge_word,
  input logic [31:0] thermal_word,
  input logic        charge_enable,
  input logic        charge_write,
  input logic        thermal_enable,
  input logic        thermal_write
);

  localparam int WRITTEN   = 0;
  localparam int EMPTY     = 1;
  localparam int CANDIDATE = 2;

  longint issued [3];
  longint skipped [3];
  longint captured [3];
  longint scan_unknown;
  longint unmapped_reads;
  longint update_reads;
  longint update_writes;
  longint record_reads;
  longint record_writes;
  longint clear_writes;
  longint charge_reads;
  longint charge_writes;
  longint charge_idle;
  longint thermal_reads;
  longint thermal_writes;
  longint thermal_idle;

  initial begin
    foreach (issued[kind]) begin
      issued[kind]   = 0;
      skipped[kind]  = 0;
      captured[kind] = 0;
    end
    scan_unknown   = 0;
    unmapped_reads = 0;
    update_reads   = 0;
    update_writes  = 0;
    record_reads   = 0;
    record_writes  = 0;
    clear_writes   = 0;
    charge_reads   = 0;
    charge_writes  = 0;
    charge_idle    = 0;
    thermal_reads  = 0;
    thermal_writes = 0;
    thermal_idle   = 0;
  end

  // The element is classified from the macros' arrays in the request cycle,
  // so a skipped one gets a kind too. No write reaches a bank during its scan,
  // so the arrays then hold what the read would return.
  function automatic int element_kind(logic [31:0] charge, logic [31:0] thermal);
    if ($isunknown(thermal[17]) || $isunknown(charge[11:0])) return -1;
    if (thermal[17]) return WRITTEN;
    if (charge[11:0] == 12'd0) return EMPTY;
    return CANDIDATE;
  endfunction

  int kind;

  // Requests, one cycle ahead of the macro
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (clear_valid === 1'b1) begin
        clear_writes += 2;
      end else begin
        if (scan_valid === 1'b1) begin
          kind = element_kind(scan_charge, scan_thermal);
          if (kind < 0) scan_unknown += 1;
          else if (scan_issue === 1'b1) issued[kind] += 1;
          else skipped[kind] += 1;
          if (scan_issue === 1'b1 && scan_unmapped === 1'b1) unmapped_reads += 1;
        end
        if (record_take === 1'b1) record_reads += 1;
        if (record_write === 1'b1 || write_held === 1'b1) record_writes += 1;
        if (neighbour_valid === 1'b1) update_reads += 1;
        if (write_valid === 1'b1) update_writes += 1;
      end
    end
  end

  // Kind of each element the lane receives, to check the classification above
  always @(posedge clk) begin
    if (rst_n === 1'b1 && element_valid === 1'b1 && element_update === 1'b0) begin
      if (thermal_word[17] === 1'b1) captured[WRITTEN] += 1;
      else if (charge_word[11:0] == 12'd0) captured[EMPTY] += 1;
      else captured[CANDIDATE] += 1;
    end
  end

  // Macro pins, on every clock edge the macro sees
  always @(posedge clk) begin
    if (charge_enable === 1'b1 && charge_write === 1'b1) charge_writes += 1;
    else if (charge_enable === 1'b1) charge_reads += 1;
    else charge_idle += 1;
    if (thermal_enable === 1'b1 && thermal_write === 1'b1) thermal_writes += 1;
    else if (thermal_enable === 1'b1) thermal_reads += 1;
    else thermal_idle += 1;
  end

endmodule

module map_access_top;

  sfsched_tb bench ();

  localparam int GATE_SLOTS = 64;

  longint core_cycles;
  longint picks;

  initial begin
    core_cycles = 0;
    picks       = 0;
  end

  always @(posedge bench.dut.core_clk) begin
    core_cycles += 1;
    if (bench.dut.u_sequencer.update_start === 1'b1) picks += 1;
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  // CANDIDATE_MAP is defined for release 1.5 alone. The map's word reaches
  // the bank port's candidate register one cycle ahead of the scan request
  // that it qualifies.
`ifdef CANDIDATE_MAP
  logic map_unread;

  always @(posedge bench.dut.core_clk) map_unread <= bench.dut.u_map.word_valid !== 1'b1;

  `define SCAN_ISSUE(index) bench.dut.u_bank``index.scan_read
  `define SCAN_UNMAPPED map_unread
`else
  `define SCAN_ISSUE(index) bench.dut.u_bank``index.scan_valid
  `define SCAN_UNMAPPED 1'b0
`endif

  `define SCAN_WORD(index, ram) \
    bench.dut.u_bank``index.u_``ram``_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[ \
      bench.dut.u_bank``index.sweep_address]

  `define BANK_COUNTER(index) \
    scan_access_counter bank``index ( \
      .clk             (bench.dut.core_clk), \
      .rst_n           (bench.dut.u_bank``index.rst_n), \
      .clear_valid     (bench.dut.u_bank``index.clear_valid), \
      .scan_valid      (bench.dut.u_bank``index.scan_valid), \
      .scan_issue      (`SCAN_ISSUE(index)), \
      .scan_unmapped   (`SCAN_UNMAPPED), \
      .scan_charge     (`SCAN_WORD(index, charge)), \
      .scan_thermal    (`SCAN_WORD(index, thermal)), \
      .record_take     (bench.dut.u_bank``index.record_take), \
      .record_write    (bench.dut.u_bank``index.record_write), \
      .write_held      (bench.dut.u_bank``index.write_held), \
      .neighbour_valid (bench.dut.u_bank``index.neighbour_valid), \
      .write_valid     (bench.dut.u_bank``index.write_valid), \
      .element_valid   (bench.dut.u_bank``index.element_valid), \
      .element_update  (bench.dut.u_bank``index.element_update), \
      .charge_word     (bench.dut.u_bank``index.charge_word), \
      .thermal_word    (bench.dut.u_bank``index.thermal_word), \
      .charge_enable   (bench.dut.u_bank``index.charge_enable), \
      .charge_write    (bench.dut.u_bank``index.charge_write), \
      .thermal_enable  (bench.dut.u_bank``index.thermal_enable), \
      .thermal_write   (bench.dut.u_bank``index.thermal_write) \
    );

  `BANK_COUNTER(0)
  `BANK_COUNTER(1)
  `BANK_COUNTER(2)
  `BANK_COUNTER(3)

  // ==========================================================================
  // Candidate map
  // ==========================================================================

`ifdef CANDIDATE_MAP
  longint map_reads;
  longint map_record_sets;
  longint map_pick_sets;
  longint map_clear_writes;
  longint map_idle;
  longint map_lookaheads;

  initial begin
    map_reads        = 0;
    map_record_sets  = 0;
    map_pick_sets    = 0;
    map_clear_writes = 0;
    map_idle         = 0;
    map_lookaheads   = 0;
  end

  // A clear writes zeros through the full mask, a record sets a loaded flag
  // in bits 3:0 and a pick a written flag in bits 7:4
  always @(posedge bench.dut.core_clk) begin
    if (bench.dut.u_map.map_enable === 1'b1 && bench.dut.u_map.map_write === 1'b1) begin
      if (bench.dut.u_map.map_set !== 1'b1) map_clear_writes += 1;
      else if (|bench.dut.u_map.map_mask[3:0]) map_record_sets += 1;
      else map_pick_sets += 1;
    end else if (bench.dut.u_map.map_enable === 1'b1) begin
      map_reads += 1;
    end else begin
      map_idle += 1;
    end
    if (bench.dut.u_map.rst_n === 1'b1 && bench.dut.u_map.lookahead_valid === 1'b1) map_lookaheads += 1;
  end
`endif

  // ==========================================================================
  // Gated clocks
  // ==========================================================================

  // Rising edges of each gated clock once the core reset has released
  longint gate_opened [GATE_SLOTS];
  string  gate_name   [GATE_SLOTS];

  initial foreach (gate_opened[slot]) gate_opened[slot] = 0;

  `define CLOCK_GATE(number, path) \
    always @(posedge bench.dut.path.gated_clk) \
      if (bench.dut.core_reset_n === 1'b1) gate_opened[number] += 1; \
    initial gate_name[number] = `"path`";

  `include "clock_gates.svh"

  `undef CLOCK_GATE

  // ==========================================================================
  // Report
  // ==========================================================================

  `define BANK_SUM(name) (bank0.name + bank1.name + bank2.name + bank3.name)
  `define ACCESS_LINE(label, value) $display("ACCESS %s %0d", label, value);

  final begin
    `ACCESS_LINE("core_cycles", core_cycles)
    `ACCESS_LINE("picks", picks)
    `ACCESS_LINE("scan_issued_written", `BANK_SUM(issued[0]))
    `ACCESS_LINE("scan_issued_empty", `BANK_SUM(issued[1]))
    `ACCESS_LINE("scan_issued_candidate", `BANK_SUM(issued[2]))
    `ACCESS_LINE("scan_skipped_written", `BANK_SUM(skipped[0]))
    `ACCESS_LINE("scan_skipped_empty", `BANK_SUM(skipped[1]))
    `ACCESS_LINE("scan_skipped_candidate", `BANK_SUM(skipped[2]))
    `ACCESS_LINE("scan_captured_written", `BANK_SUM(captured[0]))
    `ACCESS_LINE("scan_captured_empty", `BANK_SUM(captured[1]))
    `ACCESS_LINE("scan_captured_candidate", `BANK_SUM(captured[2]))
    `ACCESS_LINE("scan_unknown", `BANK_SUM(scan_unknown))
    `ACCESS_LINE("scan_unmapped", `BANK_SUM(unmapped_reads))
    `ACCESS_LINE("update_reads", `BANK_SUM(update_reads))
    `ACCESS_LINE("update_writes", `BANK_SUM(update_writes))
    `ACCESS_LINE("record_reads", `BANK_SUM(record_reads))
    `ACCESS_LINE("record_writes", `BANK_SUM(record_writes))
    `ACCESS_LINE("clear_writes", `BANK_SUM(clear_writes))
    `ACCESS_LINE("charge_reads", `BANK_SUM(charge_reads))
    `ACCESS_LINE("charge_writes", `BANK_SUM(charge_writes))
    `ACCESS_LINE("charge_idle", `BANK_SUM(charge_idle))
    `ACCESS_LINE("thermal_reads", `BANK_SUM(thermal_reads))
    `ACCESS_LINE("thermal_writes", `BANK_SUM(thermal_writes))
    `ACCESS_LINE("thermal_idle", `BANK_SUM(thermal_idle))
`ifdef CANDIDATE_MAP
    `ACCESS_LINE("map_reads", map_reads)
    `ACCESS_LINE("map_record_sets", map_record_sets)
    `ACCESS_LINE("map_pick_sets", map_pick_sets)
    `ACCESS_LINE("map_clear_writes", map_clear_writes)
    `ACCESS_LINE("map_idle", map_idle)
    `ACCESS_LINE("map_lookaheads", map_lookaheads)
`endif
    foreach (gate_name[slot]) begin
      if (gate_name[slot] != "") $display("GATE %s %0d", gate_name[slot], gate_opened[slot]);
    end
  end

endmodule
