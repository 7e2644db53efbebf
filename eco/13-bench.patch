diff --git a/tb/bomet_tfm_tb.sv b/tb/bomet_tfm_tb.sv
--- a/tb/bomet_tfm_tb.sv
+++ b/tb/bomet_tfm_tb.sv
@@ -6,8 +6,9 @@
   // CASES/TEST.beats.hex (expected image beats), written by the case
   // generator. Cycle c starts at rising edge c of clk, counted from time 0.
   localparam int MAX_COMMANDS = 16384;
-  localparam int MAX_BEATS = 16384;
-  localparam int FRAME_BEATS = 1024;
+  localparam int MAX_BEATS = 32768;
+  localparam int FRAME_BEATS = 2048;             // 64 columns by 32 depth rows
+  localparam int FRAME_TERMS = 16 * FRAME_BEATS; // terms per partition and firing
 
   localparam logic [7:0] OP_HEADER = 8'd1;
   localparam logic [7:0] OP_WRITE = 8'd2;
@@ -232,6 +233,22 @@
     frame_limit = int'(commands[0][31:0]);
     command_count = int'(commands[0][127:96]);
     next_command = 1;
+
+    // The header gives the frame size, and its frame limit must be the requirement's
+    // 16 x (2,150 + FRAME_TERMS / LANES), rounded down once.
+    if (int'(commands[0][143:128]) != FRAME_BEATS || expected_beats % FRAME_BEATS != 0
+        || expected_beats > MAX_BEATS) begin
+      $display("case file %s/%s.cmd.hex has frames of %0d pixels and %0d beats, the bench expects %0d a frame",
+               case_dir, test_name, int'(commands[0][143:128]), expected_beats, FRAME_BEATS);
+      $display("BENCH FAIL");
+      $finish;
+    end
+    if (lanes < 1 || lanes > 8 || frame_limit != 16 * 2150 + 16 * FRAME_TERMS / lanes) begin
+      $display("case file %s/%s.cmd.hex gives a frame limit of %0d at LANES %0d", case_dir, test_name, frame_limit,
+               lanes);
+      $display("BENCH FAIL");
+      $finish;
+    end
     $display("run %s: %0d commands, %0d beats, model at LANES %0d", test_name, command_count, expected_beats, lanes);
   end
 
