diff --git a/tests/top/tb_acq_ctrl.sv b/tests/top/tb_acq_ctrl.sv
index cdac61d..9143cad 100644
--- a/tests/top/tb_acq_ctrl.sv
+++ b/tests/top/tb_acq_ctrl.sv
@@ -12,6 +12,7 @@ module tb_acq_ctrl;
   logic rst_n = 1'b1;
   logic rst_n_sync;
   logic fire = 1'b0;
+  logic fire_hold = 1'b0;
   logic [7:0] gate = '0;
   logic [7:0] probe_offset = '0;
   logic [2:0] cap_pair = '0;
@@ -46,6 +47,7 @@ module tb_acq_ctrl;
     .clk(clk),
     .rst_n(rst_n_sync),
     .fire(fire),
+    .fire_hold(fire_hold),
     .gate(gate),
     .probe_offset(probe_offset),
     .cap_pair(cap_pair),
@@ -146,6 +148,7 @@ module tb_acq_ctrl;
   int last_readout_start = -1;
   bit last_readout_zero;
   int accepted_total = 0;
+  int held_total = 0;
   int readout_starts = 0;
   int readout_zero_starts = 0;
 
@@ -173,6 +176,7 @@ module tb_acq_ctrl;
   // MODEL AND COMPARISON
   // Runs on the values of the cycle that ends at this edge.
   logic fire_last = 1'b0;
+  logic hold_last = 1'b0;
   logic reset_done_last = 1'b0;
   logic [7:0] gate_last = '0;
   logic [7:0] offset_last = '0;
@@ -190,7 +194,8 @@ module tb_acq_ctrl;
     bit expect_readout;
     int head;
     c = cycle;
-    strobe = fire_last & reset_done_last;
+    strobe = fire_last & reset_done_last & !hold_last;
+    held_total += int'(fire_last & reset_done_last & hold_last);
     accept = 0;
     w = 0;
 
@@ -304,6 +309,7 @@ module tb_acq_ctrl;
     end
 
     fire_last <= fire;
+    hold_last <= fire_hold;
     reset_done_last <= rst_n_sync;
     gate_last <= gate;
     offset_last <= probe_offset;
@@ -435,6 +441,9 @@ module tb_acq_ctrl;
   int accepted_before;
   int readouts_before;
   int zeros_before;
+  int held_index;
+  int drops_before;
+  int held_before;
 
   initial begin
     // RESET, THEN A STROBE IN THE FIRST CYCLE AFTER IT
