diff --git a/tb/sfsched_tb.sv b/tb/sfsched_tb.sv
index d0f81ac..16d8214 100644
--- a/tb/sfsched_tb.sv
+++ b/tb/sfsched_tb.sv
@@ -169,14 +169,27 @@ module sfsched_tb;
   int          case_field_line [0:FIELD_SLOTS-1];
   logic [7:0]  frame_store [0:FRAME_SLOTS-1][0:FRAME_BYTES-1];
 
+  // Case files are found from this file's own path, so that a patched copy of the bench reads
+  // the case files patched with it and not those under the working folder
+  function automatic string case_folder();
+    string path;
+    path = `__FILE__;
+    for (int i = path.len() - 1; i >= 0; i--) begin
+      if (path[i] == "/") return {path.substr(0, i), "../tests/cases/"};
+    end
+    return "../tests/cases/";
+  endfunction
+
   task automatic load_cases(string name);
-    int line;
+    int    line;
+    string path;
     for (int i = 0; i < CASE_LINES; i++) begin
       case_data[i] = '0;
     end
-    $readmemh({"tests/cases/", name, ".hex"}, case_data);
+    path = {case_folder(), name, ".hex"};
+    $readmemh(path, case_data);
     if (case_data[0][63:48] != 16'h5F5C) begin
-      fail($sformatf("tests/cases/%s.hex is missing or not a case file", name));
+      fail($sformatf("%s is missing or not a case file", path));
       end_run();
     end
     case_frame_count = int'(case_data[0][47:32]);
@@ -193,8 +206,7 @@ module sfsched_tb;
       line += 1 + int'(case_data[line][31:16]) + int'(case_data[line][15:0]);
     end
     if (line != int'(case_data[0][15:0])) begin
-      fail($sformatf("tests/cases/%s.hex has %0d lines, its header says %0d", name, line,
-                     case_data[0][15:0]));
+      fail($sformatf("%s has %0d lines, its header says %0d", path, line, case_data[0][15:0]));
     end
   endtask
 
@@ -275,6 +287,7 @@ module sfsched_tb;
     int          candidates [$];
     int unsigned now;
     int          picks;
+    bit          clipped;
 
     for (int k = 0; k < 64; k++) begin
       decay[k] = frame_entry(2 * k);
@@ -293,11 +306,13 @@ module sfsched_tb;
       model_stamp[i]   = 0;
       model_written[i] = 1'b0;
     end
+    clipped = 1'b0;
     foreach (field_log[r]) begin
       int index;
       index = int'(field_log[r][33:24]);
       model_charge[index] += int'(field_log[r][15:0]);
       model_shots[index]  += int'(field_log[r][23:16]);
+      if (model_charge[index] > 32'hF_FFFF || model_shots[index] > 32'hFFF) clipped = 1'b1;
       if (model_charge[index] > 32'hF_FFFF) model_charge[index] = 32'hF_FFFF;
       if (model_shots[index] > 32'hFFF) model_shots[index] = 32'hFFF;
     end
@@ -342,7 +357,7 @@ module sfsched_tb;
       end
 
       if (best < 0) begin
-        model_words.push_back({1'b1, 20'd0, 11'(picks)});
+        model_words.push_back({1'b1, 5'd0, clipped, 14'd0, 11'(picks)});
         break;
       end
       model_words.push_back({1'b0, 5'd0, 16'(best_peak), 10'(best)});
@@ -404,6 +419,7 @@ module sfsched_tb;
   int     fields_aborted    = 0;
   int     records_taken     = 0;
   int     words_taken       = 0;
+  int     clipped_ends      = 0;
   int     file_checked      = 0;
   int     model_only        = 0;
   int     last_word_tag     = -1;
@@ -834,6 +850,7 @@ module sfsched_tb;
 
     if (expected[31]) begin
       fields_done++;
+      if (expected[25]) clipped_ends++;
       if (field_end_at.exists(tag)) begin
         field_order_cycles = core_cycle - field_end_at[tag];
       end
@@ -1342,6 +1359,121 @@ module sfsched_tb;
     ready_percent = 100;
     for (int f = 0; f < case_field_count; f++) send_case_field(f, 0, 0);
     wait_all_done();
+    run_clip();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Clip bit of the end word
+  // --------------------------------------------------------------------------
+
+  task automatic send_spaced_field(int field, int leading, int gap);
+    for (int r = 0; r < case_record_count(field); r++) begin
+      push_record(case_record(field, r), r < leading ? 0 : gap, field);
+    end
+  endtask
+
+  // The first 17 fields of the case file are sums, the rest come in the order of the phases below
+  task automatic run_clip();
+    localparam int SUM_FIELDS  = 17;
+    localparam int CLIP_LEAD   = 17;
+    localparam int SPACED_GAP  = 40;
+    localparam int SUM_CYCLES  = 20;
+    int field;
+    int ends_before;
+    int clipped_expected;
+    int records_before;
+    int ended_before;
+    int done_before;
+    int aborted_before;
+
+    load_cases("clip");
+    configure(0);
+    ready_percent = 100;
+    ends_before    = clipped_ends;
+    aborted_before = fields_aborted;
+
+    // Sums over the maximum by one, at it exactly, clipped by the field-end record, and empty
+    for (int f = 0; f < SUM_FIELDS; f++) send_case_field(f, 0, f % 3);
+    wait_all_done();
+    field = SUM_FIELDS;
+
+    // An end word waits with ready low while the next field loads. It is taken a few cycles after
+    // the next field's last record, once that record is summed and well before the next end word,
+    // so that the flags then hold the other field's clip.
+    for (int pair = 0; pair < 2; pair++) begin
+      ended_before = fields_ended;
+      done_before  = fields_done;
+      ready_percent = 0;
+      send_case_field(field, 0, 0);
+      send_case_field(field + 1, 0, 0);
+      wait_ended(ended_before + 2);
+      core_wait(SUM_CYCLES);
+      expect_phase(fields_done == done_before, "an end word was taken while ready was low");
+      ready_percent = 100;
+      wait_all_done();
+      field += 2;
+    end
+
+    // Core reset after a clip, while loading and then while ordering
+    for (int round = 0; round < 2; round++) begin
+      records_before = records_taken;
+      ended_before   = fields_ended;
+      done_before    = fields_done;
+      if (round == 0) begin
+        send_spaced_field(field, CLIP_LEAD, SPACED_GAP);
+        wait_records(records_before + CLIP_LEAD + 1);
+        expect_phase(fields_ended == ended_before, "the clipped field ended before the core reset");
+      end else begin
+        send_case_field(field, 0, 0);
+        wait_ended(ended_before + 1);
+        core_wait(PICK_LIMIT);
+        expect_phase(fields_done == done_before, "the clipped field was not being ordered at the core reset");
+      end
+      fork
+        pulse_core_reset(RESET_CORE_MIN);
+      join_none
+      core_wait(RESET_SYNC + 1);
+      send_case_field(field + 1, 0, 0);
+      wait_all_done();
+      field += 2;
+    end
+    expect_phase(fields_aborted == aborted_before + 2, "two clipped fields were to be aborted");
+
+    // Ring reset after a clip, while loading and then while ordering, the field keeping its clip
+    for (int round = 0; round < 2; round++) begin
+      records_before = records_taken;
+      ended_before   = fields_ended;
+      done_before    = fields_done;
+      if (round == 0) begin
+        send_spaced_field(field, CLIP_LEAD, SPACED_GAP);
+        wait_records(records_before + CLIP_LEAD + 1);
+        pulse_ring_reset(RESET_RING_MIN);
+        expect_phase(fields_ended == ended_before, "the clipped field ended before the ring reset");
+      end else begin
+        send_case_field(field, 0, 0);
+        wait_ended(ended_before + 1);
+        core_wait(PICK_LIMIT);
+        pulse_ring_reset(RESET_RING_MIN);
+        expect_phase(fields_done == done_before, "the clipped field was not being ordered at the ring reset");
+      end
+      wait_all_done();
+      ring_commit_now();
+      ring_wait_idle();
+      field++;
+    end
+    send_case_field(field, 0, 0);
+    wait_all_done();
+    expect_phase(field + 1 == case_field_count, "not every field of the clip cases was run");
+
+    // Every clipped field but the two aborted ones ends with the bit set
+    clipped_expected = -2;
+    for (int f = 0; f < case_field_count; f++) begin
+      logic [31:0] last;
+      last = case_word(f, case_word_count(f) - 1);
+      if (last[25]) clipped_expected++;
+    end
+    expect_phase(clipped_ends - ends_before == clipped_expected, "a clipped end word was not taken");
+    $display("clip: %0d end words with the clip bit", clipped_ends - ends_before);
   endtask
 
   task automatic run_commit();
