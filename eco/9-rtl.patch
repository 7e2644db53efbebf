diff --git a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
index 3e55a7e..adbc2b2 100644
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -9,6 +9,7 @@ module sram_256x64 (
 );
 
   logic [63:0] macro_dout;
+  logic read_q;                                 // a read was presented in the cycle before
 
   // MACRO
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
@@ -33,7 +34,14 @@ module sram_256x64 (
 
   // READ REGISTER
   // The wrapper has no reset port, so this register starts unknown until the first read.
+  // It loads only after a read, because the macro output changes only at a read and
+  // holds through writes and idle cycles.
   always_ff @(posedge clk)
-    rdata <= macro_dout;
+    read_q <= en & ~we;
+
+  always_ff @(posedge clk) begin
+    if (read_q)
+      rdata <= macro_dout;
+  end
 
 endmodule
diff --git a/rtl/sram_512x64.sv b/rtl/sram_512x64.sv
index 7a253f4..86d7b52 100644
--- a/rtl/sram_512x64.sv
+++ b/rtl/sram_512x64.sv
@@ -9,6 +9,7 @@ module sram_512x64 (
 );
 
   logic [63:0] macro_dout;
+  logic read_q;                                 // a read was presented in the cycle before
 
   // MACRO
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
@@ -33,7 +34,14 @@ module sram_512x64 (
 
   // READ REGISTER
   // The wrapper has no reset port, so this register starts unknown until the first read.
+  // It loads only after a read, because the macro output changes only at a read and
+  // holds through writes and idle cycles.
   always_ff @(posedge clk)
-    rdata <= macro_dout;
+    read_q <= en & ~we;
+
+  always_ff @(posedge clk) begin
+    if (read_q)
+      rdata <= macro_dout;
+  end
 
 endmodule
diff --git a/rtl/tfm_accumulate.sv b/rtl/tfm_accumulate.sv
index 7f4f16a..7aa66c9 100644
--- a/rtl/tfm_accumulate.sv
+++ b/rtl/tfm_accumulate.sv
@@ -29,6 +29,8 @@ module tfm_accumulate
   localparam int SHARE_W = TOTAL_W - 5;
 
   // CAPTURE REGISTER
+  // A band's sums load only with their flag and keep the last window's sums otherwise. The
+  // band totals read them only in windows that hold the band, when every flag is set.
   logic [3:0][3:0] valid_q;
   logic [3:0][3:0][17:0] sum_i_q;
   logic [3:0][3:0][17:0] sum_q_q;
@@ -40,8 +42,14 @@ module tfm_accumulate
       sum_q_q <= '0;
     end else begin
       valid_q <= psum_valid;
-      sum_i_q <= psum_i;
-      sum_q_q <= psum_q;
+      for (int p = 0; p < 4; p++) begin
+        for (int b = 0; b < 4; b++) begin
+          if (psum_valid[p][b]) begin
+            sum_i_q[p][b] <= psum_i[p][b];
+            sum_q_q[p][b] <= psum_q[p][b];
+          end
+        end
+      end
     end
   end
 
diff --git a/rtl/tfm_acq_ctrl.sv b/rtl/tfm_acq_ctrl.sv
index 33c5db3..b605c25 100644
--- a/rtl/tfm_acq_ctrl.sv
+++ b/rtl/tfm_acq_ctrl.sv
@@ -58,8 +58,10 @@ module tfm_acq_ctrl
       strobe_offset <= '0;
     end else begin
       strobe <= fire & ~fire_hold;
-      strobe_gate <= gate;
-      strobe_offset <= probe_offset;
+      if (fire & ~fire_hold) begin
+        strobe_gate <= gate;
+        strobe_offset <= probe_offset;
+      end
     end
   end
 
diff --git a/rtl/tfm_band_sum.sv b/rtl/tfm_band_sum.sv
index 04ce746..00415aa 100644
--- a/rtl/tfm_band_sum.sv
+++ b/rtl/tfm_band_sum.sv
@@ -79,13 +79,19 @@ module tfm_band_sum
   end
 
   // OUTPUT REGISTER
+  // A band loads while it holds products and once more to return to zero. Its sums are
+  // already zero whenever its flag is low, so they read as if loaded every cycle.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sum_i <= '0;
       sum_q <= '0;
     end else begin
-      sum_i <= band_i;
-      sum_q <= band_q;
+      for (int b = 0; b < BANDS; b++) begin
+        if (band_valid[b] || psum_valid[b]) begin
+          sum_i[b] <= band_i[b];
+          sum_q[b] <= band_q[b];
+        end
+      end
     end
   end
 
diff --git a/rtl/tfm_filter_band.sv b/rtl/tfm_filter_band.sv
index c94b291..0302e17 100644
--- a/rtl/tfm_filter_band.sv
+++ b/rtl/tfm_filter_band.sv
@@ -6,6 +6,7 @@ module tfm_filter_band
 ) (
   input  logic clk,
   input  logic rst_n,
+  input  logic step,                              // the first stage holds a sample
   input  logic signed [STATE_W-1:0] state_i,      // of the channel in the first stage
   input  logic signed [STATE_W-1:0] state_q,
   input  logic signed [SAMPLE_W-1:0] sample,      // of the channel in the second stage
@@ -32,7 +33,7 @@ module tfm_filter_band
     if (!rst_n) begin
       scaled_i <= '0;
       scaled_q <= '0;
-    end else begin
+    end else if (step) begin
       scaled_i <= turn_i[28:10];
       scaled_q <= turn_q[28:10];
     end
diff --git a/rtl/tfm_filter_bank.sv b/rtl/tfm_filter_bank.sv
index fcc8e9f..d7de737 100644
--- a/rtl/tfm_filter_bank.sv
+++ b/rtl/tfm_filter_bank.sv
@@ -74,7 +74,8 @@ module tfm_filter_bank
       end
       if (issue_done)
         read_pointer <= read_pointer + 2'd1;
-      queue_count <= queue_count + 3'(smp_valid) - 3'(issue_done);
+      if (smp_valid || issue_done)
+        queue_count <= queue_count + 3'(smp_valid) - 3'(issue_done);
     end
   end
 
@@ -100,10 +101,12 @@ module tfm_filter_bank
       first_index <= '0;
     end else begin
       first_valid <= issue_valid;
-      first_channel <= {head.pair, odd_due};
-      first_sample <= odd_due ? head.data[2*SAMPLE_W-1:SAMPLE_W] : head.data[SAMPLE_W-1:0];
-      first_store <= head.store;
-      first_index <= head.index;
+      if (issue_valid) begin
+        first_channel <= {head.pair, odd_due};
+        first_sample <= odd_due ? head.data[2*SAMPLE_W-1:SAMPLE_W] : head.data[SAMPLE_W-1:0];
+        first_store <= head.store;
+        first_index <= head.index;
+      end
     end
   end
 
@@ -116,10 +119,12 @@ module tfm_filter_bank
       second_index <= '0;
     end else begin
       second_valid <= first_valid;
-      second_channel <= first_channel;
-      second_sample <= first_sample;
-      second_store <= first_store;
-      second_index <= first_index;
+      if (first_valid) begin
+        second_channel <= first_channel;
+        second_sample <= first_sample;
+        second_store <= first_store;
+        second_index <= first_index;
+      end
     end
   end
 
@@ -130,6 +135,7 @@ module tfm_filter_bank
     ) u_band (
       .clk(clk),
       .rst_n(rst_n),
+      .step(first_valid),
       .state_i(state_i[first_channel][b]),
       .state_q(state_q[first_channel][b]),
       .sample(second_sample),
@@ -168,9 +174,11 @@ module tfm_filter_bank
     end else begin
       for (int c = 0; c < 4; c++)
         store_we[c] <= second_valid && second_store && second_channel == c[1:0];
-      store_addr <= second_index;
-      for (int b = 0; b < BANDS; b++)
-        store_word[16*b +: 16] <= {out_q[b], out_i[b]};
+      if (second_valid && second_store) begin
+        store_addr <= second_index;
+        for (int b = 0; b < BANDS; b++)
+          store_word[16*b +: 16] <= {out_q[b], out_i[b]};
+      end
     end
   end
 
diff --git a/rtl/tfm_part.sv b/rtl/tfm_part.sv
index 3afe916..02c148e 100644
--- a/rtl/tfm_part.sv
+++ b/rtl/tfm_part.sv
@@ -79,15 +79,19 @@ module tfm_part
       pix_rx_weight_q <= '0;
     end else begin
       smp_valid_q <= smp_valid;
-      smp_pair_q <= smp_pair;
-      smp_data_q <= smp_data;
-      smp_store_q <= smp_store;
-      smp_index_q <= smp_index;
       pix_valid_q <= pix_valid;
-      pix_tx_delay_q <= pix_tx_delay;
-      pix_tx_weight_q <= pix_tx_weight;
-      pix_rx_delay_q <= pix_rx_delay;
-      pix_rx_weight_q <= pix_rx_weight;
+      if (smp_valid) begin
+        smp_pair_q <= smp_pair;
+        smp_data_q <= smp_data;
+        smp_store_q <= smp_store;
+        smp_index_q <= smp_index;
+      end
+      if (pix_valid) begin
+        pix_tx_delay_q <= pix_tx_delay;
+        pix_tx_weight_q <= pix_tx_weight;
+        pix_rx_delay_q <= pix_rx_delay;
+        pix_rx_weight_q <= pix_rx_weight;
+      end
     end
   end
 
diff --git a/rtl/tfm_readout.sv b/rtl/tfm_readout.sv
index 2605e24..31ce194 100644
--- a/rtl/tfm_readout.sv
+++ b/rtl/tfm_readout.sv
@@ -81,7 +81,11 @@ module tfm_readout
         next_word_q <= next_word_q + 10'd1;
       reserved_q <= reserved_q - 3'(transfer) + (issue ? 3'd2 : 3'd0);
       issue_q <= {issue_q[1:0], issue};
-      issue_word_q <= {issue_word_q[1:0], next_word_q[8:0]};
+      if (issue)
+        issue_word_q[0] <= next_word_q[8:0];
+      for (int i = 1; i < 3; i++)
+        if (issue_q[i-1])
+          issue_word_q[i] <= issue_word_q[i-1];
     end
   end
 
diff --git a/rtl/tfm_regfile.sv b/rtl/tfm_regfile.sv
index 46e3935..1d27162 100644
--- a/rtl/tfm_regfile.sv
+++ b/rtl/tfm_regfile.sv
@@ -57,9 +57,11 @@ module tfm_regfile
       data <= '0;
     end else begin
       request <= reg_req;
-      write <= reg_we;
-      address <= reg_addr;
-      data <= reg_wdata;
+      if (reg_req) begin
+        write <= reg_we;
+        address <= reg_addr;
+        data <= reg_wdata;
+      end
     end
   end
 
@@ -300,7 +302,7 @@ module tfm_regfile
       reg_rdata <= '0;
     end else if (pending & ~write) begin
       reg_rdata <= read_data | late_read;
-    end else begin
+    end else if (pending | reg_ack) begin
       reg_rdata <= '0;
     end
   end
diff --git a/rtl/tfm_term_pipe.sv b/rtl/tfm_term_pipe.sv
index 23fce26..98b2e17 100644
--- a/rtl/tfm_term_pipe.sv
+++ b/rtl/tfm_term_pipe.sv
@@ -56,7 +56,7 @@ module tfm_term_pipe
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n)
         weight_read[i] <= '0;
-      else
+      else if (pix_valid)
         weight_read[i] <= in_range[i] ? weight_product[2*WEIGHT_W-1:WEIGHT_W] : '0;
     end
   end
@@ -148,8 +148,10 @@ module tfm_term_pipe
       sum_last <= 1'b0;
     end else begin
       sum_active <= window_active;
-      sum_phase <= phase[PHASE_W-1 -: SUM_PHASE_W];
-      sum_last <= window_last;
+      if (window_active) begin
+        sum_phase <= phase[PHASE_W-1 -: SUM_PHASE_W];
+        sum_last <= window_last;
+      end
     end
   end
 
