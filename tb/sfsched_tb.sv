// ============================================================================
// sfsched_tb.sv : self-checking top-level testbench of SFSCHED
// ============================================================================

module sfsched_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int FRAME_BYTES     = 182;
  localparam int FRAME_LINES     = 23;
  localparam int SUBFIELDS       = 1024;
  localparam int CASE_LINES      = 8192;
  localparam int FRAME_SLOTS     = 32;
  localparam int FIELD_SLOTS     = 64;
  localparam int NO_FIELD        = 'hFFFF;
  localparam int CLEAR_CYCLES    = 256;
  localparam int CLEAR_MARGIN    = 6;
  localparam int PICK_LIMIT      = 300;
  localparam int BUSY_LIMIT      = 8;
  localparam int RELEASE_EDGES   = 3;
  localparam int OUTPUT_WORDS    = 4;
  localparam int RESET_CORE_MIN  = 8;
  localparam int RESET_RING_MIN  = 4;
  localparam int RESET_SYNC      = 4;
  localparam int FLAG_CLEAR      = 8;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int ERROR_LIMIT     = 20;
  localparam int RATE_DRAIN      = 6;

  localparam real CAPTURE_PERIOD = 40.0;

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
  // Run settings, random numbers and errors
  // ==========================================================================

  string       test_name   = "workload";
  int unsigned seed        = 1;
  real         core_period = 6.944;
  real         ring_period = 40.0;
  real         ring_offset = 0.0;
  real         time_limit  = 4.0e6;
  bit          strict_frames = 1'b1;
  bit          measure_figures = 1'b0;

  int unsigned random_state = 32'h1234_5678;
  int          error_count  = 0;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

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
    if (error_count == ERROR_LIMIT) begin
      end_run();
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint core_cycle      = 0;
  longint ring_cycle      = 0;
  bit     ring_clock_held = 1'b0;

  task automatic start_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_offset);
        forever begin
          #(ring_period / 2.0);
          if (!ring_clock_held) ring_clk = ~ring_clk;
        end
      end
    join_none
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] case_data [0:CASE_LINES-1];
  int          case_frame_count = 0;
  int          case_field_count = 0;
  int          case_field_line [0:FIELD_SLOTS-1];
  logic [7:0]  frame_store [0:FRAME_SLOTS-1][0:FRAME_BYTES-1];

  task automatic load_cases(string name);
    int line;
    for (int i = 0; i < CASE_LINES; i++) begin
      case_data[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_data);
    if (case_data[0][63:48] != 16'h5F5C) begin
      fail($sformatf("tests/cases/%s.hex is missing or not a case file", name));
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
      fail($sformatf("tests/cases/%s.hex has %0d lines, its header says %0d", name, line,
                     case_data[0][15:0]));
    end
  endtask

  function automatic int case_frame_of(int field);
    return int'(case_data[case_field_line[field]][47:32]);
  endfunction

  function automatic int case_record_count(int field);
    return int'(case_data[case_field_line[field]][31:16]);
  endfunction

  function automatic int case_word_count(int field);
    return int'(case_data[case_field_line[field]][15:0]);
  endfunction

  function automatic logic [47:0] case_record(int field, int number);
    return case_data[case_field_line[field] + 1 + number][47:0];
  endfunction

  function automatic logic [31:0] case_word(int field, int number);
    return case_data[case_field_line[field] + 1 + case_record_count(field) + number][31:0];
  endfunction

  // ==========================================================================
  // Configuration as the bench follows it
  // ==========================================================================

  logic [7:0] ring_model     [0:FRAME_BYTES-1];
  bit         ring_known     [0:FRAME_BYTES-1];
  logic [7:0] active_frame   [0:FRAME_BYTES-1];
  logic [7:0] pending_frame  [0:FRAME_BYTES-1];
  logic [7:0] inflight_frame [0:FRAME_BYTES-1];
  logic [7:0] field_frame    [0:FRAME_BYTES-1];
  logic [7:0] race_frame     [0:FRAME_BYTES-1];

  bit     pending_valid       = 1'b0;
  bit     inflight            = 1'b0;
  bit     inflight_consumed   = 1'b0;
  bit     commit_unconfigured = 1'b0;
  bit     unconfigured_sure   = 1'b1;
  bit     race_allowed        = 1'b0;
  bit     field_raced         = 1'b0;
  longint commit_ring_cycle   = 0;
  bit     busy_overrun_seen   = 1'b0;
  int     commits_taken       = 0;
  event   commit_taken_event;

  function automatic bit frame_matches_slot(int slot);
    for (int j = 0; j < FRAME_BYTES; j++) begin
      if (field_frame[j] !== frame_store[slot][j]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Reference model, kept bit-exact with the Python model by the case files
  // ==========================================================================

  logic [47:0] field_log     [$];
  logic [31:0] model_words   [$];
  int unsigned model_charge  [0:SUBFIELDS-1];
  int unsigned model_shots   [0:SUBFIELDS-1];
  int unsigned model_temp    [0:SUBFIELDS-1];
  int unsigned model_stamp   [0:SUBFIELDS-1];
  bit          model_written [0:SUBFIELDS-1];

  function automatic int unsigned frame_entry(int offset);
    return {16'd0, field_frame[offset + 1], field_frame[offset]};
  endfunction

  task automatic model_order();
    int unsigned decay  [0:63];
    int unsigned weight [0:24];
    int unsigned kself;
    int          tshift;
    int          candidates [$];
    int unsigned now;
    int          picks;

    for (int k = 0; k < 64; k++) begin
      decay[k] = frame_entry(2 * k);
    end
    for (int k = 0; k < 25; k++) begin
      weight[k] = frame_entry(128 + 2 * k);
    end
    kself  = frame_entry(178);
    tshift = int'(field_frame[180][2:0]);

    // Loading
    for (int i = 0; i < SUBFIELDS; i++) begin
      model_charge[i]  = 0;
      model_shots[i]   = 0;
      model_temp[i]    = 0;
      model_stamp[i]   = 0;
      model_written[i] = 1'b0;
    end
    foreach (field_log[r]) begin
      int index;
      index = int'(field_log[r][33:24]);
      model_charge[index] += int'(field_log[r][15:0]);
      model_shots[index]  += int'(field_log[r][23:16]);
      if (model_charge[index] > 32'hF_FFFF) model_charge[index] = 32'hF_FFFF;
      if (model_shots[index] > 32'hFFF) model_shots[index] = 32'hFFF;
    end
    for (int i = 0; i < SUBFIELDS; i++) begin
      if (model_shots[i] != 0) candidates.push_back(i);
    end

    // Ordering
    model_words.delete();
    now   = 0;
    picks = 0;
    forever begin
      int unsigned n;
      int          best;
      int unsigned best_peak;
      int          py;
      int          px;
      longint      qp;

      n    = now >> 5;
      best = -1;
      best_peak = 0;
      foreach (candidates[c]) begin
        int          index;
        int unsigned step;
        longint      tdec;
        longint      heat;
        longint      peak;
        index = candidates[c];
        if (!model_written[index]) begin
          step = (n >> tshift) - (model_stamp[index] >> tshift);
          if (step > 63) step = 63;
          tdec = (longint'(model_temp[index]) * (longint'(decay[step]) + 1)) >> 16;
          heat = (longint'(model_charge[index]) * longint'(kself)) >> 20;
          peak = tdec + heat;
          if (peak > 65535) peak = 65535;
          if (best < 0 || 32'(peak) < best_peak) begin
            best      = index;
            best_peak = 32'(peak);
          end
        end
      end

      if (best < 0) begin
        model_words.push_back({1'b1, 20'd0, 11'(picks)});
        break;
      end
      model_words.push_back({1'b0, 5'd0, 16'(best_peak), 10'(best)});

      // Neighbourhood update
      py = best >> 5;
      px = best & 31;
      qp = longint'(model_charge[best]);
      for (int dy = -2; dy <= 2; dy++) begin
        for (int dx = -2; dx <= 2; dx++) begin
          int          index;
          int unsigned step;
          longint      tdec;
          longint      temp;
          if (py + dy >= 0 && py + dy < 32 && px + dx >= 0 && px + dx < 32) begin
            index = 32 * (py + dy) + (px + dx);
            step = (n >> tshift) - (model_stamp[index] >> tshift);
            if (step > 63) step = 63;
            tdec = (longint'(model_temp[index]) * (longint'(decay[step]) + 1)) >> 16;
            temp = tdec + ((qp * longint'(weight[5 * (dy + 2) + (dx + 2)])) >> 20);
            if (temp > 16383) temp = 16383;
            model_temp[index]  = 32'(temp);
            model_stamp[index] = n;
            if (dy == 0 && dx == 0) model_written[index] = 1'b1;
          end
        end
      end
      now += model_shots[best];
      picks++;
    end
  endtask

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  logic [31:0] expect_words [$];
  int          expect_tags  [$];
  logic [31:0] race_words   [$];
  int          race_serial  = -1;
  int          race_index   = 0;
  bit          race_old_ok  = 1'b0;
  bit          race_new_ok  = 1'b0;
  int          races_old    = 0;
  int          races_new    = 0;
  longint      field_end_at [int];

  bit     loader_idle       = 1'b1;
  int     current_field     = NO_FIELD;
  int     field_serial      = 0;
  bit     ordering_active   = 1'b0;
  int     ordering_serial   = -1;
  longint end_visible_cycle = 0;
  bit     clear_measurable  = 1'b0;

  int     fields_started    = 0;
  int     fields_ended      = 0;
  int     fields_done       = 0;
  int     fields_aborted    = 0;
  int     records_taken     = 0;
  int     words_taken       = 0;
  int     file_checked      = 0;
  int     model_only        = 0;
  int     last_word_tag     = -1;
  longint last_word_cycle   = 0;
  longint max_pick_interval = 0;
  longint max_first_pick    = 0;
  longint progress_cycle    = 0;
  longint field_order_cycles = 0;

  // Loading rate of records presented back to back
  longint     last_record_cycle = 0;
  logic [1:0] last_record_bank  = '0;
  longint     presented_since   = 0;
  bit         presented_seen    = 1'b0;
  longint     burst_start       = 0;
  int         burst_records     = 0;
  bit         burst_rated       = 1'b0;
  int         burst_pairs       = 0;
  int         bursts_rated      = 0;
  int         worst_rate_excess = 0;

  // Output buffer depth check after a stall
  bit     burst_armed       = 1'b0;
  bit     burst_running     = 1'b0;
  int     burst_length      = 0;
  int     burst_needed      = 0;
  int     bursts_checked    = 0;

  // A field whose first record met a commit's copy may take the old or the new frame, whole
  task automatic expect_raced_field();
    logic [7:0] old_frame [0:FRAME_BYTES-1];
    logic [31:0] old_words [$];
    old_frame = field_frame;
    model_order();
    old_words = model_words;
    field_frame = race_frame;
    model_order();
    race_words = model_words;
    field_frame = old_frame;
    race_serial = field_serial;
    race_index  = 0;
    race_old_ok = 1'b1;
    race_new_ok = 1'b1;
    model_only++;
    foreach (old_words[w]) begin
      expect_words.push_back(old_words[w]);
      expect_tags.push_back(field_serial);
    end
  endtask

  task automatic expect_field();
    bit use_file;

    if (field_raced) begin
      expect_raced_field();
      return;
    end
    model_order();
    use_file = 1'b0;
    if (current_field != NO_FIELD) begin
      if (!frame_matches_slot(case_frame_of(current_field))) begin
        if (strict_frames) begin
          fail($sformatf("field %0d of the case file ran with another frame than frame %0d",
                         current_field, case_frame_of(current_field)));
        end else begin
          $display("note: field %0d of the case file ran with the frame before frame %0d",
                   current_field, case_frame_of(current_field));
        end
      end else if (field_log.size() != case_record_count(current_field)) begin
        fail($sformatf("field %0d: %0d records taken, the case file has %0d", current_field,
                       field_log.size(), case_record_count(current_field)));
      end else begin
        use_file = 1'b1;
        if (model_words.size() != case_word_count(current_field)) begin
          fail($sformatf("field %0d: bench model gives %0d words, reference model %0d",
                         current_field, model_words.size(), case_word_count(current_field)));
        end else begin
          foreach (model_words[w]) begin
            if (model_words[w] !== case_word(current_field, w)) begin
              fail($sformatf("field %0d word %0d: bench model %08h, reference model %08h",
                             current_field, w, model_words[w], case_word(current_field, w)));
            end
          end
        end
      end
    end

    if (use_file) begin
      file_checked++;
      for (int w = 0; w < case_word_count(current_field); w++) begin
        expect_words.push_back(case_word(current_field, w));
        expect_tags.push_back(field_serial);
      end
    end else begin
      model_only++;
      foreach (model_words[w]) begin
        expect_words.push_back(model_words[w]);
        expect_tags.push_back(field_serial);
      end
    end
  endtask

  function automatic int words_left_of(int serial);
    int count;
    count = 0;
    foreach (expect_tags[i]) begin
      if (expect_tags[i] == serial) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================

  typedef struct {
    bit         shift;
    bit         commit;
    bit         junk;
    logic [7:0] value;
  } ring_command_t;

  ring_command_t ring_queue [$];
  bit            ring_presented = 1'b0;

  always @(negedge ring_clk) begin
    ring_presented = 1'b0;
    ring_shift  <= 1'b0;
    ring_commit <= 1'b0;
    ring_in     <= 8'(random_word());
    if (ring_queue.size() > 0) begin
      if (ring_queue[0].junk) begin
        if (ring_busy === 1'b1) begin
          ring_shift  <= 1'b1;
          ring_commit <= 1'b1;
        end else begin
          void'(ring_queue.pop_front());
        end
      end else if (ring_busy === 1'b0 && ring_rst_n) begin
        ring_presented = 1'b1;
        ring_shift  <= ring_queue[0].shift;
        ring_commit <= ring_queue[0].commit;
        ring_in     <= ring_queue[0].value;
      end
    end
  end

  task automatic push_ring(bit shift, bit commit, logic [7:0] value, bit junk = 1'b0);
    ring_command_t command;
    command.shift  = shift;
    command.commit = commit;
    command.junk   = junk;
    command.value  = value;
    ring_queue.push_back(command);
  endtask

  // Only the bytes that differ are shifted, so a frame two shifts away costs two cycles
  task automatic ring_send_frame(int slot, int commit_mode);
    int shifts;
    while (ring_queue.size() > 0) @(posedge ring_clk);
    shifts = FRAME_BYTES;
    for (int m = 0; m <= FRAME_BYTES; m++) begin
      bit match;
      match = 1'b1;
      for (int j = 0; j < FRAME_BYTES - m && match; j++) begin
        if (!ring_known[FRAME_BYTES - 1 - j - m]
            || ring_model[FRAME_BYTES - 1 - j - m] !== frame_store[slot][j]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        shifts = m;
        break;
      end
    end
    for (int j = FRAME_BYTES - shifts; j < FRAME_BYTES; j++) begin
      push_ring(1'b1, commit_mode == 2 && j == FRAME_BYTES - 1, frame_store[slot][j]);
    end
    if (commit_mode == 1 || (commit_mode == 2 && shifts == 0)) begin
      push_ring(1'b0, 1'b1, 8'h00);
    end
  endtask

  task automatic ring_commit_now();
    push_ring(1'b0, 1'b1, 8'h00);
  endtask

  task automatic ring_wait_idle();
    do begin
      @(posedge ring_clk);
    end while (ring_queue.size() > 0 || inflight || ring_busy !== 1'b0);
  endtask

  task automatic ring_wait_commit(int count);
    while (commits_taken < count) @(commit_taken_event);
  endtask

  function automatic bit commit_queued();
    foreach (ring_queue[i]) begin
      if (ring_queue[i].commit) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit first_record_blocked();
    if (race_allowed) return 1'b0;
    return (inflight && !commit_unconfigured) || (commit_queued() && !unconfigured_sure);
  endfunction

  // ==========================================================================
  // Record driver
  // ==========================================================================

  typedef struct {
    logic [47:0] data;
    int          gap;
    int          field;
  } record_entry_t;

  record_entry_t record_queue [$];
  bit            record_presented = 1'b0;
  bit            record_gap_armed = 1'b0;
  int            record_gap_left  = 0;
  bit            record_hold      = 1'b0;
  bit            record_flush     = 1'b0;

  always @(negedge core_clk) begin
    if (record_flush) begin
      record_queue.delete();
      record_presented = 1'b0;
      record_gap_armed = 1'b0;
      record_flush     = 1'b0;
    end

    if (!record_presented && record_queue.size() > 0 && !record_hold) begin
      if (!record_gap_armed) begin
        record_gap_left  = record_queue[0].gap;
        record_gap_armed = 1'b1;
      end
      if (record_gap_left > 0) begin
        record_gap_left--;
      end else if (!(loader_idle && first_record_blocked())) begin
        record_presented = 1'b1;
      end
    end

    if (record_presented) begin
      chg_valid <= 1'b1;
      chg_data  <= record_queue[0].data;
    end else begin
      chg_valid <= 1'b0;
      chg_data  <= {16'(random_word()), random_word()};
    end
  end

  task automatic push_record(logic [47:0] data, int gap, int field);
    record_entry_t entry;
    entry.data  = data;
    entry.gap   = gap;
    entry.field = field;
    record_queue.push_back(entry);
  endtask

  task automatic send_case_field(int field, int gap_low, int gap_high);
    for (int r = 0; r < case_record_count(field); r++) begin
      push_record(case_record(field, r), r == 0 ? 0 : random_range(gap_low, gap_high), field);
    end
  endtask

  // ==========================================================================
  // Pick driver
  // ==========================================================================

  int ready_percent = 100;
  bit ready_bursty  = 1'b0;
  int ready_run     = 0;
  bit ready_level   = 1'b1;

  always @(negedge core_clk) begin
    if (ready_bursty) begin
      if (ready_run == 0) begin
        ready_level = !ready_level;
        ready_run   = ready_level ? random_range(1, 20) : random_range(1, 60);
      end
      ready_run--;
      pick_ready <= ready_level;
    end else begin
      pick_ready <= random_range(0, 99) < ready_percent;
    end
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  int     core_low_edges       = 0;
  int     ring_low_core_edges  = 0;
  longint core_release_cycle   = 0;
  bit     core_released_once   = 1'b0;
  bit     core_fell_since_edge = 1'b0;
  bit     core_fell_since_ring = 1'b0;
  bit     ring_fell_since_edge = 1'b0;
  int     core_quiet_ring      = 0;
  int     ring_low_edges       = 0;

  // Registers behind a synchronizer whose state starts asserted see no reset edge at power-up,
  // so the checks that need one start after the first release
  bit     powered              = 1'b0;

  always @(negedge core_rst_n) begin
    core_fell_since_edge = 1'b1;
    core_fell_since_ring = 1'b1;
  end

  always @(posedge core_rst_n) begin
    core_release_cycle = core_cycle;
    core_released_once = 1'b1;
    expect_words.delete();
    expect_tags.delete();
  end

  always @(negedge ring_rst_n) begin
    ring_fell_since_edge = 1'b1;
    inflight = 1'b0;
    release_watch = 1'b0;
    #1;
    if (powered && !ring_rst_n && ring_busy !== 1'b1) begin
      fail("ring_busy is not high at once after the ring reset is asserted");
    end
  end

  // The aborted field is dropped and the edge flags are set here, not in the edge processes,
  // so that a monitor running on the same clock edge already sees them
  task automatic assert_core_reset();
    core_fell_since_edge = 1'b1;
    core_fell_since_ring = 1'b1;
    core_rst_n = 1'b0;
    record_flush = 1'b1;
    if (!loader_idle || ordering_active) fields_aborted++;
    loader_idle      = 1'b1;
    ordering_active  = 1'b0;
    clear_measurable = 1'b0;
    burst_records    = 0;
    field_log.delete();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int cycles);
    assert_core_reset();
    #(cycles * core_period);
    release_core_reset();
  endtask

  task automatic assert_ring_reset();
    ring_fell_since_edge = 1'b1;
    ring_rst_n = 1'b0;
  endtask

  task automatic pulse_ring_reset(int cycles);
    assert_ring_reset();
    #(cycles * ring_period);
    ring_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  int ready_high_run = 0;
  bit last_pick_waiting = 1'b0;
  logic [31:0] last_pick_data = '0;

  // The frame that a raced field took is active afterwards, and a later frame stays pending
  task automatic resolve_race();
    if (race_new_ok && !race_old_ok) begin
      races_new++;
      active_frame = race_frame;
      if (inflight) begin
        inflight_consumed = 1'b1;
      end else if (pending_valid && pending_frame == race_frame) begin
        pending_valid = 1'b0;
      end
    end else begin
      races_old++;
    end
    race_serial = -1;
  endtask

  task automatic take_word(logic [31:0] word);
    logic [31:0] expected;
    int          tag;
    if (expect_words.size() == 0) begin
      fail($sformatf("pick word %08h arrived with none expected", word));
      return;
    end
    expected = expect_words.pop_front();
    tag      = expect_tags.pop_front();
    if (tag == race_serial) begin
      race_old_ok = race_old_ok && word === expected;
      race_new_ok = race_new_ok && race_index < race_words.size() && word === race_words[race_index];
      race_index++;
      if (!race_old_ok && !race_new_ok) begin
        fail($sformatf("pick word %08h fits neither the old frame (%08h) nor the new one",
                       word, expected));
        race_serial = -1;
      end else if (expected[31]) begin
        resolve_race();
      end
    end else if (word !== expected) begin
      fail($sformatf("pick word %08h, expected %08h (field serial %0d)", word, expected, tag));
    end
    words_taken++;

    if (tag != last_word_tag) begin
      if (field_end_at.exists(tag)) begin
        if (core_cycle - field_end_at[tag] > max_first_pick) begin
          max_first_pick = core_cycle - field_end_at[tag];
        end
      end
    end else if (core_cycle - last_word_cycle > max_pick_interval) begin
      max_pick_interval = core_cycle - last_word_cycle;
    end
    last_word_cycle = core_cycle;
    last_word_tag   = tag;

    if (expected[31]) begin
      fields_done++;
      if (field_end_at.exists(tag)) begin
        field_order_cycles = core_cycle - field_end_at[tag];
      end
    end
  endtask

  task automatic take_first_record();
    if (ring_low_core_edges > 0 && ring_low_core_edges < FLAG_CLEAR && pending_valid) begin
      fail("bench: a first record met a ring reset with a frame pending");
    end
    if (unconfigured_sure) begin
      fail("the first record of a field was accepted without a configuration");
    end
    field_raced = 1'b0;
    if (inflight) begin
      if (commit_unconfigured) begin
        active_frame      = inflight_frame;
        inflight_consumed = 1'b1;
        pending_valid     = 1'b0;
      end else if (race_allowed) begin
        field_raced = 1'b1;
        race_frame  = inflight_frame;
      end else begin
        fail("bench: a first record was accepted during a commit handshake");
      end
    end else if (pending_valid) begin
      active_frame  = pending_frame;
      pending_valid = 1'b0;
    end
    field_frame = active_frame;

    if (ordering_active && words_left_of(ordering_serial) > OUTPUT_WORDS) begin
      fail("a record was accepted while a field was being ordered");
    end
    if (clear_measurable && core_cycle - end_visible_cycle < CLEAR_CYCLES - CLEAR_MARGIN) begin
      fail($sformatf("a record was accepted %0d cycles after the end word, inside the memory clear",
                     core_cycle - end_visible_cycle));
    end
    if (core_released_once && core_cycle - core_release_cycle < CLEAR_CYCLES) begin
      fail("a record was accepted inside the memory clear after a core reset");
    end

    loader_idle   = 1'b0;
    current_field = record_queue.size() > 0 ? record_queue[0].field : NO_FIELD;
    field_serial++;
    fields_started++;
    clear_measurable   = 1'b0;
    field_log.delete();
  endtask

  // A burst may take its records less one plus its same-bank pairs, and no cycle more. Short
  // same-bank runs often come in faster, because the loader's queue takes them. Only bursts that
  // start with the loader empty are rated, since earlier records still drain.
  task automatic end_burst();
    int excess;
    if (burst_records >= 3 && burst_rated) begin
      excess = int'(last_record_cycle - burst_start) - (burst_records - 1) - burst_pairs;
      bursts_rated++;
      if (excess > worst_rate_excess) worst_rate_excess = excess;
      if (excess > 0) begin
        fail($sformatf("%0d records with %0d same-bank pairs took %0d cycles to load, over the %0d of the loading rate",
                       burst_records, burst_pairs, last_record_cycle - burst_start,
                       burst_records - 1 + burst_pairs));
      end
    end
    burst_records = 0;
  endtask

  function automatic logic [1:0] data_bank(logic [47:0] data);
    return {data[29], data[24]};
  endfunction

  task automatic take_record(logic [47:0] data);
    bit first;
    if (core_low_edges >= RESET_SYNC) begin
      fail("a record was accepted during a core reset");
    end
    if (!core_rst_n || core_fell_since_edge) begin
      // A record taken while the block enters reset belongs to the aborted field
      if (record_queue.size() > 0 && record_presented) void'(record_queue.pop_front());
      record_presented = 1'b0;
      record_gap_armed = 1'b0;
      return;
    end
    if (!record_presented || record_queue.size() == 0) begin
      fail("a record was accepted with no record presented");
      return;
    end

    first = loader_idle;
    if (loader_idle) begin
      take_first_record();
      end_burst();
    end else if (presented_since == last_record_cycle + 1) begin
      burst_records++;
      if (data_bank(data) == last_record_bank) burst_pairs++;
    end else begin
      end_burst();
    end
    if (burst_records == 0) begin
      burst_start   = core_cycle;
      burst_records = 1;
      burst_pairs   = 0;
      burst_rated   = first || presented_since >= last_record_cycle + RATE_DRAIN;
    end
    last_record_cycle = core_cycle;
    last_record_bank  = data_bank(data);
    field_log.push_back(data);
    records_taken++;
    void'(record_queue.pop_front());
    record_presented = 1'b0;
    record_gap_armed = 1'b0;

    if (data[47]) begin
      end_burst();
      expect_field();
      field_end_at[field_serial] = core_cycle;
      loader_idle     = 1'b1;
      ordering_active = 1'b1;
      ordering_serial = field_serial;
      fields_ended++;
    end
  endtask

  always @(posedge core_clk) begin
    bit reset_touched;
    core_cycle++;

    // Reset windows
    reset_touched = !core_rst_n || core_fell_since_edge;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    ring_low_core_edges = ring_rst_n ? 0 : ring_low_core_edges + 1;
    if (ring_low_core_edges >= FLAG_CLEAR) begin
      unconfigured_sure = 1'b1;
      pending_valid     = 1'b0;
    end

    // Ports of a block in reset take no transfer
    if (core_low_edges >= RESET_SYNC) begin
      if (chg_ready !== 1'b0) fail("chg_ready is not low during a core reset");
      if (pick_valid !== 1'b0) fail("pick_valid is not low during a core reset");
    end
    if (core_rst_n && core_released_once && core_cycle - core_release_cycle <= CLEAR_CYCLES
        && chg_ready === 1'b1) begin
      fail("chg_ready rose inside the memory clear after a core reset");
    end
    if (core_rst_n && core_released_once && core_cycle - core_release_cycle > RESET_SYNC) begin
      if ($isunknown(chg_ready) || $isunknown(pick_valid)) begin
        fail("chg_ready or pick_valid is unknown after reset");
      end
      if (pick_valid === 1'b1 && $isunknown(pick_data)) begin
        fail("pick_data is unknown while pick_valid is high");
      end
    end

    // Pick words are held until taken
    if (last_pick_waiting && !reset_touched) begin
      if (pick_valid !== 1'b1) begin
        fail($sformatf("pick_valid fell before word %08h was taken", last_pick_data));
      end else if (pick_data !== last_pick_data) begin
        fail($sformatf("pick word changed from %08h to %08h before it was taken", last_pick_data,
                       pick_data));
      end
    end

    // End of ordering, seen as the end word reaching the port
    if (pick_valid === 1'b1 && ordering_active && expect_words.size() > 0
        && expect_tags[0] == ordering_serial && expect_words[0][31]) begin
      ordering_active   = 1'b0;
      end_visible_cycle = core_cycle;
      clear_measurable  = ready_high_run >= 8;
    end

    // Output depth after a stall
    if (burst_running) begin
      if (pick_valid === 1'b1 && pick_ready === 1'b1) begin
        burst_length++;
      end else begin
        burst_running = 1'b0;
        bursts_checked++;
        if (burst_length < burst_needed) begin
          fail($sformatf("after a stall only %0d words came back to back, expected %0d",
                         burst_length, burst_needed));
        end
      end
    end else if (burst_armed && pick_ready === 1'b1 && pick_valid === 1'b1) begin
      burst_armed   = 1'b0;
      burst_running = 1'b1;
      burst_length  = 1;
    end

    // Transfers
    if (chg_valid === 1'b1 && !presented_seen) begin
      presented_seen  = 1'b1;
      presented_since = core_cycle;
    end
    if (pick_valid === 1'b1 && pick_ready === 1'b1) begin
      take_word(pick_data);
      progress_cycle = core_cycle;
    end
    if (chg_valid === 1'b1 && chg_ready === 1'b1) begin
      take_record(chg_data);
      progress_cycle = core_cycle;
      presented_seen = 1'b0;
    end else if (chg_valid !== 1'b1) begin
      presented_seen = 1'b0;
    end

    last_pick_waiting    = pick_valid === 1'b1 && pick_ready !== 1'b1;
    last_pick_data       = pick_data;
    ready_high_run       = pick_ready === 1'b1 ? ready_high_run + 1 : 0;
    core_fell_since_edge = 1'b0;

    if (core_cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d core cycles", WATCHDOG_CYCLES));
      end_run();
    end
  end

  // ==========================================================================
  // Ring-side monitor
  // ==========================================================================

  bit last_commit_take = 1'b0;
  bit last_busy        = 1'b1;

  // Busy after a ring reset
  bit  release_watch   = 1'b0;
  bit  release_on_edge = 1'b0;
  int  release_edges   = 0;
  int  releases_timed  = 0;
  real release_time    = 0.0;
  real ring_edge_time  = -1.0;

  // A release on a ring_clk edge may or may not count that edge, as the synchronizer's first
  // stage may have taken it, so the fall is then allowed one edge early
  always @(posedge ring_rst_n) begin
    release_watch   = test_mode !== 1'b1;
    release_edges   = 0;
    release_time    = $realtime;
    release_on_edge = ring_edge_time == $realtime;
  end

  always @(posedge ring_clk) begin
    bit shift_take;
    bit commit_take;
    bit reset_touched;
    ring_cycle++;
    ring_edge_time = $realtime;

    if (release_watch && $realtime == release_time) begin
      release_on_edge = 1'b1;
    end else if (release_watch) begin
      release_edges++;
      if (ring_busy === 1'b0) begin
        release_watch = 1'b0;
        releases_timed++;
        if (release_edges - 1 != RELEASE_EDGES
            && !(release_on_edge && release_edges == RELEASE_EDGES)) begin
          fail($sformatf("ring_busy fell on ring_clk edge %0d after ring_rst_n rose, expected edge %0d",
                         release_edges - 1, RELEASE_EDGES));
        end
      end else if (release_edges > RELEASE_EDGES) begin
        release_watch = 1'b0;
        fail($sformatf("ring_busy still high after ring_clk edge %0d after ring_rst_n rose",
                       RELEASE_EDGES));
      end
    end

    reset_touched = !ring_rst_n || ring_fell_since_edge;
    if (!core_rst_n || core_fell_since_ring) begin
      core_quiet_ring = 0;
    end else begin
      core_quiet_ring++;
    end
    core_fell_since_ring = 1'b0;

    shift_take  = ring_shift === 1'b1 && ring_busy === 1'b0;
    commit_take = ring_commit === 1'b1 && ring_busy === 1'b0;

    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
    if (!ring_rst_n && (powered ? !ring_fell_since_edge : ring_low_edges > 2) && ring_busy !== 1'b1) begin
      fail("ring_busy is not high during a ring reset");
    end
    if (ring_known[FRAME_BYTES - 1] && ring_out !== ring_model[FRAME_BYTES - 1]) begin
      fail($sformatf("ring_out is %02h, ring byte 181 holds %02h", ring_out,
                     ring_model[FRAME_BYTES - 1]));
    end

    if (powered && $isunknown(ring_busy)) begin
      fail("ring_busy is unknown");
    end

    // Busy after a commit
    if (last_commit_take && ring_busy !== 1'b1) begin
      fail("ring_busy is not high on the edge after a commit");
    end
    if (!last_busy && ring_busy === 1'b1 && !last_commit_take && !reset_touched) begin
      fail("ring_busy rose without a commit or a ring reset");
    end
    if (inflight && !last_commit_take && ring_busy === 1'b0) begin
      inflight = 1'b0;
      if (!inflight_consumed) begin
        pending_frame = inflight_frame;
        pending_valid = 1'b1;
      end
    end
    if (inflight && ring_busy === 1'b1 && ring_cycle - commit_ring_cycle > BUSY_LIMIT
        && core_quiet_ring > BUSY_LIMIT && !busy_overrun_seen) begin
      busy_overrun_seen = 1'b1;
      fail($sformatf("ring_busy still high %0d ring cycles after a commit",
                     ring_cycle - commit_ring_cycle));
    end

    // Shift, then commit the shifted frame
    if (shift_take) begin
      for (int i = FRAME_BYTES - 1; i > 0; i--) begin
        ring_model[i] = ring_model[i - 1];
        ring_known[i] = ring_known[i - 1];
      end
      ring_model[0] = ring_in;
      ring_known[0] = !$isunknown(ring_in);
      progress_cycle = core_cycle;
    end
    if (commit_take) begin
      for (int j = 0; j < FRAME_BYTES; j++) begin
        inflight_frame[j] = ring_model[FRAME_BYTES - 1 - j];
      end
      inflight            = 1'b1;
      inflight_consumed   = 1'b0;
      commit_unconfigured = unconfigured_sure;
      unconfigured_sure   = 1'b0;
      commit_ring_cycle   = ring_cycle;
      busy_overrun_seen   = 1'b0;
      commits_taken++;
      progress_cycle = core_cycle;
      -> commit_taken_event;
    end
    if (ring_presented && (shift_take || commit_take)) begin
      void'(ring_queue.pop_front());
      ring_presented = 1'b0;
    end

    last_commit_take     = commit_take;
    last_busy            = ring_busy === 1'b1;
    ring_fell_since_edge = 1'b0;
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // Both resets fall just after time zero, so that asynchronous resets see an edge
  task automatic power_up();
    #0.5;
    assert_core_reset();
    assert_ring_reset();
    #(6 * ring_period + random_range(0, 40));
    if (random_chance(50)) begin
      release_core_reset();
      #(random_range(0, 60));
      ring_rst_n = 1'b1;
    end else begin
      ring_rst_n = 1'b1;
      #(random_range(0, 60));
      release_core_reset();
    end
    powered = 1'b1;
  endtask

  task automatic configure(int slot);
    ring_send_frame(slot, 1);
    ring_wait_idle();
  endtask

  task automatic wait_started(int count);
    while (fields_started < count) @(posedge core_clk);
  endtask

  task automatic wait_ended(int count);
    while (fields_ended < count) @(posedge core_clk);
  endtask

  task automatic wait_done(int count);
    while (fields_done < count) @(posedge core_clk);
  endtask

  task automatic wait_words(int count);
    while (words_taken < count) @(posedge core_clk);
  endtask

  task automatic wait_records(int count);
    while (records_taken < count) @(posedge core_clk);
  endtask

  task automatic wait_all_done();
    while (record_queue.size() > 0 || expect_words.size() > 0 || !loader_idle) @(posedge core_clk);
    ring_wait_idle();
  endtask

  task automatic expect_phase(bit condition, string what);
    if (!condition) fail($sformatf("bench: scenario out of step, %s", what));
  endtask

  // Waits until offset ns from the next rising edge, from the clocks' own timing
  function automatic real next_edge(real first, real period);
    real count;
    count = $floor(($realtime - first) / period + 1.0e-6) + 1.0;
    return first + count * period;
  endfunction

  task automatic near_ring_edge(real offset);
    real target;
    target = next_edge(ring_offset + ring_period / 2.0, ring_period) + offset;
    while (target <= $realtime) target += ring_period;
    #(target - $realtime);
  endtask

  task automatic near_core_edge(real offset);
    real target;
    target = next_edge(core_period / 2.0, core_period) + offset;
    while (target <= $realtime) target += core_period;
    #(target - $realtime);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    load_cases("workload");
    measure_figures = 1'b1;
    power_up();
    configure(0);
    ready_percent = 100;
    for (int f = 0; f < case_field_count; f++) send_case_field(f, 0, 0);
    wait_all_done();
  endtask

  task automatic run_backpressure();
    int words_before;
    load_cases("backpressure");
    power_up();
    configure(0);

    // Random ready
    ready_percent = 50;
    send_case_field(0, 0, 2);
    wait_done(1);

    // Long stalls with the output buffer full
    ready_percent = 100;
    send_case_field(1, 0, 0);
    wait_ended(2);
    words_before = words_taken;
    wait_words(words_before + 2);
    ready_percent = 0;
    core_wait(3000);
    burst_needed = words_left_of(ordering_serial) < OUTPUT_WORDS ? words_left_of(ordering_serial)
                                                                  : OUTPUT_WORDS;
    burst_armed = 1'b1;
    ready_percent = 100;
    core_wait(20);
    ready_percent = 30;
    core_wait(700);

    // A stall across the end word and the next field's loading
    ready_percent = 0;
    send_case_field(2, 0, 3);
    core_wait(4000);
    burst_needed = words_left_of(ordering_serial) < OUTPUT_WORDS ? words_left_of(ordering_serial)
                                                                  : OUTPUT_WORDS;
    burst_armed = burst_needed > 0;
    ready_percent = 100;
    wait_done(2);

    // Bursts of stalls
    ready_bursty = 1'b1;
    wait_all_done();
    ready_bursty = 1'b0;
    expect_phase(bursts_checked >= 2, "the stall bursts were not checked");
  endtask

  task automatic run_ties();
    load_cases("ties");
    power_up();
    configure(0);
    ready_percent = 100;
    send_case_field(0, 0, 1);
    wait_ended(1);
    ring_send_frame(1, 1);
    ring_wait_idle();
    send_case_field(1, 0, 0);
    wait_ended(2);
    ready_percent = 70;
    ring_send_frame(2, 1);
    ring_wait_idle();
    send_case_field(2, 0, 0);
    wait_all_done();
  endtask

  task automatic run_accumulate();
    load_cases("accumulate");
    power_up();
    configure(0);
    ready_percent = 100;
    for (int f = 0; f < case_field_count; f++) send_case_field(f, 0, 0);
    wait_all_done();
  endtask

  task automatic run_commit();
    load_cases("commit");
    power_up();
    configure(0);
    ready_percent = 100;

    // Commit while a field loads, applied from the next field
    send_case_field(0, 50, 70);
    wait_started(1);
    ring_send_frame(1, 1);
    ring_wait_idle();
    expect_phase(fields_ended == 0, "frame 1 was not committed while field 0 loaded");

    // A second commit while the field is ordered, the later frame applied
    wait_ended(1);
    ring_send_frame(2, 1);
    ring_wait_idle();
    expect_phase(fields_done == 0, "frame 2 was not committed while field 0 was ordered");
    send_case_field(1, 0, 0);

    // Last shift and commit on one edge, then shift and commit held while busy
    wait_ended(2);
    ring_send_frame(3, 2);
    push_ring(1'b0, 1'b0, 8'h00, 1'b1);
    ring_wait_idle();
    expect_phase(fields_done == 1, "frame 3 was not committed while field 1 was ordered");
    send_case_field(2, 0, 0);

    // Commit inside the memory clear after a field
    wait_ended(3);
    ring_send_frame(4, 0);
    wait_done(3);
    ring_commit_now();
    send_case_field(3, 0, 0);
    ring_wait_idle();

    // Two commits while idle
    wait_done(4);
    core_wait(300);
    ring_send_frame(5, 1);
    ring_wait_idle();
    ring_send_frame(6, 1);
    ring_wait_idle();
    send_case_field(4, 0, 0);
    wait_all_done();

    // A commit racing the first record of a field, a core cycle later each time
    for (int delay = 0; delay < 8; delay++) begin
      int raced;
      raced = 5 + 2 * delay;
      core_wait(CLEAR_CYCLES + 20);
      record_hold = 1'b1;
      send_case_field(raced, 0, 0);
      ring_send_frame(case_frame_of(raced), 1);
      ring_wait_commit(commits_taken + 1);
      race_allowed = 1'b1;
      core_wait(delay);
      record_hold = 1'b0;
      wait_started(fields_started + 1);
      race_allowed = 1'b0;
      wait_all_done();
      send_case_field(raced + 1, 0, 0);
      wait_all_done();
    end
    expect_phase(races_old + races_new == 8, "a raced field was not resolved");
    $display("commit race: %0d fields took the old frame, %0d the new one", races_old, races_new);
  endtask

  task automatic run_core_reset();
    int records_before;
    int done_before;
    load_cases("core_reset");
    power_up();
    configure(0);
    ready_percent = 100;

    // Mid-load, with the next field waiting from the first cycle after the reset
    records_before = records_taken;
    done_before    = fields_done;
    send_case_field(0, 20, 40);
    wait_records(records_before + 8);
    near_core_edge(real'(random_range(1, 6)));
    fork
      pulse_core_reset(RESET_CORE_MIN);
    join_none
    core_wait(RESET_SYNC + 1);
    send_case_field(1, 0, 0);
    wait_done(done_before + 1);

    // Mid-order, with words waiting in the output
    done_before = fields_done;
    send_case_field(2, 0, 0);
    wait_ended(fields_ended + 1);
    wait_words(words_taken + 3);
    ready_percent = 0;
    core_wait(900);
    expect_phase(fields_done == done_before, "field 2 had ended before the core reset");
    fork
      pulse_core_reset(RESET_CORE_MIN);
    join_none
    core_wait(RESET_SYNC + 1);
    ready_percent = 100;
    send_case_field(3, 0, 0);
    wait_done(done_before + 1);

    // Inside the memory clear after a field
    send_case_field(4, 0, 0);
    wait_done(fields_done + 1);
    core_wait(random_range(20, 200));
    pulse_core_reset(RESET_CORE_MIN);

    // A commit whose handshake runs into a longer core reset
    ring_send_frame(1, 0);
    ring_wait_idle();
    ring_commit_now();
    ring_wait_commit(commits_taken + 1);
    #(random_range(1, 30));
    pulse_core_reset(100);
    ring_wait_idle();
    send_case_field(5, 0, 0);
    wait_done(fields_done + 1);

    // While idle, with the next field presented during the reset
    core_wait(400);
    fork
      pulse_core_reset(RESET_CORE_MIN);
    join_none
    core_wait(RESET_SYNC + 1);
    send_case_field(6, 0, 0);
    wait_all_done();
    expect_phase(fields_aborted == 2, "two fields were to be aborted");
  endtask

  task automatic run_ring_reset();
    load_cases("ring_reset");
    power_up();
    configure(0);
    ready_percent = 100;

    // During loading, the field completing without a commit
    send_case_field(0, 50, 70);
    wait_started(1);
    core_wait(random_range(50, 200));
    pulse_ring_reset(RESET_RING_MIN);
    expect_phase(fields_ended == 0, "field 0 had finished loading before the ring reset");
    ring_send_frame(1, 0);
    send_case_field(1, 0, 0);
    wait_done(1);
    ring_wait_idle();

    // The next field waits for a commit
    core_wait(CLEAR_CYCLES + 600);
    expect_phase(fields_started == 1, "field 1 started without a commit");
    ring_commit_now();
    ring_wait_idle();

    // During ordering, with the commit in the first ring cycle after busy falls
    wait_ended(2);
    ring_send_frame(2, 0);
    ring_wait_idle();
    near_ring_edge(real'(random_range(2, 30)));
    fork
      pulse_ring_reset(RESET_RING_MIN);
    join_none
    #1;
    ring_commit_now();
    ring_wait(RESET_RING_MIN + 1);
    expect_phase(fields_done == 1, "field 1 was not being ordered during the ring reset");
    send_case_field(2, 0, 0);

    // A frame pending at a ring reset is dropped, and the next field waits for a commit
    wait_ended(3);
    for (int i = 0; i < 2; i++) push_ring(1'b1, 1'b0, 8'(random_word()));
    ring_commit_now();
    ring_wait_idle();
    expect_phase(pending_valid && fields_done == 2, "no frame was pending while field 2 was ordered");
    pulse_ring_reset(RESET_RING_MIN);
    expect_phase(fields_done == 2, "field 2 was not being ordered during the ring reset");
    push_record({1'b1, 13'd0, 10'(random_word()), 8'(random_range(1, 255)), 16'(random_word())},
                0, NO_FIELD);
    wait_done(3);
    core_wait(CLEAR_CYCLES + 300);
    expect_phase(fields_started == 3, "a field started without a commit after the ring reset");
    ring_commit_now();
    wait_all_done();

    // In each cycle of the commit handshake
    for (int cycle = 0; cycle <= BUSY_LIMIT; cycle++) begin
      int field;
      field = 3 + cycle;
      ring_send_frame(case_frame_of(field), 1);
      ring_wait_commit(commits_taken + 1);
      ring_wait(cycle);
      #(random_range(1, 39));
      fork
        pulse_ring_reset(RESET_RING_MIN);
      join_none
      ring_commit_now();
      core_wait(FLAG_CLEAR + 1);
      send_case_field(field, 0, 0);
      wait_all_done();
    end
  endtask

  task automatic run_both_resets();
    load_cases("both_resets");
    power_up();
    configure(0);
    ready_percent = 100;
    send_case_field(0, 0, 0);
    wait_all_done();

    for (int round = 0; round < 3; round++) begin
      int interrupted;
      int following;
      int started;
      interrupted = 1 + 2 * round;
      following   = 2 + 2 * round;
      ready_percent = 60;
      send_case_field(interrupted, 0, 10);
      case (round)
        0: wait_records(records_taken + random_range(3, 8));
        1: begin
          wait_ended(fields_ended + 1);
          wait_words(words_taken + 2);
        end
        default: begin
          wait_ended(fields_ended + 1);
          ring_send_frame(case_frame_of(following), 1);
          ring_wait_commit(commits_taken + 1);
          ring_wait(random_range(0, 6));
        end
      endcase

      // Both resets at their minimum lengths, the core's inside the ring's
      #(random_range(0, 39));
      fork
        pulse_ring_reset(RESET_RING_MIN);
        begin
          #(random_range(0, 100));
          pulse_core_reset(RESET_CORE_MIN);
        end
      join

      // The next field waits for a commit
      ready_percent = 100;
      started = fields_started;
      send_case_field(following, 0, 0);
      core_wait(CLEAR_CYCLES + 300);
      expect_phase(fields_started == started, "a field started after both resets without a commit");
      ring_send_frame(case_frame_of(following), 1);
      wait_all_done();
    end
  endtask

  task automatic run_decay();
    load_cases("decay");
    power_up();
    configure(case_frame_of(0));
    ready_percent = 100;
    for (int f = 0; f < case_field_count; f++) begin
      send_case_field(f, 0, 1);
      if (f + 1 < case_field_count && case_frame_of(f + 1) != case_frame_of(f)) begin
        wait_ended(f + 1);
        ring_send_frame(case_frame_of(f + 1), 1);
      end
    end
    wait_all_done();
  endtask

  // Brings the block to idle and configured with no frame pending, running a filler field
  // to take up a pending frame
  task automatic make_ready_for_field();
    if (unconfigured_sure || pending_valid) begin
      if (unconfigured_sure) ring_commit_now();
      ring_wait_idle();
      push_record({1'b1, 13'd0, 10'(random_word()), 8'(random_range(1, 255)), 16'(random_word())},
                  0, NO_FIELD);
      wait_all_done();
    end
    core_wait(CLEAR_CYCLES + 20);
  endtask

  task automatic run_reset_edges();
    real offsets [5] = '{-0.3, -0.05, 0.0, 0.05, 0.3};
    int  record_leads [5] = '{-1, 2, 3, 5, 9};
    int  field;
    load_cases("reset_edges");
    strict_frames = 1'b0;
    power_up();
    configure(0);
    ready_percent = 100;
    send_case_field(0, 0, 0);
    wait_all_done();
    field = 1;

    // Core reset asserted and released close to ring edges during a commit handshake
    for (int i = 0; i < 5; i++) begin
      ring_send_frame(case_frame_of(field), 1);
      ring_wait_commit(commits_taken + 1);
      ring_wait(i % 3);
      near_ring_edge(offsets[i]);
      assert_core_reset();
      #(RESET_CORE_MIN * core_period);
      near_ring_edge(offsets[4 - i]);
      release_core_reset();
      ring_wait_idle();
      send_case_field(field, 0, 0);
      wait_all_done();
      field++;
    end

    // Ring reset close to core edges while the block waits for a first record
    for (int i = 0; i < 5; i++) begin
      int lead;
      make_ready_for_field();
      record_hold = 1'b1;
      send_case_field(field, 0, 0);
      lead = record_leads[i];
      if (lead < 0) begin
        record_hold = 1'b0;
        core_wait(-lead);
      end
      near_core_edge(offsets[i]);
      assert_ring_reset();
      fork
        begin
          core_wait(lead < 0 ? 0 : lead);
          record_hold = 1'b0;
        end
        #(RESET_RING_MIN * ring_period);
      join
      near_core_edge(offsets[4 - i]);
      ring_rst_n = 1'b1;
      ring_send_frame(case_frame_of(field), 1);
      wait_all_done();
      field++;
    end

    // Core reset close to a field's first record, with a frame pending
    for (int i = 0; i < 5; i++) begin
      int lead;
      make_ready_for_field();
      ring_send_frame(case_frame_of(field), 1);
      ring_wait_idle();
      record_hold = 1'b1;
      send_case_field(field, 0, 0);
      lead = i - 2;
      @(posedge core_clk);
      fork
        begin
          core_wait(2);
          record_hold = 1'b0;
        end
        begin
          core_wait(2 + lead);
          near_core_edge(offsets[i]);
          pulse_core_reset(RESET_CORE_MIN);
        end
      join
      record_flush = 1'b1;
      @(negedge core_clk);
      send_case_field(field, 0, 0);
      wait_all_done();
      field++;
    end
    expect_phase(field == case_field_count, "not every field of the case file was run");
  endtask

  // --------------------------------------------------------------------------
  // Random run
  // --------------------------------------------------------------------------

  task automatic send_random_field();
    int subfields;
    int centre_y;
    int centre_x;
    int spread;
    logic [47:0] records [$];
    int used [int];

    case (random_range(0, 19))
      0:       subfields = 0;
      1, 2, 3: subfields = random_range(1, 3);
      default: subfields = random_range(4, 16);
    endcase
    centre_y = random_range(0, 31);
    centre_x = random_range(0, 31);
    spread   = random_chance(50) ? 3 : 16;

    for (int s = 0; s < subfields; s++) begin
      int y;
      int x;
      int index;
      int count;
      do begin
        y = centre_y + random_range(-spread, spread);
        x = centre_x + random_range(-spread, spread);
        if (y < 0) y = 0;
        if (y > 31) y = 31;
        if (x < 0) x = 0;
        if (x > 31) x = 31;
        index = 32 * y + x;
      end while (used.exists(index));
      used[index] = 1;
      count = random_chance(10) ? 17 : random_range(1, 4);
      for (int r = 0; r < count; r++) begin
        logic [7:0]  shots;
        logic [15:0] charge;
        shots  = random_chance(8) ? 8'd0 : 8'(random_range(1, 255));
        charge = random_chance(15) ? 16'hFFFF : 16'(random_word());
        records.push_back({1'b0, 13'(random_word()), 10'(index), shots, charge});
      end
    end
    if (records.size() == 0) begin
      for (int r = random_range(1, 3); r > 0; r--) begin
        records.push_back({1'b0, 13'(random_word()), 10'(random_word()), 8'd0, 16'(random_word())});
      end
    end

    for (int i = records.size() - 1; i > 0; i--) begin
      int j;
      logic [47:0] swap;
      j = random_range(0, i);
      swap = records[i];
      records[i] = records[j];
      records[j] = swap;
    end
    records[records.size() - 1][47] = 1'b1;
    foreach (records[r]) begin
      push_record(records[r], random_chance(70) ? 0 : random_range(1, 4), NO_FIELD);
    end
  endtask

  task automatic send_random_frame(bit commit);
    int shifts;
    shifts = random_chance(25) ? FRAME_BYTES : random_range(1, 6);
    while (ring_queue.size() > 0) @(posedge ring_clk);
    for (int i = 0; i < shifts; i++) begin
      push_ring(1'b1, commit && i == shifts - 1 && random_chance(50), 8'(random_word()));
    end
    if (commit && !ring_queue[ring_queue.size() - 1].commit) push_ring(1'b0, 1'b1, 8'h00);
  endtask

  task automatic run_random();
    int fields;
    strict_frames = 1'b0;
    fields = 10;
    power_up();
    for (int i = 0; i < FRAME_BYTES; i++) push_ring(1'b1, 1'b0, 8'(random_word()));
    ring_commit_now();
    ring_wait_idle();

    for (int f = 0; f < fields; f++) begin
      int commit_phase;
      int started;
      int ended;
      case (random_range(0, 3))
        0: begin ready_bursty = 1'b0; ready_percent = 100; end
        1: begin ready_bursty = 1'b0; ready_percent = random_range(20, 90); end
        default: ready_bursty = 1'b1;
      endcase
      commit_phase = unconfigured_sure ? 1 : random_range(0, 3);

      if (commit_phase == 1) begin
        send_random_frame(1'b1);
        ring_wait_idle();
      end
      started = fields_started;
      ended   = fields_ended;
      send_random_field();
      if (commit_phase == 2) begin
        wait_started(started + 1);
        send_random_frame(1'b1);
      end else if (commit_phase == 3) begin
        wait_ended(ended + 1);
        send_random_frame(1'b1);
      end

      // Occasional resets while the field is ordered
      if (random_chance(15)) begin
        wait_ended(ended + 1);
        core_wait(random_range(0, 600));
        ring_wait_idle();
        pulse_ring_reset(RESET_RING_MIN + random_range(0, 3));
      end else if (random_chance(10)) begin
        core_wait(random_range(0, 1500));
        pulse_core_reset(RESET_CORE_MIN + random_range(0, 20));
      end
      wait_all_done();
    end
  endtask

  task automatic run_full_field();
    load_cases("full_field");
    power_up();
    configure(0);
    ready_percent = 100;
    send_case_field(0, 0, 0);
    wait_all_done();
    $display("full field: %0d words, ordered in %0d core cycles, %0.3f ms at %0.3f ns",
             words_taken, field_order_cycles, field_order_cycles * core_period * 1.0e-6,
             core_period);
    expect_phase(words_taken == SUBFIELDS + 1, "the full field did not give 1,025 words");
  endtask

  // --------------------------------------------------------------------------
  // Test clock
  // --------------------------------------------------------------------------

  // In scan capture the test clock mux puts the ring domain on core_clk, so the ring has to
  // shift with ring_clk held still
  task automatic run_test_clock();
    logic [7:0] sent [$];
    int         checked;

    // Capture mode, ring_clk stopped
    ring_clock_held = 1'b1;
    test_mode       = 1'b1;
    scan_en         = 1'b0;

    // The reset synchronizers are bypassed in test mode, so both pins act directly and are
    // released just after a core_clk edge, well clear of the next one
    #0.5;
    assert_core_reset();
    assert_ring_reset();
    core_wait(RESET_CORE_MIN);
    #1.0;
    release_core_reset();
    ring_rst_n = 1'b1;
    powered    = 1'b1;

    // Busy falls on the first core_clk edge
    if (ring_busy !== 1'b1) fail("ring_busy is low before the first core_clk edge after the resets");
    @(posedge core_clk);
    @(negedge core_clk);
    if (ring_busy !== 1'b0) begin
      fail("ring_busy is still high after the first core_clk edge after the resets");
      end_run();
    end

    // Two frames through the ring, each byte on ring_out 182 shifts after it went in
    checked = 0;
    for (int k = 0; k <= 2 * FRAME_BYTES; k++) begin
      @(negedge core_clk);
      if (k >= FRAME_BYTES) begin
        checked++;
        if (ring_out !== sent[k - FRAME_BYTES]) begin
          fail($sformatf("ring_out is %02h after %0d shifts on core_clk, expected byte %0d (%02h)",
                         ring_out, k, k - FRAME_BYTES, sent[k - FRAME_BYTES]));
        end
      end
      if (k < 2 * FRAME_BYTES) begin
        if (ring_busy !== 1'b0) fail("ring_busy rose without a commit or a ring reset");
        ring_in    = 8'(random_word());
        ring_shift = 1'b1;
        sent.push_back(ring_in);
      end
    end
    ring_shift = 1'b0;
    $display("test clock: %0d shifts on core_clk, %0d bytes checked on ring_out", sent.size(),
             checked);

    // The closing wait for an idle ring counts ring_clk edges
    ring_clock_held = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    for (int i = 0; i < FRAME_BYTES; i++) begin
      ring_model[i]     = '0;
      ring_known[i]     = 1'b0;
      active_frame[i]   = '0;
      pending_frame[i]  = '0;
      inflight_frame[i] = '0;
      field_frame[i]    = '0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(random_word());
    ring_offset = real'(random_range(0, 399)) / 10.0;
    if (test_name == "full_field") time_limit = 6.0e6;
    if (test_name == "test_clock") core_period = CAPTURE_PERIOD;

    $display("run %s, seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, core_period,
             ring_period);
    start_clocks();
    fork
      begin
        #(time_limit);
        fail($sformatf("run time limit of %0.0f ns reached", time_limit));
        end_run();
      end
    join_none

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "ties":         run_ties();
      "accumulate":   run_accumulate();
      "commit":       run_commit();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "both_resets":  run_both_resets();
      "decay":        run_decay();
      "reset_edges":  run_reset_edges();
      "random":       run_random();
      "test_clock":   run_test_clock();
      "full_field":   run_full_field();
      default: begin
        fail($sformatf("no run named %s", test_name));
        end_run();
      end
    endcase
    wait_all_done();

    if (measure_figures) begin
      $display("FIGURE pick_interval %0d", max_pick_interval);
      $display("FIGURE first_pick %0d", max_first_pick);
      if (max_pick_interval > PICK_LIMIT) begin
        fail($sformatf("pick interval of %0d cycles is over %0d", max_pick_interval, PICK_LIMIT));
      end
      if (max_first_pick > PICK_LIMIT) begin
        fail($sformatf("first pick after %0d cycles is over %0d", max_first_pick, PICK_LIMIT));
      end
    end
    $display("run %s: %0d fields (%0d aborted), %0d records, %0d words, %0d commits, %0d fields checked against the case file, %0d against the bench model",
             test_name, fields_ended, fields_aborted, records_taken, words_taken, commits_taken,
             file_checked, model_only);
    $display("run %s: %0d record bursts rated, at most %0d cycles over the loading rate",
             test_name, bursts_rated, worst_rate_excess);
    $display("run %s: %0d ring reset releases timed", test_name, releases_timed);
    end_run();
  end

endmodule
