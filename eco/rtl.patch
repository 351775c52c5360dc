--- a/rtl/bank_port.sv
+++ b/rtl/bank_port.sv
@@ -42,7 +42,10 @@
   output logic [15:0] element_weight,
   output logic        element_centre,
   output logic [31:0] charge_word,
-  output logic [31:0] thermal_word
+  output logic [31:0] thermal_word,
+
+  // Clip record of the field
+  output logic        clipped
 );
 
   // ==========================================================================
@@ -124,6 +127,26 @@
     end
   end
 
+  // ==========================================================================
+  // Clip record
+  // ==========================================================================
+
+  // A record clips when either adder carries out, as the saturation above
+  // reads it; a sum that reaches the maximum exactly does not
+  logic record_clip;
+
+  assign record_clip = record_stage_valid[2] && (charge_sum[20] || shots_sum[12]);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clipped <= 1'b0;
+    end else if (clear_valid) begin
+      clipped <= 1'b0;
+    end else if (record_clip) begin
+      clipped <= 1'b1;
+    end
+  end
+
   // ==========================================================================
   // SRAM request registers
   // ==========================================================================
--- a/rtl/field_sequencer.sv
+++ b/rtl/field_sequencer.sv
@@ -30,7 +30,8 @@
   // Order output
   output logic        push,
   output logic [31:0] word,
-  input  logic        full
+  input  logic        full,
+  input  logic        clipped
 );
 
   // Both counts follow the depth of the bank port and lane pipelines. The
@@ -137,6 +138,6 @@
   assign push          = phase == PICK && !full;
   assign update_start  = push && pick_valid;
   assign word          = pick_valid ? {6'd0, pick_peak, pick_index}
-                                    : {1'b1, 20'd0, picks};
+                                    : {1'b1, 5'd0, clipped, 14'd0, picks};
 
 endmodule
--- a/rtl/sfsched.sv
+++ b/rtl/sfsched.sv
@@ -173,6 +173,8 @@
   logic        update_start;
   logic        push;
   logic [31:0] word;
+  logic [3:0]  bank_clipped;
+  logic        clipped;
   logic        full;
 
   logic        pick_found;
@@ -181,6 +183,10 @@
   logic [19:0] pick_charge;
   logic [11:0] pick_shots;
 
+  // The clip flags are not scanned, so in scan test bit 25 of the end word
+  // is held at 0 and captures as it did before the flags
+  assign clipped = |bank_clipped && !test_mode;
+
   field_sequencer u_sequencer (
     .clk           (core_clk),
     .rst_n         (core_reset_n),
@@ -201,7 +207,8 @@
     .update_start  (update_start),
     .push          (push),
     .word          (word),
-    .full          (full)
+    .full          (full),
+    .clipped       (clipped)
   );
 
   // ==========================================================================
@@ -251,7 +258,8 @@
     .element_weight    (element_weight[0]),
     .element_centre    (element_centre[0]),
     .charge_word       (charge_word[0]),
-    .thermal_word      (thermal_word[0])
+    .thermal_word      (thermal_word[0]),
+    .clipped           (bank_clipped[0])
   );
 
   bank_port u_bank1 (
@@ -280,7 +288,8 @@
     .element_weight    (element_weight[1]),
     .element_centre    (element_centre[1]),
     .charge_word       (charge_word[1]),
-    .thermal_word      (thermal_word[1])
+    .thermal_word      (thermal_word[1]),
+    .clipped           (bank_clipped[1])
   );
 
   bank_port u_bank2 (
@@ -309,7 +318,8 @@
     .element_weight    (element_weight[2]),
     .element_centre    (element_centre[2]),
     .charge_word       (charge_word[2]),
-    .thermal_word      (thermal_word[2])
+    .thermal_word      (thermal_word[2]),
+    .clipped           (bank_clipped[2])
   );
 
   bank_port u_bank3 (
@@ -338,7 +348,8 @@
     .element_weight    (element_weight[3]),
     .element_centre    (element_centre[3]),
     .charge_word       (charge_word[3]),
-    .thermal_word      (thermal_word[3])
+    .thermal_word      (thermal_word[3]),
+    .clipped           (bank_clipped[3])
   );
 
   // ==========================================================================
