// ============================================================================
// field_power_tb.sv : scan-read and two-bank record tests of release 1.5
// ============================================================================

module field_power_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int FRAME_BYTES     = 182;
  localparam int FRAME_LINES     = 23;
  localparam int CASE_LINES      = 4096;
  localparam int FIELD_SLOTS     = 16;
  localparam int SUBFIELDS       = 1024;
  localparam int BANKS           = 4;
  localparam int SWEEP_CYCLES    = 256;
  localparam int READ_AHEAD      = 4;
  localparam int RESET_CORE_LOW  = 10;
  localparam int RESET_RING_LOW  = 5;
  localparam int IDLE_CYCLES     = 400;
  localparam int WATCHDOG_CYCLES = 400000;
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

  string test_name   = "read_activity";
  string case_name   = "workload";
  real   core_period = 6.944;
  real   ring_period = 40.0;
  int    record_gap  = 0;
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
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("record_gap=%d", record_gap));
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
    if (case_field_count > FIELD_SLOTS) begin
      fail($sformatf("%s has %0d fields, the bench holds %0d", path, case_field_count, FIELD_SLOTS));
      end_run();
    end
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

  // Bits 55:48 of a record line hold the idle cycles before the record
  function automatic logic [55:0] field_record(int field, int number);
    return case_data[case_field_line[field] + 1 + number][55:0];
  endfunction

  function automatic logic [31:0] field_word(int field, int number);
    return case_data[case_field_line[field] + 1 + record_count(field) + number][31:0];
  endfunction

  function automatic int bank_of(logic [9:0] index);
    return int'({index[5], index[0]});
  endfunction

  // Subfield {y, x} at a bank address {y[4:1], x[4:1]}
  function automatic logic [9:0] subfield_at(int address, int bank);
    logic [4:0] y;
    logic [4:0] x;
    y = {address[7:4], bank[1]};
    x = {address[3:0], bank[0]};
    return {y, x};
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================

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
    ring_commit = 1'b0;
    if (ring_busy !== 1'b1) fail("ring_busy did not rise after a commit");
    do @(negedge ring_clk); while (ring_busy !== 1'b0);
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================

  // chg_ready comes from a register, so its value at the falling edge is the
  // one that the next rising edge takes with chg_valid. A record waits its
  // idle cycles after the previous handshake before it is presented.
  logic [47:0] record_queue [$];
  int          record_wait  [$];
  bit          taking = 1'b0;
  int          idle   = 1 << 20;

  always @(negedge core_clk) begin
    bit presented;
    if (taking) begin
      void'(record_queue.pop_front());
      void'(record_wait.pop_front());
      idle = 0;
    end
    presented = record_queue.size() > 0 && idle >= record_wait[0];
    chg_valid = presented;
    chg_data  = presented ? record_queue[0] : '0;
    taking    = presented && chg_ready === 1'b1;
    if (!presented) idle++;
  end

  task automatic push_records(int field);
    logic [55:0] line;
    for (int r = 0; r < record_count(field); r++) begin
      line = field_record(field, r);
      record_queue.push_back(line[47:0]);
      record_wait.push_back(int'(line[55:48]) + record_gap);
    end
  endtask

  task automatic wait_records();
    while (record_queue.size() > 0) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Pick words
  // ==========================================================================

  // Besides the model's words, every field must order exactly the subfields
  // that its records load with shots, and count them in its end word
  logic [31:0] expect_words [$];
  int          expect_field [$];
  int          word_number  [0:FIELD_SLOTS-1];
  bit          loaded       [0:FIELD_SLOTS-1][SUBFIELDS];
  int          loaded_count [0:FIELD_SLOTS-1];
  bit          watching   = 1'b0;
  int          words_seen = 0;
  int          picks_seen = 0;

  task automatic expect_field_words(int field);
    logic [55:0] line;
    word_number[field]  = 0;
    loaded_count[field] = 0;
    for (int i = 0; i < SUBFIELDS; i++) loaded[field][i] = 1'b0;
    for (int r = 0; r < record_count(field); r++) begin
      line = field_record(field, r);
      if (line[23:16] != 0 && !loaded[field][line[33:24]]) begin
        loaded[field][line[33:24]] = 1'b1;
        loaded_count[field]++;
      end
    end
    for (int w = 0; w < word_count(field); w++) begin
      expect_words.push_back(field_word(field, w));
      expect_field.push_back(field);
    end
  endtask

  task automatic check_order(int field, logic [31:0] word);
    if (!word[31]) begin
      picks_seen++;
      if (!loaded[field][word[9:0]]) begin
        fail($sformatf("field %0d: subfield %0d picked, but not loaded or picked before", field,
                       word[9:0]));
      end else begin
        loaded[field][word[9:0]] = 1'b0;
        loaded_count[field]--;
      end
    end else begin
      if (loaded_count[field] != 0) begin
        fail($sformatf("field %0d: %0d loaded subfields never ordered", field, loaded_count[field]));
      end
      if (int'(word[10:0]) != word_number[field]) begin
        fail($sformatf("field %0d: end word counts %0d picks, %0d came", field, word[10:0],
                       word_number[field]));
      end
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
          check_order(field, pick_data);
          word_number[field]++;
          words_seen++;
        end
      end
    end
  end

  task automatic wait_words();
    while (expect_words.size() > 0) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Power-up and fields
  // ==========================================================================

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

  int active_frame = -1;

  // Queued behind the field before, unless it needs a new frame first
  task automatic send_field(int field);
    if (field_frame(field) != active_frame) begin
      wait_records();
      wait_words();
      ring_send_frame(field_frame(field));
      active_frame = field_frame(field);
    end
    expect_field_words(field);
    push_records(field);
  endtask

  // ==========================================================================
  // Scan reads
  // ==========================================================================

  longint expected_reads [BANKS];
  longint scans_total = 0;
  longint picks_total = 0;

  // Each scan reads the candidates of each bank, the subfields loaded with
  // shots and not yet picked. The first scan of a field also reads bank
  // addresses 0 to 3, whose map words were not read ahead.
  task automatic tally_reads(int field);
    logic [55:0] line;
    logic [31:0] word;
    bit          waiting [SUBFIELDS];
    int          candidates [BANKS];
    for (int i = 0; i < SUBFIELDS; i++) waiting[i] = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) candidates[bank] = 0;
    for (int r = 0; r < record_count(field); r++) begin
      line = field_record(field, r);
      if (line[23:16] != 0 && !waiting[line[33:24]]) begin
        waiting[line[33:24]] = 1'b1;
        candidates[bank_of(line[33:24])]++;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int address = 0; address < READ_AHEAD; address++) begin
        if (!waiting[subfield_at(address, bank)]) expected_reads[bank]++;
      end
    end
    for (int w = 0; w < word_count(field); w++) begin
      word = field_word(field, w);
      scans_total++;
      for (int bank = 0; bank < BANKS; bank++) expected_reads[bank] += candidates[bank];
      if (!word[31]) begin
        picks_total++;
        if (!waiting[word[9:0]]) begin
          fail($sformatf("case field %0d: pick of subfield %0d, which holds no candidate", field,
                         word[9:0]));
        end
        waiting[word[9:0]] = 1'b0;
        candidates[bank_of(word[9:0])]--;
      end
    end
  endtask

  function automatic string per_pick(longint reads);
    return picks_total > 0 ? $sformatf("%0.2f", real'(reads) / real'(picks_total)) : "-";
  endfunction

  task automatic check_reads();
    longint charge;
    longint thermal;
    longint total;
    total = 0;
    $display("scan reads of case %s: %0d scans, %0d picks", case_name, scans_total, picks_total);
    for (int bank = 0; bank < BANKS; bank++) begin
      charge  = dut.u_field_power_probe.charge_reads[bank];
      thermal = dut.u_field_power_probe.thermal_reads[bank];
      total  += charge;
      $display("bank %0d: %6d charge and %6d thermal reads, %6d expected, %s a pick", bank, charge,
               thermal, expected_reads[bank], per_pick(charge));
      if (charge != expected_reads[bank]) begin
        fail($sformatf("bank %0d made %0d charge scan reads, %0d expected", bank, charge,
                       expected_reads[bank]));
      end
      if (thermal != expected_reads[bank]) begin
        fail($sformatf("bank %0d made %0d thermal scan reads, %0d expected", bank, thermal,
                       expected_reads[bank]));
      end
    end
    $display("all banks: %0d reads, %s a pick, against %0d without skipping", total,
             per_pick(total), BANKS * SWEEP_CYCLES * scans_total);
  endtask

  // The records go back to back and pick_ready stays high
  task automatic run_read_activity();
    load_case_file({case_folder(), "../../cases/", case_name, ".hex"});
    power_up();
    for (int field = 0; field < case_field_count; field++) begin
      tally_reads(field);
      send_field(field);
    end
    wait_records();
    wait_words();
  endtask

  // ==========================================================================
  // Two banks' records completing in one cycle
  // ==========================================================================

  // Each field is sent alone, so the probe's count can be read between them
  task automatic run_two_banks();
    longint earlier;
    longint reached;
    load_case_file({case_folder(), "two_banks.hex"});
    power_up();
    for (int field = 0; field < case_field_count; field++) begin
      earlier = dut.u_field_power_probe.held_writes;
      send_field(field);
      wait_records();
      wait_words();
      reached = dut.u_field_power_probe.held_writes - earlier;
      $display("field %0d: %0d records, %0d picks, %0d cycles with a held write beside another bank's",
               field, record_count(field), word_count(field) - 1, reached);
      if (reached == 0) begin
        fail($sformatf("field %0d: no cycle with two banks' record writes and a held one", field));
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #1;
    case (test_name)
      "read_activity": run_read_activity();
      "two_banks":     run_two_banks();
      default: begin
        fail({"no test named ", test_name});
        end_run();
      end
    endcase

    // Nothing may follow the last end word
    core_wait(IDLE_CYCLES);
    if (expect_words.size() != 0) fail($sformatf("%0d words never came", expect_words.size()));
    if (test_name == "read_activity") check_reads();
    $display("%0d pick and end words checked, %0d picks, in %0d core cycles", words_seen, picks_seen,
             core_cycle);
    end_run();
  end

endmodule
