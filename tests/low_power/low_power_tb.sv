// ============================================================================
// low_power_tb.sv : stale-word, first-cycle and activity tests of clock gating
// ============================================================================

module low_power_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int FRAME_BYTES     = 182;
  localparam int FRAME_LINES     = 23;
  localparam int CASE_LINES      = 2048;
  localparam int FIELD_SLOTS     = 16;
  localparam int CLEAR_CYCLES    = 256;
  localparam int RESET_CORE_LOW  = 10;
  localparam int RESET_RING_LOW  = 5;
  localparam int FLAG_CLEAR      = 8;
  localparam int WATCHDOG_CYCLES = 120000;
  localparam int ERROR_LIMIT     = 20;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk    = 1'b0;
  logic        ring_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        ring_rst_n  = 1'b0;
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

  // ==========================================================================
  // Run settings and errors
  // ==========================================================================

  string test_name   = "stale_words";
  real   core_period = 6.944;
  real   ring_period = 40.0;
  int    error_count = 0;

  task automatic end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
    if (error_count == ERROR_LIMIT) end_run();
  endtask

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_period / 3.0);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run not finished after %0d core cycles", WATCHDOG_CYCLES));
      end_run();
    end
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Case file
  // ==========================================================================

  logic [63:0] case_data [0:CASE_LINES-1];
  int          case_frame_count = 0;
  int          case_field_count = 0;
  int          case_field_line [0:FIELD_SLOTS-1];
  logic [7:0]  frame_store [0:FIELD_SLOTS-1][0:FRAME_BYTES-1];

  // The case files lie beside this file, wherever the run starts
  function automatic string case_folder();
    string path;
    path = `__FILE__;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == "/") return {path.substr(0, i), "cases/"};
    end
    return "cases/";
  endfunction

  task automatic load_cases(string name);
    load_case_file({case_folder(), name, ".hex"});
  endtask

  task automatic load_case_file(string path);
    int line;
    for (int i = 0; i < CASE_LINES; i++) case_data[i] = '0;
    $readmemh(path, case_data);
    if (case_data[0][63:48] != 16'h5F5C) begin
      fail($sformatf("%s is missing or not a case file", path));
      end_run();
    end
    case_frame_count = int'(case_data[0][47:32]);
    case_field_count = int'(case_data[0][31:16]);
    line = 1;
    for (int f = 0; f < case_frame_count; f++) begin
      for (int j = 0; j < FRAME_BYTES; j++) begin
        frame_store[f][j] = case_data[line + j / 8][8 * (j % 8) +: 8];
      end
      line += FRAME_LINES;
    end
    for (int k = 0; k < case_field_count; k++) begin
      case_field_line[k] = line;
      line += 1 + int'(case_data[line][31:16]) + int'(case_data[line][15:0]);
    end
    if (line != int'(case_data[0][15:0])) begin
      fail($sformatf("%s has %0d lines, its header says %0d", path, line, case_data[0][15:0]));
      end_run();
    end
  endtask

  function automatic int field_frame(int field);
    return int'(case_data[case_field_line[field]][47:32]);
  endfunction

  function automatic int record_count(int field);
    return int'(case_data[case_field_line[field]][31:16]);
  endfunction

  function automatic int word_count(int field);
    return int'(case_data[case_field_line[field]][15:0]);
  endfunction

  function automatic logic [47:0] field_record(int field, int number);
    return case_data[case_field_line[field] + 1 + number][47:0];
  endfunction

  function automatic logic [31:0] field_word(int field, int number);
    return case_data[case_field_line[field] + 1 + record_count(field) + number][31:0];
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================

  longint commit_cycle;

  // Inputs change on the falling edge, away from the rising edge that takes them
  task automatic ring_send_frame(int slot);
    for (int j = 0; j < FRAME_BYTES; j++) begin
      do @(negedge ring_clk); while (ring_busy !== 1'b0);
      ring_shift = 1'b1;
      ring_in    = frame_store[slot][j];
      @(negedge ring_clk);
      ring_shift = 1'b0;
    end
    do @(negedge ring_clk); while (ring_busy !== 1'b0);
    ring_commit = 1'b1;
    @(negedge ring_clk);
    ring_commit  = 1'b0;
    commit_cycle = core_cycle;

    // Busy rises on the commit edge and falls once the core holds the copy
    if (ring_busy !== 1'b1) fail("ring_busy did not rise after a commit");
    do @(negedge ring_clk); while (ring_busy !== 1'b0);
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================

  // chg_ready comes from a register, so its value at the falling edge is the
  // one that the next rising edge takes with chg_valid
  logic [47:0] record_queue [$];
  int          record_field [$];
  bit          record_first [$];
  bit          taking = 1'b0;
  longint      first_taken_cycle [0:FIELD_SLOTS-1];

  always @(negedge core_clk) begin
    if (taking) begin
      if (record_first[0]) first_taken_cycle[record_field[0]] = core_cycle;
      void'(record_queue.pop_front());
      void'(record_field.pop_front());
      void'(record_first.pop_front());
    end
    chg_valid = record_queue.size() > 0;
    chg_data  = chg_valid ? record_queue[0] : '0;
    taking    = chg_valid && chg_ready === 1'b1;
  end

  task automatic push_records(int field);
    first_taken_cycle[field] = -1;
    for (int r = 0; r < record_count(field); r++) begin
      record_queue.push_back(field_record(field, r));
      record_field.push_back(field);
      record_first.push_back(r == 0);
    end
  endtask

  task automatic wait_records();
    while (record_queue.size() > 0) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Pick words
  // ==========================================================================

  logic [31:0] expect_words [$];
  int          expect_field [$];
  int          word_number  [0:FIELD_SLOTS-1];
  bit          watching   = 1'b0;
  int          words_seen = 0;
  longint      end_word_cycle;

  task automatic expect_field_words(int field);
    word_number[field] = 0;
    for (int w = 0; w < word_count(field); w++) begin
      expect_words.push_back(field_word(field, w));
      expect_field.push_back(field);
    end
  endtask

  always @(negedge core_clk) begin
    if (watching && pick_ready === 1'b1) begin
      if ($isunknown(pick_valid)) begin
        fail("pick_valid is unknown");
      end else if (pick_valid) begin
        if (expect_words.size() == 0) begin
          fail($sformatf("pick word %08h arrived with none expected", pick_data));
        end else begin
          logic [31:0] expected;
          int          field;
          expected = expect_words.pop_front();
          field    = expect_field.pop_front();
          if (pick_data !== expected) begin
            fail($sformatf("field %0d word %0d: %08h, the model gives %08h",
                           field, word_number[field], pick_data, expected));
          end
          word_number[field]++;
          words_seen++;
          if (expected[31]) end_word_cycle = core_cycle + 1;
        end
      end
    end
  end

  task automatic wait_words();
    while (expect_words.size() > 0) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint release_cycle;

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_wait(RESET_CORE_LOW);
    core_rst_n = 1'b1;
    repeat (RESET_RING_LOW) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_wait(4);
    pick_ready = 1'b1;
    watching   = 1'b1;
  endtask

  // Once a reset has acted chg_ready must be low, so the field queued then
  // can only start after the reset
  task automatic reset_and_queue(bit core, bit ring, int field);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    core_wait(FLAG_CLEAR);
    if (chg_ready !== 1'b0) begin
      fail($sformatf("chg_ready is %b %0d cycles into the reset", chg_ready, FLAG_CLEAR));
    end
    expect_field_words(field);
    push_records(field);
    if (core) begin
      core_wait(RESET_CORE_LOW - FLAG_CLEAR);
      core_rst_n = 1'b1;
    end
    if (ring) begin
      repeat (RESET_RING_LOW) @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
    release_cycle = core_cycle;
  endtask

  // ==========================================================================
  // Stale words at bank address 0
  // ==========================================================================

  // Every field is queued behind the last, so it starts on the first cycle
  // after the clear, unless the case asks for a new frame between them
  task automatic run_stale_words();
    int active;
    load_cases("stale_words");
    power_up();
    active = -1;
    for (int field = 0; field < case_field_count; field++) begin
      if (field_frame(field) != active) begin
        wait_records();
        wait_words();
        ring_send_frame(field_frame(field));
        active = field_frame(field);
      end
      expect_field_words(field);
      push_records(field);
    end
    wait_records();
    wait_words();
  endtask

  // ==========================================================================
  // First record and first pick after a clear or a reset
  // ==========================================================================

  task automatic check_first(int field, string after, longint from_cycle, int least);
    if (first_taken_cycle[field] < 0) begin
      fail($sformatf("field %0d: first record never taken", field));
    end else if (first_taken_cycle[field] - from_cycle < least) begin
      fail($sformatf("field %0d: first record taken %0d cycles after %s, before %0d", field,
                     first_taken_cycle[field] - from_cycle, after, least));
    end else begin
      $display("field %0d: first record taken %0d cycles after %s", field,
               first_taken_cycle[field] - from_cycle, after);
    end
  endtask

  task automatic run_late_enable();
    longint end_seen;
    load_cases("late_enable");
    if (case_field_count != 5) begin
      fail("late_enable needs five fields");
      end_run();
    end
    power_up();
    ring_send_frame(field_frame(0));

    // Queued behind the field before, so taken on the first cycle after the clear
    expect_field_words(0);
    push_records(0);
    expect_field_words(1);
    push_records(1);
    while (first_taken_cycle[1] < 0) @(negedge core_clk);
    end_seen = end_word_cycle;
    check_first(1, "the end word before it", end_seen, CLEAR_CYCLES);
    wait_records();
    wait_words();

    // Core reset alone keeps the configuration
    core_wait(20);
    reset_and_queue(1'b1, 1'b0, 2);
    wait_records();
    check_first(2, "the core reset", release_cycle, CLEAR_CYCLES);
    wait_words();

    // Ring reset alone needs a new commit, which the queued field waits for
    core_wait(20);
    reset_and_queue(1'b0, 1'b1, 3);
    ring_send_frame(field_frame(3));
    wait_records();
    check_first(3, "the commit after the ring reset", commit_cycle, 1);
    wait_words();

    // Both resets
    core_wait(20);
    reset_and_queue(1'b1, 1'b1, 4);
    ring_send_frame(field_frame(4));
    wait_records();
    check_first(4, "the commit after both resets", commit_cycle, 1);
    wait_words();
  endtask

  // ==========================================================================
  // Gate activity on the workload
  // ==========================================================================

  localparam int GATE_SLOTS   = 64;
  localparam int BANKS        = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam int NAME_WIDTH   = 26;

  // A path missing from the design stops elaboration
  logic [GATE_SLOTS-1:0] gated_clock;
  string                 gate_name [GATE_SLOTS];

  `define CLOCK_GATE(number, path) \
    assign gated_clock[number] = dut.path.gated_clk; \
    initial gate_name[number] = `"path`";

  `include "clock_gates.svh"

  `undef CLOCK_GATE

  // Pulses of each gated clock
  bit     counting     = 1'b0;
  int     opened [GATE_SLOTS];
  longint core_counted = 0;
  longint ring_counted = 0;

  for (genvar slot = 0; slot < GATE_SLOTS; slot++) begin : g_opened
    always @(posedge gated_clock[slot]) begin
      if (counting) opened[slot]++;
    end
  end

  always @(posedge core_clk) if (counting) core_counted++;
  always @(posedge ring_clk) if (counting) ring_counted++;

  // Work that the case asks of each unit
  int frames_sent   = 0;
  int core_resets   = 0;
  int records_total = 0;
  int words_total   = 0;
  int fields_ended  = 0;
  int records_in    [BANKS];
  int neighbours_in [BANKS];
  int windows_in    [BANKS];
  int candidates_in [BANKS];
  int scan_reads_in [BANKS];

  function automatic int bank_of(logic [9:0] index);
    return int'({index[5], index[0]});
  endfunction

  // A pick heats three rows or columns of its 5 x 5 neighbourhood in the
  // banks of its own row or column parity and two in the others. The bank's
  // slots then span 3 x rows + columns - 3 cycles, and its enable stays high
  // for two more while the last read passes request_update[0] and [1].
  task automatic tally_field(int field);
    logic [47:0] record;
    logic [31:0] word;
    int          home;
    int          position;
    int          rows;
    int          columns;
    for (int r = 0; r < record_count(field); r++) begin
      record = field_record(field, r);
      home   = bank_of(record[33:24]);
      records_in[home]++;
      records_total++;
    end
    position = 0;
    for (int w = 0; w < word_count(field); w++) begin
      word = field_word(field, w);
      words_total++;
      if (word[31]) begin
        fields_ended++;
      end else begin
        // A subfield is a candidate in every scan up to the one that picks it
        position++;
        home = bank_of(word[9:0]);
        candidates_in[home] += position;
        for (int bank = 0; bank < BANKS; bank++) begin
          rows    = word[5] == bank[1] ? 3 : 2;
          columns = word[0] == bank[0] ? 3 : 2;
          neighbours_in[bank] += rows * columns;
          windows_in[bank]    += 3 * rows + columns - 1;
        end
      end
    end
