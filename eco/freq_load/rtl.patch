diff -ru a/rtl/eq_config.sv b/rtl/eq_config.sv
--- a/rtl/eq_config.sv
+++ b/rtl/eq_config.sv
@@ -32,6 +32,10 @@
   output logic                 readback_busy,
   input  logic [192*TAPS-1:0]  active_taps,
 
+  // Frequency load
+  output logic                 freq_load,
+  output logic [31:0]          freq_value,
+
   // Read-back sources, only the upper half of theta is reported
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]          theta,
@@ -45,6 +49,7 @@
 
   localparam logic [7:0] OP_WRITE_CONTROL = 8'h01;
   localparam logic [7:0] OP_PRELOAD_TAPS = 8'h02;
+  localparam logic [7:0] OP_WRITE_FREQ = 8'h03;
   localparam logic [7:0] OP_READ_TAPS = 8'h10;
   localparam logic [7:0] OP_READ_OFFSET = 8'h11;
   localparam logic [7:0] OP_READ_STATUS = 8'h12;
@@ -108,6 +113,7 @@
   logic [7:0] opcode;
   logic       op_control;
   logic       op_preload;
+  logic       op_freq;
   logic       op_taps;
   logic       op_offset;
   logic       op_status;
@@ -117,12 +123,13 @@
   assign opcode = word[31:24];
   assign op_control = opcode == OP_WRITE_CONTROL;
   assign op_preload = opcode == OP_PRELOAD_TAPS;
+  assign op_freq = opcode == OP_WRITE_FREQ;
   assign op_taps = opcode == OP_READ_TAPS;
   assign op_offset = opcode == OP_READ_OFFSET;
   assign op_status = opcode == OP_READ_STATUS;
 
   always_comb begin
-    if (op_control) begin
+    if (op_control || op_freq) begin
       op_words = 7'd1;
     end else if (op_preload) begin
       op_words = 7'(TAP_WORDS);
@@ -131,11 +138,12 @@
     end
   end
 
-  assign header_ok = (op_control || op_preload || op_taps || op_offset || op_status) && word[15:0] == 16'(op_words);
+  assign header_ok = (op_control || op_preload || op_freq || op_taps || op_offset || op_status) && word[15:0] == 16'(op_words);
 
   // Packet state
   logic       packet_control;
   logic       packet_preload;
+  logic       packet_freq;
   logic       packet_bad;
   logic [6:0] packet_words;
   logic [6:0] packet_required;
@@ -145,6 +153,7 @@
   logic packet_ok;
   logic execute_control;
   logic execute_preload;
+  logic execute_freq;
   logic execute_read;
   logic reject;
 
@@ -160,6 +169,7 @@
 
   assign execute_control = packet_end && !word_header && packet_control && packet_ok;
   assign execute_preload = packet_end && !word_header && packet_preload && packet_ok;
+  assign execute_freq = packet_end && !word_header && packet_freq && packet_ok;
   assign execute_read = packet_end && word_header && packet_ok;
   assign reject = packet_end && !packet_ok;
 
@@ -208,12 +218,14 @@
     if (!rst2_n) begin
       packet_control <= 1'b0;
       packet_preload <= 1'b0;
+      packet_freq <= 1'b0;
       packet_bad <= 1'b0;
       packet_words <= '0;
       packet_required <= '0;
     end else if (word_valid && word_header) begin
       packet_control <= op_control;
       packet_preload <= op_preload;
+      packet_freq <= op_freq;
       packet_bad <= !header_ok;
       packet_words <= '0;
       packet_required <= op_words;
@@ -253,6 +265,10 @@
     end
   end
 
+  // Load freq from the data word of a WRITE_FREQ packet
+  assign freq_load = execute_freq;
+  assign freq_value = word;
+
   // Staging bank, one clock gate per word
   logic staging_write;
 
diff -ru a/rtl/eq_phase_loop.sv b/rtl/eq_phase_loop.sv
--- a/rtl/eq_phase_loop.sv
+++ b/rtl/eq_phase_loop.sv
@@ -9,6 +9,8 @@
   input  logic        freeze_loop,
   input  logic [3:0]  kp,
   input  logic [4:0]  ki,
+  input  logic        freq_load,
+  input  logic [31:0] freq_value,
   output logic [31:0] theta,
   output logic [41:0] freq
 );
@@ -71,8 +73,10 @@
       freq  <= '0;
     end else begin
       theta <= theta_next;
-      if (apply) begin
+      if (apply && !freq_load) begin
         freq <= freq_next;
+      end else if (freq_load) begin
+        freq <= {freq_value, 10'b0};
       end
     end
   end
diff -ru a/rtl/gingham_eq.sv b/rtl/gingham_eq.sv
--- a/rtl/gingham_eq.sv
+++ b/rtl/gingham_eq.sv
@@ -57,6 +57,8 @@
 
   logic                freeze_taps;
   logic                freeze_loop;
+  logic                freq_load;
+  logic [31:0]         freq_value;
   logic [3:0]          kp;
   logic [4:0]          ki;
   logic [4:0]          mu;
@@ -122,6 +124,8 @@
     .freeze_loop (freeze_loop),
     .kp          (kp),
     .ki          (ki),
+    .freq_load   (freq_load),
+    .freq_value  (freq_value),
     .theta       (theta),
     .freq        (freq)
   );
@@ -287,6 +291,8 @@
     .preload_taps  (preload_taps),
     .readback_busy (readback_busy),
     .active_taps   (active_taps),
+    .freq_load     (freq_load),
+    .freq_value    (freq_value),
     .theta         (theta),
     .freq          (freq),
     .update_count  (update_count),
