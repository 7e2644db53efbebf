diff --git a/rtl/bomet_tfm.sv b/rtl/bomet_tfm.sv
index 9a0e1b4..838cd1d 100644
--- a/rtl/bomet_tfm.sv
+++ b/rtl/bomet_tfm.sv
@@ -196,7 +196,7 @@ module bomet_tfm
   logic [PARTITIONS-1:0][BANDS-1:0][PSUM_W-1:0] psum_q;
   logic [BANDS-1:0] img_mem_en;
   logic [BANDS-1:0] img_mem_we;
-  logic [BANDS-1:0][8:0] img_mem_addr;
+  logic [BANDS-1:0][WORD_W-1:0] img_mem_addr;
   logic [BANDS-1:0][63:0] img_mem_wdata;
   logic [BANDS-1:0][63:0] img_mem_rdata;
 
@@ -244,7 +244,7 @@ module bomet_tfm
   );
 
   // IMAGE SRAMS, one per band
-  sram_512x64 u_img0 (
+  sram_1024x64 u_img0 (
     .clk(clk),
     .en(img_mem_en[0]),
     .we(img_mem_we[0]),
@@ -253,7 +253,7 @@ module bomet_tfm
     .rdata(img_mem_rdata[0])
   );
 
-  sram_512x64 u_img1 (
+  sram_1024x64 u_img1 (
     .clk(clk),
     .en(img_mem_en[1]),
     .we(img_mem_we[1]),
@@ -262,7 +262,7 @@ module bomet_tfm
     .rdata(img_mem_rdata[1])
   );
 
-  sram_512x64 u_img2 (
+  sram_1024x64 u_img2 (
     .clk(clk),
     .en(img_mem_en[2]),
     .we(img_mem_we[2]),
@@ -271,7 +271,7 @@ module bomet_tfm
     .rdata(img_mem_rdata[2])
   );
 
-  sram_512x64 u_img3 (
+  sram_1024x64 u_img3 (
     .clk(clk),
     .en(img_mem_en[3]),
     .we(img_mem_we[3]),
diff --git a/rtl/sram_1024x64.sv b/rtl/sram_1024x64.sv
new file mode 100644
index 0000000..ef353f5
--- /dev/null
+++ b/rtl/sram_1024x64.sv
@@ -0,0 +1,48 @@
+// Image SRAM, 1,024 words of 64 bits, with the read data registered at the macro.
+module sram_1024x64 (
+  input  logic clk,
+  input  logic en,
+  input  logic we,
+  input  logic [9:0] addr,
+  input  logic [63:0] wdata,
+  output logic [63:0] rdata
+);
+
+  logic [63:0] macro_dout;
+  logic read_q;                                 // a read was presented in the cycle before
+
+  // MACRO
+  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+    .A_CLK(clk),
+    .A_MEN(en),
+    .A_WEN(we),
+    .A_REN(en & ~we),
+    .A_ADDR(addr),
+    .A_DIN(wdata),
+    .A_DLY(1'b1),
+    .A_DOUT(macro_dout),
+    .A_BM({64{1'b1}}),
+    .A_BIST_CLK(1'b0),
+    .A_BIST_EN(1'b0),
+    .A_BIST_MEN(1'b0),
+    .A_BIST_WEN(1'b0),
+    .A_BIST_REN(1'b0),
+    .A_BIST_ADDR(10'd0),
+    .A_BIST_DIN(64'd0),
+    .A_BIST_BM(64'd0)
+  );
+
+  // READ REGISTER
+  // The wrapper has no reset port, so this register starts unknown until the first read.
+  // It loads only after a read, because the macro output changes only at a read and
+  // holds through writes and idle cycles. The layout clocks the macro earlier than this
+  // register to cover the macro's slow-corner clock-to-output, so the read still takes one cycle.
+  always_ff @(posedge clk)
+    read_q <= en & ~we;
+
+  always_ff @(posedge clk) begin
+    if (read_q)
+      rdata <= macro_dout;
+  end
+
+endmodule
diff --git a/rtl/sram_512x64.sv b/rtl/sram_512x64.sv
deleted file mode 100644
index 86d7b52..0000000
--- a/rtl/sram_512x64.sv
+++ /dev/null
@@ -1,47 +0,0 @@
-// Image SRAM, 512 words of 64 bits, with the read data registered at the macro.
-module sram_512x64 (
-  input  logic clk,
-  input  logic en,
-  input  logic we,
-  input  logic [8:0] addr,
-  input  logic [63:0] wdata,
-  output logic [63:0] rdata
-);
-
-  logic [63:0] macro_dout;
-  logic read_q;                                 // a read was presented in the cycle before
-
-  // MACRO
-  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
-    .A_CLK(clk),
-    .A_MEN(en),
-    .A_WEN(we),
-    .A_REN(en & ~we),
-    .A_ADDR(addr),
-    .A_DIN(wdata),
-    .A_DLY(1'b1),
-    .A_DOUT(macro_dout),
-    .A_BM({64{1'b1}}),
-    .A_BIST_CLK(1'b0),
-    .A_BIST_EN(1'b0),
-    .A_BIST_MEN(1'b0),
-    .A_BIST_WEN(1'b0),
-    .A_BIST_REN(1'b0),
-    .A_BIST_ADDR(9'd0),
-    .A_BIST_DIN(64'd0),
-    .A_BIST_BM(64'd0)
-  );
-
-  // READ REGISTER
-  // The wrapper has no reset port, so this register starts unknown until the first read.
-  // It loads only after a read, because the macro output changes only at a read and
-  // holds through writes and idle cycles.
-  always_ff @(posedge clk)
-    read_q <= en & ~we;
-
-  always_ff @(posedge clk) begin
-    if (read_q)
-      rdata <= macro_dout;
-  end
-
-endmodule
diff --git a/rtl/tfm_accumulate.sv b/rtl/tfm_accumulate.sv
index 7aa66c9..4212352 100644
--- a/rtl/tfm_accumulate.sv
+++ b/rtl/tfm_accumulate.sv
@@ -6,19 +6,19 @@ module tfm_accumulate
   input  logic rst_n,
   input  logic first,                           // plain write, old word taken as zero
   input  logic window_active,                   // lane window held in the capture register
-  input  logic [9:0] window_pixel,
+  input  logic [PIXEL_W-1:0] window_pixel,
   input  logic [3:0] window_offset,
   input  logic [3:0][3:0] psum_valid,
   input  logic [3:0][3:0][17:0] psum_i,
   input  logic [3:0][3:0][17:0] psum_q,
   input  logic readout_read,                    // readout presents a read next cycle
-  input  logic [8:0] readout_word,
+  input  logic [WORD_W-1:0] readout_word,
   output logic access_next,                     // accumulator presents an access next cycle
   output logic write_next,                      // accumulator presents a write next cycle
   output logic done,                            // cycle after the last write is presented
   output logic [3:0] img_mem_en,
   output logic [3:0] img_mem_we,
-  output logic [3:0][8:0] img_mem_addr,
+  output logic [3:0][WORD_W-1:0] img_mem_addr,
   output logic [3:0][63:0] img_mem_wdata,
   input  logic [3:0][63:0] img_mem_rdata
 );
@@ -134,7 +134,7 @@ module tfm_accumulate
   logic [2:0] read_delay_q;
   logic merge_even;
   logic merge_odd_q;
-  logic [8:0] word_q;
+  logic [WORD_W-1:0] word_q;
   logic last_write_q;
 
   assign read_now = complete && !window_pixel[0];
@@ -153,7 +153,7 @@ module tfm_accumulate
       read_delay_q <= {read_delay_q[1:0], read_now};
       merge_odd_q <= complete && window_pixel[0];
       if (complete && window_pixel[0])
-        word_q <= window_pixel[9:1];
+        word_q <= window_pixel[PIXEL_W-1:1];
       last_write_q <= merge_odd_q && &word_q;
       done <= last_write_q;
     end
@@ -162,7 +162,7 @@ module tfm_accumulate
   // IMAGE SRAM PORT
   logic memory_en;
   logic memory_we;
-  logic [8:0] memory_addr;
+  logic [WORD_W-1:0] memory_addr;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -173,7 +173,7 @@ module tfm_accumulate
       memory_en <= access_next || readout_read;
       memory_we <= merge_odd_q;
       if (read_now)
-        memory_addr <= window_pixel[9:1];
+        memory_addr <= window_pixel[PIXEL_W-1:1];
       else if (merge_odd_q)
         memory_addr <= word_q;
       else if (readout_read)
diff --git a/rtl/tfm_compute.sv b/rtl/tfm_compute.sv
index 4c7761c..176129b 100644
--- a/rtl/tfm_compute.sv
+++ b/rtl/tfm_compute.sv
@@ -14,7 +14,7 @@ module tfm_compute
   output logic cmp_busy,                        // high from cmp_start until the cycle of cmp_done
   output logic cmp_done,                        // one-cycle pulse in the cycle after the firing's last image write is presented
   input  logic ro_only_start,                   // one-cycle pulse: readout-only pass of the image as it stands
-  input  logic ro_zero,                         // with ro_only_start: stream 1,024 beats of zero amplitude
+  input  logic ro_zero,                         // with ro_only_start: stream 2,048 beats of zero amplitude
   output logic ro_busy,                         // a readout pass (following or readout-only) is in progress
   output logic ro_done,                         // high in the cycle in which a pass's last beat transfers
   // REGISTERS
@@ -39,7 +39,7 @@ module tfm_compute
   // IMAGE SRAMS, index b (band)
   output logic [3:0] img_mem_en,
   output logic [3:0] img_mem_we,
-  output logic [3:0][8:0] img_mem_addr,
+  output logic [3:0][WORD_W-1:0] img_mem_addr,
   output logic [3:0][63:0] img_mem_wdata,
   input  logic [3:0][63:0] img_mem_rdata,       // wrapper's registered read data: a read presented in cycle X is here in X+2
   // IMAGE STREAM
@@ -118,17 +118,17 @@ module tfm_compute
   assign capture_start = startup_q == STARTUP_W'(CAPTURE_DELAY);
 
   // WINDOW COUNTERS
-  logic [9:0] geometry_pixel;
+  logic [PIXEL_W-1:0] geometry_pixel;
   logic [3:0] geometry_offset;
   logic arrive_active;
-  logic [9:0] arrive_pixel;
+  logic [PIXEL_W-1:0] arrive_pixel;
   logic [3:0] arrive_offset;
   logic arrive_last;
   logic present_active;
-  logic [9:0] present_pixel;
+  logic [PIXEL_W-1:0] present_pixel;
   logic [3:0] present_offset;
   logic capture_active;
-  logic [9:0] capture_pixel;
+  logic [PIXEL_W-1:0] capture_pixel;
   logic [3:0] capture_offset;
 
   tfm_window_count u_geometry_window (
@@ -239,7 +239,7 @@ module tfm_compute
 
   // ACCUMULATE
   logic readout_read;
-  logic [8:0] readout_word;
+  logic [WORD_W-1:0] readout_word;
   logic access_next;
   logic write_next;
 
diff --git a/rtl/tfm_cordic.sv b/rtl/tfm_cordic.sv
index d0171bc..d27849e 100644
--- a/rtl/tfm_cordic.sv
+++ b/rtl/tfm_cordic.sv
@@ -4,7 +4,7 @@ module tfm_cordic
 (
   input  logic clk,
   input  logic rst_n,
-  input  logic signed [20:0] x_pixel,           // Q.4, pixel column position
+  input  logic signed [PIXEL_X_W-1:0] x_pixel,  // Q.4, pixel column position
   input  logic [11:0] z_pixel,                  // Q.4, low bits of the pixel depth
   input  logic z_far,                           // pixel depth at or beyond 4096
   input  logic signed [19:0] x_element,         // Q.4
@@ -30,7 +30,10 @@ module tfm_cordic
   // OFFSET AND FIRST STEP
   // X0 = 4z and Y0 = 4dx, so step 0 gives X1 = 4(z + |dx|) and Y1 = 4(dx -+ z).
   // The three 14-bit sums run beside the full dx so that the sign selects between them.
-  logic signed [21:0] dx;
+  localparam int DX_W = PIXEL_X_W + 1;
+  localparam logic signed [DX_W-1:0] DX_LIMIT = 4096;
+
+  logic signed [DX_W-1:0] dx;
   logic [13:0] dx_plus_z;
   logic [13:0] dx_minus_z;
   logic [12:0] z_minus_dx;
@@ -40,11 +43,11 @@ module tfm_cordic
   logic positive_q;
   logic far1_q;
 
-  assign dx = 22'(x_pixel) - 22'(x_element);
+  assign dx = DX_W'(x_pixel) - DX_W'(x_element);
   assign dx_plus_z = 14'(x_pixel) - 14'(x_element) + 14'(z_pixel);
   assign dx_minus_z = 14'(x_pixel) - 14'(x_element) - 14'(z_pixel);
   assign z_minus_dx = 13'(z_pixel) - 13'(x_pixel) + 13'(x_element);
-  assign positive = !dx[21];
+  assign positive = !dx[DX_W-1];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -56,7 +59,7 @@ module tfm_cordic
       x1_q <= positive ? dx_plus_z[12:0] : z_minus_dx;
       y1_q <= positive ? dx_minus_z : dx_plus_z;
       positive_q <= positive;
-      far1_q <= z_far || dx >= 22'sd4096 || dx <= -22'sd4096;
+      far1_q <= z_far || dx >= DX_LIMIT || dx <= -DX_LIMIT;
     end
   end
 
diff --git a/rtl/tfm_geometry.sv b/rtl/tfm_geometry.sv
index 9343ce0..6871ad9 100644
--- a/rtl/tfm_geometry.sv
+++ b/rtl/tfm_geometry.sv
@@ -4,7 +4,7 @@ module tfm_geometry
 (
   input  logic clk,                             // gated, runs while a firing computes
   input  logic rst_n,
-  input  logic [9:0] pixel,                     // term group entering this cycle
+  input  logic [PIXEL_W-1:0] pixel,             // term group entering this cycle
   input  logic [3:0] offset,
   input  logic [15:0] elem_x0,
   input  logic [15:0] elem_pitch,
@@ -22,20 +22,20 @@ module tfm_geometry
   localparam int SLOTS = (16 % LANES == 0) ? 1 : 2;
 
   // PIXEL COORDINATES
-  logic signed [20:0] x_pixel_q [SLOTS];
+  logic signed [PIXEL_X_W-1:0] x_pixel_q [SLOTS];
   logic [11:0] z_pixel_q [SLOTS];
   // Packed, so that bit s is slot s in every tool. Sign-off's RTL reader puts slot 0 of an
   // unpacked array of single bits at bit 1, where synthesis names it bit 0.
   logic [SLOTS-1:0] z_far_q;
 
   for (genvar s = 0; s < SLOTS; s++) begin : g_slot
-    logic [9:0] slot_pixel;
-    logic signed [20:0] x_pixel;
+    logic [PIXEL_W-1:0] slot_pixel;
+    logic signed [PIXEL_X_W-1:0] x_pixel;
     logic [20:0] z_pixel;
 
-    assign slot_pixel = pixel + 10'(s);
-    assign x_pixel = 21'(signed'(pix_x0)) + signed'({1'b0, slot_pixel[4:0]}) * 21'(signed'(pix_dx));
-    assign z_pixel = 21'(pix_z0) + 21'(slot_pixel[9:5]) * 21'(pix_dz);
+    assign slot_pixel = pixel + PIXEL_W'(s);
+    assign x_pixel = PIXEL_X_W'(signed'(pix_x0)) + signed'({1'b0, slot_pixel[COLUMN_W-1:0]}) * PIXEL_X_W'(signed'(pix_dx));
+    assign z_pixel = 21'(pix_z0) + 21'(slot_pixel[PIXEL_W-1:COLUMN_W]) * 21'(pix_dz);
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -55,7 +55,7 @@ module tfm_geometry
     logic [3:0] element;
     logic signed [19:0] x_element;
     logic signed [19:0] x_element_q;
-    logic signed [20:0] x_pixel;
+    logic signed [PIXEL_X_W-1:0] x_pixel;
     logic [11:0] z_pixel;
     logic z_far;
     logic [15:0] length;
diff --git a/rtl/tfm_pkg.sv b/rtl/tfm_pkg.sv
index 3d16720..81c2d90 100644
--- a/rtl/tfm_pkg.sv
+++ b/rtl/tfm_pkg.sv
@@ -8,7 +8,9 @@ package tfm_pkg;
   parameter int ELEMENTS = 16;
   parameter int PARTITIONS = 4;
   parameter int BANDS = 4;
-  parameter int PIXELS = 1024;
+  parameter int PIXELS = 2048;
+  parameter int COLUMNS = 64;                    // pixel P at column P mod 64, depth row P div 64
+  parameter int WORDS = PIXELS / 2;              // image SRAM words, two pixels each
   parameter int SAMPLES = 256;
   parameter int TERMS = 16 * PIXELS;             // terms per partition and firing
   parameter int WINDOWS = (TERMS + LANES - 1) / LANES;
@@ -27,6 +29,10 @@ package tfm_pkg;
   parameter int PSUM_W = 18;
   parameter int IMAGE_W = 16;
   parameter int COORD_W = 16;
+  parameter int PIXEL_W = $clog2(PIXELS);
+  parameter int WORD_W = $clog2(WORDS);
+  parameter int COLUMN_W = $clog2(COLUMNS);
+  parameter int PIXEL_X_W = COORD_W + COLUMN_W;  // pixel x, signed, exact for every grid setting
 
   // FILTER POLES, Q1.10
   parameter logic signed [11:0] POLE_RE [BANDS] = '{12'sd930, 12'sd901, 12'sd863, 12'sd817};
@@ -60,7 +66,7 @@ package tfm_pkg;
   parameter logic [11:0] ADDR_DIR = 12'h040;
   parameter logic [11:0] ADDR_TRANS = 12'h080;
   parameter logic [11:0] ADDR_GAIN = 12'h0C0;
-  parameter logic [31:0] BLOCK_ID = 32'h7F4D_0003;
+  parameter logic [31:0] BLOCK_ID = 32'h7F4D_8001;
 
   // SCAN
   parameter int PART_CHAINS = 2;
diff --git a/rtl/tfm_readout.sv b/rtl/tfm_readout.sv
index 31ce194..ee2ec73 100644
--- a/rtl/tfm_readout.sv
+++ b/rtl/tfm_readout.sv
@@ -10,7 +10,7 @@ module tfm_readout
   input  logic write_next,                      // accumulator presents a write next cycle
   input  logic access_next,                     // accumulator presents an access next cycle
   output logic read_next,                       // readout presents a read next cycle
-  output logic [8:0] read_word,
+  output logic [WORD_W-1:0] read_word,
   input  logic [3:0][63:0] img_mem_rdata,
   input  logic [31:0][31:0] gain_table,
   output logic img_valid,
@@ -29,28 +29,30 @@ module tfm_readout
   localparam int DEPTH = CAPACITY - 1;
 
   // PASS CONTROL
+  localparam int COUNT_W = WORD_W + 1;          // word counts 0 to WORDS
+
   logic start;
   logic active_q;
   logic zero_q;
-  logic [9:0] written_q;                        // words whose write has been presented
-  logic [9:0] next_word_q;
+  logic [COUNT_W-1:0] written_q;                // words whose write has been presented
+  logic [COUNT_W-1:0] next_word_q;
   logic [2:0] reserved_q;                       // beats read and not yet transferred
   logic transfer;
   logic issue;
   logic [2:0] issue_q;
-  logic [2:0][8:0] issue_word_q;
+  logic [2:0][WORD_W-1:0] issue_word_q;
 
   assign start = follow_start || only_start;
   assign transfer = img_valid && img_ready;
   assign ro_done = transfer && img_last;
   assign issue = active_q
-              && !next_word_q[9]
+              && !next_word_q[WORD_W]
               && next_word_q < written_q
               && !access_next
               && !issue_q[0]
               && reserved_q <= 3'(CAPACITY - 2);
   assign read_next = issue && !zero_q;
-  assign read_word = next_word_q[8:0];
+  assign read_word = next_word_q[WORD_W-1:0];
   assign ro_busy = active_q || start;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -70,19 +72,19 @@ module tfm_readout
       if (start)
         zero_q <= only_start && zero;
       if (only_start)
-        written_q <= 10'd512;
+        written_q <= COUNT_W'(WORDS);
       else if (follow_start)
         written_q <= '0;
       else if (write_next)
-        written_q <= written_q + 10'd1;
+        written_q <= written_q + 1'b1;
       if (start)
         next_word_q <= '0;
       else if (issue)
-        next_word_q <= next_word_q + 10'd1;
+        next_word_q <= next_word_q + 1'b1;
       reserved_q <= reserved_q - 3'(transfer) + (issue ? 3'd2 : 3'd0);
       issue_q <= {issue_q[1:0], issue};
       if (issue)
-        issue_word_q[0] <= next_word_q[8:0];
+        issue_word_q[0] <= next_word_q[WORD_W-1:0];
       for (int i = 1; i < 3; i++)
         if (issue_q[i-1])
           issue_word_q[i] <= issue_word_q[i-1];
@@ -125,7 +127,7 @@ module tfm_readout
       if (issue_q[2]) begin
         for (int b = 0; b < 4; b++)
           odd_half_q[32 * b +: 32] <= img_mem_rdata[b][63:32];
-        gain_q <= gain_table[issue_word_q[2][8:4]];
+        gain_q <= gain_table[issue_word_q[2][WORD_W-1:COLUMN_W-1]];
         envelope_last_q <= &issue_word_q[2];
       end
       if (issue_q[2] || (envelope_valid_q && !half_q))
diff --git a/rtl/tfm_regfile.sv b/rtl/tfm_regfile.sv
index 1d27162..8b5bdfe 100644
--- a/rtl/tfm_regfile.sv
+++ b/rtl/tfm_regfile.sv
@@ -226,7 +226,7 @@ module tfm_regfile
   assign gain_table = gain_flipped ^ {32{GAIN_RESET}};
 
   // READ MUX
-  localparam logic [31:0] LATE_ID_BITS = 32'h0000_0001;   // ID bits set in the late read terms
+  localparam logic [31:0] LATE_ID_BITS = 32'h0000_8001;   // ID bits set in the late read terms
 
   logic [7:0] dir_read;
   logic [7:0] trans_read;
@@ -271,7 +271,7 @@ module tfm_regfile
   end
 
   // LATE READ TERMS
-  // CTRL.fire_hold and ID bit 0 join the read data at the port register, away
+  // CTRL.fire_hold and ID bits 0 and 15 join the read data at the port register, away
   // from the read mux, whose paths are the tightest of the block. The master
   // holds the address until reg_ack, and only a write of this port changes the
   // hold, so both still read as they stood in the cycle after the start.
diff --git a/rtl/tfm_term_issue.sv b/rtl/tfm_term_issue.sv
index e5cf0b7..3f4e3bc 100644
--- a/rtl/tfm_term_issue.sv
+++ b/rtl/tfm_term_issue.sv
@@ -7,12 +7,12 @@ module tfm_term_issue
   input  logic [3:0] element,                   // transmit element of the firing
   input  logic [9:0] tx_adjust,                 // 2 * (G + O), half samples
   input  logic arrive_active,                   // geometry result group in this cycle
-  input  logic [9:0] arrive_pixel,
+  input  logic [PIXEL_W-1:0] arrive_pixel,
   input  logic [3:0] arrive_offset,
   input  logic [LANES-1:0][8:0] lane_delay,
   input  logic [LANES-1:0][9:0] lane_weight,
   input  logic present_active,                  // lane window of the next cycle
-  input  logic [9:0] present_pixel,
+  input  logic [PIXEL_W-1:0] present_pixel,
   input  logic [3:0] present_offset,
   output logic [3:0] pix_valid,
   output logic [3:0][9:0] pix_tx_delay,
diff --git a/rtl/tfm_window_count.sv b/rtl/tfm_window_count.sv
index a82937e..e5bb58e 100644
--- a/rtl/tfm_window_count.sv
+++ b/rtl/tfm_window_count.sv
@@ -6,7 +6,7 @@ module tfm_window_count
   input  logic rst_n,
   input  logic start,                           // window 0 is current in this cycle
   output logic active,
-  output logic [9:0] pixel,                     // pixel of the window's first term
+  output logic [PIXEL_W-1:0] pixel,             // pixel of the window's first term
   output logic [3:0] offset,                    // position of that term within its pixel
   output logic last
 );
@@ -14,7 +14,7 @@ module tfm_window_count
   localparam int GROUP_W = $clog2(16 / LANES) > 0 ? $clog2(16 / LANES) : 1;
 
   logic running;
-  logic [9:0] pixel_q;
+  logic [PIXEL_W-1:0] pixel_q;
   logic wrap;
 
   // OFFSET
@@ -77,7 +77,7 @@ module tfm_window_count
       if (last)
         pixel_q <= '0;
       else if (wrap)
-        pixel_q <= pixel_q + 10'd1;
+        pixel_q <= pixel_q + 1'b1;
     end
   end
 