`ifdef RELEASE_1_5
    tally_scan_reads(field);
`endif
  endtask

`ifdef RELEASE_1_5
  // Release 1.5 reads only candidates in a scan, and in a field's first scan
  // also bank addresses 0 to 3 of each bank, whose map words are not read
  // ahead. Bank address {y[4:1], x[4:1]} below 4 means y < 2 and x < 8.
  task automatic tally_scan_reads(int field);
    logic [47:0] record;
    logic [31:0] word;
    bit          waiting [1024];
    int          candidates [BANKS];
    for (int i = 0; i < 1024; i++) waiting[i] = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      candidates[bank]     = 0;
      scan_reads_in[bank] += 4;
    end
    for (int r = 0; r < record_count(field); r++) begin
      record = field_record(field, r);
      if (record[23:16] != 0 && !waiting[record[33:24]]) begin
        waiting[record[33:24]] = 1'b1;
        candidates[bank_of(record[33:24])]++;
        if (record[33:29] < 2 && record[28:24] < 8) scan_reads_in[bank_of(record[33:24])]--;
      end
    end
    for (int w = 0; w < word_count(field); w++) begin
      word = field_word(field, w);
      for (int bank = 0; bank < BANKS; bank++) scan_reads_in[bank] += candidates[bank];
      if (!word[31] && waiting[word[9:0]]) begin
        waiting[word[9:0]] = 1'b0;
        candidates[bank_of(word[9:0])]--;
      end
    end
  endtask
`endif

  // Every scan ends in one word, and a clear follows each core reset and each
  // end word. Each frame is committed once.
  function automatic longint activity_bound(string name);
    string  gate;
    int     number;
    longint scans;
    longint sweeps;
    longint clears;
    gate   = name;
    number = 0;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == ".") begin
        gate   = name.substr(i + 1, name.len() - 1);
        number = name.substr(i - 1, i - 1).atoi();
      end
    end
    scans  = words_total;
    sweeps = core_resets + fields_ended + scans;
    clears = core_resets + fields_ended;
    case (gate)
      "u_shift_gate":     return FRAME_BYTES * frames_sent;
      "u_copy_gate":      return frames_sent;
      "u_activate_gate":  return frames_sent;
      "u_queue_gate":     return 2 * records_total;
      "u_output_gate":    return records_total;
      "u_pick_gate":      return scans;
      "u_entry_gate":     return 2 * words_total;
      "u_record_gate":    return 5 * records_in[number];
