diff -ruN a/tb/gingham_eq_tb.sv b/tb/gingham_eq_tb.sv
--- a/tb/gingham_eq_tb.sv
+++ b/tb/gingham_eq_tb.sv
@@ -12,6 +12,7 @@
 
   localparam logic [7:0] OP_WRITE_CONTROL = 8'h01;
   localparam logic [7:0] OP_PRELOAD_TAPS = 8'h02;
+  localparam logic [7:0] OP_WRITE_FREQ = 8'h03;
   localparam logic [7:0] OP_READ_TAPS = 8'h10;
   localparam logic [7:0] OP_READ_OFFSET = 8'h11;
   localparam logic [7:0] OP_READ_STATUS = 8'h12;
@@ -56,6 +57,7 @@
 
   // run settings
   string test_name;
+  string case_root;
   string case_dir;
   real period_ns;
   int cycles;
@@ -130,7 +132,7 @@
 
   function automatic int required_words(logic [7:0] opcode);
     case (opcode)
-      OP_WRITE_CONTROL: return 1;
+      OP_WRITE_CONTROL, OP_WRITE_FREQ: return 1;
       OP_PRELOAD_TAPS: return 16 * taps;
       OP_READ_TAPS, OP_READ_OFFSET, OP_READ_STATUS: return 0;
       default: return -1;
@@ -549,7 +551,9 @@
     end
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
-    case_dir = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
+    case_dir = {case_root, "/", test_name};
     read_meta();
     if (cycles <= 0 || cycles > MAX_CYCLES || taps < 2 || taps > 4) begin
       $display("tb: %s/meta.txt gives cycles %0d and taps %0d", case_dir, cycles, taps);
