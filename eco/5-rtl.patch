diff --git a/rtl/bomet_tfm.sv b/rtl/bomet_tfm.sv
index 399b91a..9a0e1b4 100644
--- a/rtl/bomet_tfm.sv
+++ b/rtl/bomet_tfm.sv
@@ -36,6 +36,7 @@ module bomet_tfm
   logic status_write;
   logic drop_count_write;
   logic [1:0] write_data;
+  logic fire_hold;
   logic adc_en;
   logic status_dropped;
   logic [3:0] status_firing;
@@ -68,6 +69,7 @@ module bomet_tfm
     .status_write(status_write),
     .drop_count_write(drop_count_write),
     .write_data(write_data),
+    .fire_hold(fire_hold),
     .adc_en(adc_en),
     .status_dropped(status_dropped),
     .status_firing(status_firing),
@@ -136,6 +138,7 @@ module bomet_tfm
     .clk(clk),
     .rst_n(rst_n_sync),
     .fire(fire),
+    .fire_hold(fire_hold),
     .gate(gate),
     .probe_offset(probe_offset),
     .cap_pair(cap_pair),
diff --git a/rtl/tfm_acq_ctrl.sv b/rtl/tfm_acq_ctrl.sv
index 959cb5d..33c5db3 100644
--- a/rtl/tfm_acq_ctrl.sv
+++ b/rtl/tfm_acq_ctrl.sv
@@ -7,6 +7,7 @@ module tfm_acq_ctrl
 
   // STROBE AND SETTINGS
   input  logic fire,
+  input  logic fire_hold,                    // CTRL.fire_hold: fire is ignored
   input  logic [7:0] gate,
   input  logic [7:0] probe_offset,
   input  logic [2:0] cap_pair,
@@ -44,7 +45,8 @@ module tfm_acq_ctrl
 
   // STROBE REGISTERS
   // GATE and PROBE_OFFSET are sampled with fire, so a write that takes
-  // effect in the cycle after the strobe does not reach that firing.
+  // effect in the cycle after the strobe does not reach that firing. A cycle
+  // with fire high under CTRL.fire_hold is no strobe.
   logic strobe;
   logic [7:0] strobe_gate;
   logic [7:0] strobe_offset;
@@ -55,7 +57,7 @@ module tfm_acq_ctrl
       strobe_gate <= '0;
       strobe_offset <= '0;
     end else begin
-      strobe <= fire;
+      strobe <= fire & ~fire_hold;
       strobe_gate <= gate;
       strobe_offset <= probe_offset;
     end
diff --git a/rtl/tfm_pkg.sv b/rtl/tfm_pkg.sv
index 2e9c70a..3d16720 100644
--- a/rtl/tfm_pkg.sv
+++ b/rtl/tfm_pkg.sv
@@ -60,7 +60,7 @@ package tfm_pkg;
   parameter logic [11:0] ADDR_DIR = 12'h040;
   parameter logic [11:0] ADDR_TRANS = 12'h080;
   parameter logic [11:0] ADDR_GAIN = 12'h0C0;
-  parameter logic [31:0] BLOCK_ID = 32'h7F4D_0002;
+  parameter logic [31:0] BLOCK_ID = 32'h7F4D_0003;
 
   // SCAN
   parameter int PART_CHAINS = 2;
diff --git a/rtl/tfm_regfile.sv b/rtl/tfm_regfile.sv
index f98a99e..46e3935 100644
--- a/rtl/tfm_regfile.sv
+++ b/rtl/tfm_regfile.sv
@@ -18,6 +18,7 @@ module tfm_regfile
   output logic status_write,
   output logic drop_count_write,
   output logic [1:0] write_data,
+  output logic fire_hold,                    // CTRL.fire_hold
 
   // READ BACK
   input  logic adc_en,
@@ -102,6 +103,15 @@ module tfm_regfile
   assign drop_count_write = write_cycle & (address == ADDR_DROP_COUNT);
   assign write_data = data[1:0];
 
+  // FIRE HOLD
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fire_hold <= 1'b0;
+    end else if (ctrl_write) begin
+      fire_hold <= data[2];
+    end
+  end
+
   // REFUSED WRITES
   // Grid and table writes are refused while STATUS shows a frame in progress,
   // and gain writes while it shows reading out, as STATUS stands in the write
@@ -214,6 +224,8 @@ module tfm_regfile
   assign gain_table = gain_flipped ^ {32{GAIN_RESET}};
 
   // READ MUX
+  localparam logic [31:0] LATE_ID_BITS = 32'h0000_0001;   // ID bits set in the late read terms
+
   logic [7:0] dir_read;
   logic [7:0] trans_read;
   logic [31:0] gain_read;
@@ -227,7 +239,7 @@ module tfm_regfile
   always_comb begin
     register_read = '0;
     case (address)
-      ADDR_ID: register_read = BLOCK_ID;
+      ADDR_ID: register_read = BLOCK_ID & ~LATE_ID_BITS;
       ADDR_CTRL: register_read[0] = adc_en;
       ADDR_STATUS: register_read = {21'b0, status_reading, status_computing, status_acquiring, status_firing, 2'b0, refused, status_dropped};
       ADDR_DROP_COUNT: register_read[15:0] = drop_count;
@@ -256,6 +268,22 @@ module tfm_regfile
     end
   end
 
+  // LATE READ TERMS
+  // CTRL.fire_hold and ID bit 0 join the read data at the port register, away
+  // from the read mux, whose paths are the tightest of the block. The master
+  // holds the address until reg_ack, and only a write of this port changes the
+  // hold, so both still read as they stood in the cycle after the start.
+  logic [31:0] late_read;
+
+  always_comb begin
+    late_read = '0;
+    case (address)
+      ADDR_ID: late_read = BLOCK_ID & LATE_ID_BITS;
+      ADDR_CTRL: late_read[2] = fire_hold;
+      default: ;
+    endcase
+  end
+
   // READ PIPELINE
   logic [31:0] read_data;
 
@@ -271,7 +299,7 @@ module tfm_regfile
     if (!rst_n) begin
       reg_rdata <= '0;
     end else if (pending & ~write) begin
-      reg_rdata <= read_data;
+      reg_rdata <= read_data | late_read;
     end else begin
       reg_rdata <= '0;
     end