`ifdef RELEASE_1_5
      "u_charge_gate":    return SWEEP_CYCLES * clears + scan_reads_in[number] + 2 * records_in[number];
      "u_thermal_gate":   return SWEEP_CYCLES * clears + scan_reads_in[number] + 2 * neighbours_in[number];
      "u_step_gate":      return scan_reads_in[number] + neighbours_in[number];
`else
      "u_charge_gate":    return SWEEP_CYCLES * sweeps + 2 * records_in[number];
      "u_thermal_gate":   return SWEEP_CYCLES * sweeps + 2 * neighbours_in[number];
      "u_step_gate":      return SWEEP_CYCLES * scans + neighbours_in[number];
`endif
      "u_neighbour_gate": return windows_in[number];
      "u_pipeline_gate":  return 4 * candidates_in[number] + 5 * neighbours_in[number];
      "u_minimum_gate":   return scans + candidates_in[number];
      default:            return -1;
    endcase
  endfunction

  function automatic string padded(string text);
    string result;
    result = text;
    while (result.len() < NAME_WIDTH) result = {result, " "};
    return result;
  endfunction

  task automatic check_activity();
    longint bound;
    int     gates;
    counting = 1'b0;
    gates    = 0;
    $display("gate activity over %0d core_clk and %0d ring_clk cycles", core_counted, ring_counted);
    for (int slot = 0; slot < GATE_SLOTS; slot++) begin
      if (gate_name[slot] != "") begin
        gates++;
        bound = activity_bound(gate_name[slot]);
        if (bound < 0) begin
          fail($sformatf("no activity bound for %s", gate_name[slot]));
        end else begin
          $display("%s opened %6d, bound %6d", padded(gate_name[slot]), opened[slot], bound);
          if (opened[slot] > bound) begin
            fail($sformatf("%s opened in %0d cycles, over its bound of %0d", gate_name[slot],
                           opened[slot], bound));
          end
        end
      end
    end
    if (gates == 0) fail("no clock gate listed");
  endtask

  // The records go back to back and pick_ready stays high, as in the top
  // testbench's workload run, whose case file this is
  task automatic run_gate_activity();
    int active;
    load_case_file({case_folder(), "../../cases/workload.hex"});
    power_up();
    core_resets = 1;
    counting    = 1'b1;
    active      = -1;
    for (int field = 0; field < case_field_count; field++) begin
      if (field_frame(field) != active) begin
        wait_records();
        wait_words();
        ring_send_frame(field_frame(field));
        frames_sent++;
        active = field_frame(field);
      end
      tally_field(field);
      expect_field_words(field);
      push_records(field);
    end
    wait_records();
    wait_words();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #1;
    case (test_name)
      "stale_words":   run_stale_words();
      "late_enable":   run_late_enable();
      "gate_activity": run_gate_activity();
      default: begin
        fail({"no test named ", test_name});
        end_run();
      end
    endcase

    // Nothing may follow the last end word
    core_wait(400);
    if (expect_words.size() != 0) fail($sformatf("%0d words never came", expect_words.size()));
    if (test_name == "gate_activity") check_activity();
    $display("%0d pick and end words checked in %0d core cycles", words_seen, core_cycle);
    end_run();
  end

endmodule