@@ -581,6 +590,84 @@ module tb_acq_ctrl;
     check(cmp_element == 4'd0 && cmp_first && !cmp_last, "first firing after reset is firing 0 and writes");
     wait_idle();
 
+    // STROBES UNDER THE HOLD
+    // Strobes in the window and at the release are masked, and the frame
+    // goes on with the next index once fire_hold falls.
+    gate = 8'd2;
+    strobe_at(cycle + 3);
+    @(negedge clk);
+    status_write = 1'b1;
+    clear_dropped = 1'b1;
+    drop_count_write = 1'b1;
+    @(negedge clk);
+    status_write = 1'b0;
+    clear_dropped = 1'b0;
+    drop_count_write = 1'b0;
+    held_index = int'(firing);
+    held_before = held_total;
+    fire_hold = 1'b1;
+    for (int i = 0; i < 12; i++) begin
+      strobe_at(cycle + 1 + i % 3);
+    end
+    fire = 1'b1;
+    repeat (20) @(negedge clk);
+    fire = 1'b0;
+    @(negedge clk);
+    check(int'(firing) == held_index && drop_count == 16'd0 && !dropped, "strobes in the window under the hold change nothing");
+    check(held_total == held_before + 32, $sformatf("%0d strobes masked in the window, expected 32", held_total - held_before));
+    wait_compute_start(start);
+    wait_cycle(start + RELEASE_CYCLES + 20);
+    accepted_before = accepted_total;
+    strobe_at(cycle + 1);
+    @(negedge clk);
+    check(accepted_total == accepted_before && int'(firing) == held_index && !acquiring,
+          "a strobe after the release under the hold starts nothing");
+
+    // fire_hold falls in the cycle after a masked strobe: the next cycle's fire is firing held_index
+    fire = 1'b1;
+    @(negedge clk);
+    fire_hold = 1'b0;
+    @(negedge clk);
+    fire = 1'b0;
+    @(negedge clk);
+    @(negedge clk);
+    check(accepted_total == accepted_before + 1 && int'(firing) == (held_index + 1) % 16 && drop_count == 16'd0,
+          "the first strobe after the hold is accepted");
+
+    // fire high for six cycles in the window, fire_hold rising with the fourth
+    drops_before = drops;
+    wait_cycle(cycle + 200);
+    fire = 1'b1;
+    repeat (3) @(negedge clk);
+    fire_hold = 1'b1;
+    repeat (3) @(negedge clk);
+    fire = 1'b0;
+    @(negedge clk);
+    @(negedge clk);
+    check(drops == drops_before + 3 && int'(firing) == (held_index + 4) % 16,
+          "three strobes before the hold rises, none after");
+    fire_hold = 1'b0;
+    wait_compute_start(start);
+    check(int'(cmp_element) == held_index && !cmp_first, "the resumed firing keeps its element in the same frame");
+    wait_idle();
+
+    // RANDOM STROBES UNDER A TOGGLING HOLD
+    held_before = held_total;
+    accepted_before = accepted_total;
+    for (int i = 0; i < 12 * (WINDOW_CYCLES + RELEASE_CYCLES); i++) begin
+      fire = $urandom_range(0, 29) == 0;
+      if ($urandom_range(0, 63) == 0) begin
+        fire_hold = !fire_hold;
+      end
+      @(negedge clk);
+    end
+    fire = 1'b0;
+    fire_hold = 1'b0;
+    check(held_total - held_before > 300 && accepted_total - accepted_before > 2,
+          $sformatf("random strobes: %0d masked, %0d accepted", held_total - held_before, accepted_total - accepted_before));
+    $display("random strobes: %0d masked by fire_hold, %0d accepted", held_total - held_before, accepted_total - accepted_before);
+    wait_idle();
+
     $display("%0d checks, %0d failed", checks, failures);
     if (failures == 0) begin
       $display("1 passed, 0 failed");
diff --git a/tests/top/tb_regfile.sv b/tests/top/tb_regfile.sv
index 70e6c39..63c6d2e 100644
--- a/tests/top/tb_regfile.sv
+++ b/tests/top/tb_regfile.sv
@@ -16,6 +16,7 @@ module tb_regfile;
   logic status_write;
   logic drop_count_write;
   logic [1:0] write_data;
+  logic fire_hold;
   logic adc_en = 1'b1;
   logic status_dropped = 1'b0;
   logic [3:0] status_firing = '0;
@@ -55,6 +56,7 @@ module tb_regfile;
     .status_write(status_write),
     .drop_count_write(drop_count_write),
     .write_data(write_data),
+    .fire_hold(fire_hold),
     .adc_en(adc_en),
     .status_dropped(status_dropped),
     .status_firing(status_firing),
@@ -110,6 +112,7 @@ module tb_regfile;
   // REGISTER MODEL
   logic [31:0] model [0:255];
   logic refused_model;
+  logic hold_model;
   int refusals = 0;
 
   function automatic logic [31:0] read_mask(input logic [11:0] address);
@@ -147,6 +150,7 @@ module tb_regfile;
       model[ADDR_GAIN + i] = 32'h1010_1010;
     end
     refused_model = 1'b0;
+    hold_model = 1'b0;
   endtask
 
   // Grid and table writes are refused while STATUS shows a frame, GAIN writes
@@ -165,7 +169,7 @@ module tb_regfile;
 
   function automatic logic [31:0] expected_read(input logic [11:0] address);
     if (address == ADDR_CTRL) begin
-      return {31'b0, adc_en};
+      return {29'b0, hold_model, 1'b0, adc_en};
     end
     if (address == ADDR_STATUS) begin
       return {21'b0, status_reading, status_computing, status_acquiring, status_firing, 2'b0, refused_model, status_dropped};
@@ -194,6 +198,7 @@ module tb_regfile;
       match &= gain_table[i] == model[ADDR_GAIN + i];
     end
     check(match, {"settings outputs ", when});
+    check(fire_hold == hold_model, {"fire_hold ", when});
   endtask
 
   // MASTER
@@ -236,6 +241,7 @@ module tb_regfile;
     int acked;
     transfer(1'b0, address, '0, rdata, started, acked);
     check(rdata == expected_read(address), $sformatf("read %h: %h, expected %h", address, rdata, expected_read(address)));
+    check(fire_hold == hold_model, $sformatf("fire_hold %b after a read of %h, expected %b", fire_hold, address, hold_model));
   endtask
 
   task automatic write_model(input logic [11:0] address, input logic [31:0] wdata);
@@ -250,11 +256,35 @@ module tb_regfile;
       refusals++;
     end else if (address == ADDR_STATUS && wdata[1]) begin
       refused_model = 1'b0;
+    end else if (address == ADDR_CTRL) begin
+      hold_model = wdata[2];
     end else if (address <= 12'h0FF && address != ADDR_ID && address != ADDR_CTRL && address != ADDR_STATUS
                  && address != ADDR_DROP_COUNT) begin
       model[address[7:0]] = wdata & read_mask(address);
     end
     check(rdata == '0, "reg_rdata zero on a write");
+    check(fire_hold == hold_model, $sformatf("fire_hold %b after a write of %h to %h, expected %b", fire_hold, wdata,
+                                             address, hold_model));
+  endtask
+
+  // Writes CTRL from the current cycle and checks fire_hold in every cycle
+  // up to reg_ack, where the new value must first show.
+  task automatic hold_edge(input logic [31:0] wdata);
+    logic previous;
+    previous = fire_hold;
+    port_free_from = cycle;
+    reg_req = 1'b1;
+    reg_we = 1'b1;
+    reg_addr = ADDR_CTRL;
+    reg_wdata = wdata;
+    repeat (ACK_DELAY - 1) begin
+      @(negedge clk);
+      check(fire_hold == previous && !reg_ack, $sformatf("fire_hold %b before reg_ack of a CTRL write of %h", fire_hold, wdata));
+    end
+    @(negedge clk);
+    check(reg_ack && fire_hold == wdata[2], $sformatf("fire_hold %b in the cycle of reg_ack, CTRL write of %h", fire_hold, wdata));
+    hold_model = wdata[2];
+    idle();
   endtask
 
   logic [11:0] address;
@@ -274,7 +304,9 @@ module tb_regfile;
     @(posedge rst_n_sync);
     @(negedge clk);
     port_free_from = cycle;
-    read_check(ADDR_ID);
+    transfer(1'b0, ADDR_ID, '0, rdata, started, acked);
+    check(rdata == 32'h7F4D_0003, $sformatf("ID %h", rdata));
+    read_check(ADDR_CTRL);
     check_outputs("after reset");
 
     // RESET VALUES OF THE WHOLE MAP
@@ -311,6 +343,25 @@ module tb_regfile;
     model[ADDR_GATE] = 32'h5A;
     idle();
 
+    // CTRL.fire_hold WRITTEN IN THE CYCLE OF reg_ack
+    // Bits 0 and 1 stay with the ADC capture, and a write of the value
+    // already held changes nothing.
+    hold_edge(32'h5);
+    hold_edge(32'h4);
+    hold_edge(32'h1);
+    hold_edge(32'h0);
+    hold_edge(32'hFFFF_FFFF);
+    port_free_from = cycle;
+    read_check(ADDR_CTRL);
+    read_check(ADDR_STATUS);
+    idle();
+    hold_edge(32'hFFFF_FFFB);
+    hold_edge(32'h6);
+    port_free_from = cycle;
+    read_check(ADDR_CTRL);
+    idle();
+    hold_edge(32'h3);
+
     // WRITES HELD OUTSIDE THE REGISTER FILE
     port_free_from = cycle;
     reg_req = 1'b1;
@@ -417,6 +468,9 @@ module tb_regfile;
       status_computing = $urandom_range(0, 3) == 0;
       status_reading = $urandom_range(0, 2) == 0;
       address = ($urandom_range(0, 15) == 0) ? 12'($urandom()) : 12'($urandom_range(0, 255));
+      if ($urandom_range(0, 7) == 0) begin
+        address = ADDR_CTRL;
+      end
       if ($urandom_range(0, 1) == 1) begin
         write_model(address, $urandom());
       end else begin
@@ -440,6 +494,8 @@ module tb_regfile;
     // rst_n falls in the middle of the cycle, from the start to reg_ack.
     for (int offset = 0; offset <= ACK_DELAY; offset++) begin
       port_free_from = cycle;
+      write_model(ADDR_CTRL, 32'h5);
+      check(fire_hold, "fire_hold set before the reset");
       reg_req = 1'b1;
       reg_we = 1'b1;
       reg_addr = ADDR_PIX_X0;
@@ -451,6 +507,7 @@ module tb_regfile;
         @(negedge clk);
         check(!reg_ack && reg_rdata == '0, $sformatf("no reg_ack in reset, reset %0d cycles after the start", offset));
         check(!ctrl_write && !status_write && !drop_count_write, "no write strobe in reset");
+        check(!fire_hold, "fire_hold cleared in reset");
       end
       reg_req = 1'b1;
       reg_we = 1'b0;
