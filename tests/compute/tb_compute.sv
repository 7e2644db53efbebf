// Unit test of the compute datapath with behavioural partitions and image SRAMs.
module tb_compute;
  import tfm_pkg::*;
  import tfm_compute_ref::*;

  localparam int WINDOW_COUNT = (16 * PIXELS + LANES - 1) / LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  always #4 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE
  logic cmp_start = 1'b0;
  logic [3:0] cmp_element = '0;
  logic [9:0] cmp_tx_adjust = '0;
  logic cmp_first = 1'b0;
  logic cmp_last = 1'b0;
  logic cmp_busy;
  logic cmp_done;
  logic ro_only_start = 1'b0;
  logic ro_zero = 1'b0;
  logic ro_busy;
  logic ro_done;
  logic [15:0] elem_x0;
  logic [15:0] elem_pitch;
  logic [15:0] pix_x0;
  logic [15:0] pix_dx;
  logic [15:0] pix_z0;
  logic [15:0] pix_dz;
  logic [63:0][7:0] dir_table;
  logic [63:0][7:0] trans_table;
  logic [31:0][31:0] gain_table;
  logic [3:0] pix_valid;
  logic [3:0][9:0] pix_tx_delay;
  logic [3:0][9:0] pix_tx_weight;
  logic [3:0][3:0][8:0] pix_rx_delay;
  logic [3:0][3:0][9:0] pix_rx_weight;
  logic [3:0][3:0] psum_valid = '0;
  logic [3:0][3:0][17:0] psum_i = '0;
  logic [3:0][3:0][17:0] psum_q = '0;
  logic [3:0] img_mem_en;
  logic [3:0] img_mem_we;
  logic [3:0][8:0] img_mem_addr;
  logic [3:0][63:0] img_mem_wdata;
  logic [3:0][63:0] img_mem_rdata;
  logic img_valid;
  logic img_last;
  logic [63:0] img_data;
  logic img_ready = 1'b1;

  tfm_compute u_compute (.clk, .rst_n, .scan_en(1'b0), .*);

  for (genvar b = 0; b < 4; b++) begin : g_image
    sram_512x64 u_img (
      .clk,
      .en(img_mem_en[b]),
      .we(img_mem_we[b]),
      .addr(img_mem_addr[b]),
      .wdata(img_mem_wdata[b]),
      .rdata(img_mem_rdata[b])
    );
  end

  // SRAM ACCESS WATCH
  int accesses [4][512];
  logic [63:0] written [4][512];
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (img_mem_en[b] && rst_n)
        accesses[b][img_mem_addr[b]]++;
      if (img_mem_en[b] && img_mem_we[b] && rst_n)
        written[b][img_mem_addr[b]] = img_mem_wdata[b];
    end
    if (img_mem_en != 4'h0 && img_mem_en != 4'hF) begin
      $display("MISS image SRAM enables differ at %0d", cycle);
      errors++;
    end
  end

  // TEST STATE
  int errors = 0;
  int checks = 0;
  byte sample_i [16][256][4];
  byte sample_q [16][256][4];
  int term_delay [1024][16];
  int term_weight [1024][16];
  int expect_tx_delay [1024];
  int image_i [4][1024];
  int image_q [4][1024];
  int start_cycle;
  int first_present;
  int present_count;
  int done_cycle;
  bit present_seen;

  // PARTITION MODEL
  int product_i [4][16384];
  int product_q [4][16384];
  int model_start;
  bit model_on = 1'b0;

  always @(posedge clk) begin
    int k;
    int p_pixel;
    if (pix_valid[0]) begin
      if (!model_on) begin
        model_on = 1'b1;
        model_start = cycle;
        p_pixel = 0;
      end
      p_pixel = present_count;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 4; i++) begin
          int address;
          int pair_weight;
          pair_term(int'(signed'(pix_tx_delay[p])), int'(pix_tx_weight[p]), int'(pix_rx_delay[p][i]),
                    int'(pix_rx_weight[p][i]), address, pair_weight);
          for (int b = 0; b < 4; b++) begin
            product_i[p][16 * p_pixel + 4 * b + i] = (int'(sample_i[4 * p + i][address][b]) * pair_weight) >>> 2;
            product_q[p][16 * p_pixel + 4 * b + i] = (int'(sample_q[4 * p + i][address][b]) * pair_weight) >>> 2;
          end
        end
      end
    end
    k = cycle - model_start - 4;
    if (model_on && k >= 0 && k < WINDOW_COUNT) begin
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < 4; b++) begin
          int sum_i;
          int sum_q;
          bit hit;
          sum_i = 0;
          sum_q = 0;
          hit = 1'b0;
          for (int t = k * LANES; t < k * LANES + LANES && t < 16384; t++) begin
            if ((t % 16) / 4 == b) begin
              hit = 1'b1;
              sum_i += product_i[p][t];
              sum_q += product_q[p][t];
            end
          end
          psum_valid[p][b] <= hit;
          psum_i[p][b] <= 18'(sum_i);
          psum_q[p][b] <= 18'(sum_q);
        end
      end
      if (k == WINDOW_COUNT - 1)
        model_on = 1'b0;
    end else begin
      psum_valid <= '0;
      psum_i <= '0;
      psum_q <= '0;
    end
  end

  // TERM MONITOR
  always @(posedge clk) begin
    if (pix_valid != 4'h0) begin
      int p_pixel;
      p_pixel = present_count;
      if (pix_valid != 4'hF) begin
        errors++;
        $display("MISS pix_valid copies differ at %0d", cycle);
      end
      if (p_pixel == 0) begin
        first_present = cycle;
        if (cycle - start_cycle > 30) begin
          errors++;
          $display("MISS c0 is cs + %0d", cycle - start_cycle);
        end
      end else if (cycle != first_present + (16 * p_pixel) / LANES) begin
        errors++;
        if (errors < 20)
          $display("MISS pixel %0d presented at c0 + %0d", p_pixel, cycle - first_present);
      end
      for (int p = 0; p < 4; p++) begin
        checks++;
        if (int'(signed'(pix_tx_delay[p])) != expect_tx_delay[p_pixel]
            || int'(pix_tx_weight[p]) != term_weight[p_pixel][cmp_element_q]) begin
          errors++;
          if (errors < 20)
            $display("MISS pixel %0d partition %0d tx %0d/%0d %0d/%0d", p_pixel, p, signed'(pix_tx_delay[p]),
                     expect_tx_delay[p_pixel], pix_tx_weight[p], term_weight[p_pixel][cmp_element_q]);
        end
        for (int i = 0; i < 4; i++) begin
          if (int'(pix_rx_delay[p][i]) != term_delay[p_pixel][4 * p + i]
              || int'(pix_rx_weight[p][i]) != term_weight[p_pixel][4 * p + i]) begin
            errors++;
            if (errors < 20)
              $display("MISS pixel %0d element %0d rx %0d/%0d %0d/%0d", p_pixel, 4 * p + i, pix_rx_delay[p][i],
                       term_delay[p_pixel][4 * p + i], pix_rx_weight[p][i], term_weight[p_pixel][4 * p + i]);
          end
        end
      end
      present_count <= present_count + 1;
    end
  end

  int cmp_element_q;

  // READOUT MONITOR
  int beat_count = 0;
  int pass_count = 0;
  bit zero_pass = 1'b0;
  bit held = 1'b0;
  logic [64:0] held_beat;
  int last_beat_cycle;

  always @(posedge clk) begin
    if (held && (!img_valid || {img_last, img_data} != held_beat)) begin
      errors++;
      $display("MISS image beat changed before transfer at %0d", cycle);
    end
    held <= img_valid && !img_ready;
    held_beat <= {img_last, img_data};
    if (ro_done != (img_valid && img_ready && img_last)) begin
      errors++;
      $display("MISS ro_done at %0d", cycle);
    end
    if (img_valid && img_ready) begin
      logic [63:0] expected;
      for (int b = 0; b < 4; b++)
        expected[16 * b +: 16] = zero_pass ? 16'h0 : 16'(amplitude(image_i[b][beat_count], image_q[b][beat_count],
                                                                     int'(gain_table[beat_count / 32][8 * b +: 8])));
      checks++;
      if (img_data != expected || img_last != (beat_count == 1023)) begin
        errors++;
        if (errors < 20)
          $display("MISS beat %0d data %h/%h last %0d", beat_count, img_data, expected, img_last);
      end
      if (!ro_busy) begin
        errors++;
        $display("MISS ro_busy low during a beat");
      end
      if (beat_count == 1023) begin
        beat_count = 0;
        pass_count++;
        last_beat_cycle = cycle;
      end else begin
        beat_count++;
      end
    end
  end

  // BACK-PRESSURE
  int ready_mode = 0;                           // 0 always, 1 random, 2 long stalls
  always @(posedge clk) begin
    case (ready_mode)
      0: img_ready <= 1'b1;
      1: img_ready <= ($urandom % 100) < 60;
      default: img_ready <= (cycle % 700) > 350;
    endcase
  end

  // TASKS
  function automatic logic [63:0] image_word(int band, int word);
    return written[band][word];
  endfunction

  task automatic set_terms();
    for (int p = 0; p < 1024; p++)
      pixel_terms(p, elem_x0, elem_pitch, pix_x0, pix_dx, pix_z0, pix_dz, dir_table, trans_table,
                  term_delay[p], term_weight[p]);
  endtask

  task automatic fire(int element, int adjust, bit first, bit last);
    int window_end;
    for (int p = 0; p < 1024; p++)
      expect_tx_delay[p] = saturate(term_delay[p][element] - adjust, 10);
    for (int p = 0; p < 1024; p++) begin
      for (int b = 0; b < 4; b++) begin
        int sum_i;
        int sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int e = 0; e < 16; e++) begin
          int address;
          int pair_weight;
          pair_term(expect_tx_delay[p], term_weight[p][element], term_delay[p][e], term_weight[p][e], address,
                    pair_weight);
          sum_i += (int'(sample_i[e][address][b]) * pair_weight) >>> 2;
          sum_q += (int'(sample_q[e][address][b]) * pair_weight) >>> 2;
        end
        image_i[b][p] = first ? (sum_i >>> 5) : saturate(image_i[b][p] + (sum_i >>> 5), 16);
        image_q[b][p] = first ? (sum_q >>> 5) : saturate(image_q[b][p] + (sum_q >>> 5), 16);
      end
    end
    foreach (accesses[b, w])
      accesses[b][w] = 0;
    present_count = 0;
    cmp_element_q = element;
    @(negedge clk);
    cmp_start <= 1'b1;
    cmp_element <= 4'(element);
    cmp_tx_adjust <= 10'(adjust);
    cmp_first <= first;
    cmp_last <= last;
    start_cycle = cycle;
    @(negedge clk);
    cmp_start <= 1'b0;
    cmp_element <= '0;
    cmp_tx_adjust <= '0;
    cmp_first <= 1'b0;
    cmp_last <= 1'b0;
    while (!cmp_done) begin
      @(negedge clk);
      if (!cmp_busy) begin
        errors++;
        $display("MISS cmp_busy low during compute at %0d", cycle);
        break;
      end
    end
    done_cycle = cycle;
    window_end = first_present + 6 + (16 * 1024 - 1) / LANES;
    if (done_cycle != window_end + 3) begin
      errors++;
      $display("MISS cmp_done at E(1023) + %0d", done_cycle - window_end);
    end
    if (present_count != 1024) begin
      errors++;
      $display("MISS %0d pixels presented", present_count);
    end
    @(negedge clk);
    if (cmp_busy) begin
      errors++;
      $display("MISS cmp_busy high after cmp_done");
    end
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 512; w++) begin
        logic [63:0] expected;
        expected = {16'(image_q[b][2 * w + 1]), 16'(image_i[b][2 * w + 1]), 16'(image_q[b][2 * w]), 16'(image_i[b][2 * w])};
        checks++;
        if (image_word(b, w) !== expected) begin
          errors++;
          if (errors < 20)
            $display("MISS band %0d word %0d expected %h", b, w, expected);
        end
      end
    end
  endtask

  task automatic check_accesses(int expected);
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 512; w++)
        if (accesses[b][w] != expected) begin
          errors++;
          if (errors < 20)
            $display("MISS band %0d word %0d accessed %0d times", b, w, accesses[b][w]);
        end
  endtask

  task automatic wait_readout();
    int passes;
    passes = pass_count;
    while (pass_count == passes)
      @(negedge clk);
    @(negedge clk);
    if (ro_busy) begin
      errors++;
      $display("MISS ro_busy high after ro_done");
    end
  endtask

  task automatic readout_only(bit zero);
    zero_pass = zero;
    @(negedge clk);
    ro_only_start <= 1'b1;
    ro_zero <= zero;
    start_cycle = cycle;
    @(negedge clk);
    ro_only_start <= 1'b0;
    ro_zero <= 1'b0;
    wait_readout();
    zero_pass = 1'b0;
  endtask

  task automatic random_samples(int limit);
    for (int e = 0; e < 16; e++)
      for (int n = 0; n < 256; n++)
        for (int b = 0; b < 4; b++) begin
          sample_i[e][n][b] = limit == 128 ? byte'($urandom % 2 ? 127 : -128) : byte'(int'($urandom % (2 * limit)) - limit);
          sample_q[e][n][b] = limit == 128 ? byte'($urandom % 2 ? 127 : -128) : byte'(int'($urandom % (2 * limit)) - limit);
        end
  endtask

  // SEQUENCE
  initial begin
    elem_x0 = 16'(-480);
    elem_pitch = 16'd64;
    pix_x0 = 16'(-480);
    pix_dx = 16'd40;
    pix_z0 = 16'd0;
    pix_dz = 16'd48;
    for (int i = 0; i < 64; i++) begin
      dir_table[i] = 8'($urandom);
      trans_table[i] = 8'($urandom);
    end
    for (int r = 0; r < 32; r++)
      gain_table[r] = $urandom;
    set_terms();
    random_samples(100);
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // FIRST AND LATER FIRINGS
    ready_mode = 1;
    fire(3, 40, 1'b1, 1'b0);
    random_samples(100);
    fire(12, 10, 1'b0, 1'b0);
    check_accesses(2);

    // FOLLOWING READOUT, READY HIGH
    ready_mode = 0;
    random_samples(60);
    fire(7, 1000, 1'b0, 1'b1);
    wait_readout();
    check_accesses(3);
    if (last_beat_cycle - (first_present + 3 + WINDOW_COUNT - 1) > 40) begin
      errors++;
      $display("MISS last beat %0d cycles after the last window", last_beat_cycle - (first_present + 3 + WINDOW_COUNT - 1));
    end
    $display("last beat %0d cycles after the last window", last_beat_cycle - (first_present + 3 + WINDOW_COUNT - 1));

    // SATURATION, FAR AND FACE TERMS
    elem_x0 = 16'(-200);
    elem_pitch = 16'd24;
    pix_x0 = 16'(-200);
    pix_dx = 16'd16;
    pix_z0 = 16'd0;
    pix_dz = 16'd144;
    for (int i = 0; i < 64; i++) begin
      dir_table[i] = 8'hFF;
      trans_table[i] = 8'hFF;
    end
    set_terms();
    random_samples(128);
    ready_mode = 1;
    fire(0, 0, 1'b1, 1'b0);
    for (int n = 0; n < 3; n++)
      fire(5 + n, 2 * n, 1'b0, 1'b0);

    // FOLLOWING READOUT UNDER BACK-PRESSURE
    ready_mode = 2;
    fire(15, 4, 1'b0, 1'b1);
    wait_readout();
    check_accesses(3);

    // READOUT-ONLY PASSES
    ready_mode = 1;
    readout_only(1'b0);
    ready_mode = 0;
    readout_only(1'b1);
    readout_only(1'b0);
    $display("readout-only pass ended %0d cycles after its start", cycle - start_cycle);

    // SINGLE FIRING FRAME
    ready_mode = 1;
    random_samples(90);
    fire(9, 20, 1'b1, 1'b1);
    wait_readout();

    $display("compute LANES=%0d: %0d checks, %0d mismatches, %0d passes", LANES, checks, errors, pass_count);
    if (errors == 0 && pass_count == 6)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
