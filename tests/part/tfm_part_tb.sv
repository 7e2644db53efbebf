module tfm_part_tb;
  import tfm_pkg::*;

  localparam int SEGMENT = 200;                   // samples per stimulus pattern

  typedef struct {
    int addr;
    logic [63:0] word;
    int due;
  } write_t;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid;
  logic smp_pair;
  logic [23:0] smp_data;
  logic smp_store;
  logic [7:0] smp_index;
  logic pix_valid;
  logic [9:0] pix_tx_delay;
  logic [9:0] pix_tx_weight;
  logic [3:0][8:0] pix_rx_delay;
  logic [3:0][9:0] pix_rx_weight;
  logic [3:0] psum_valid;
  logic [3:0][17:0] psum_i;
  logic [3:0][17:0] psum_q;
  logic scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  tfm_part dut (.*);

  always #4 clk = ~clk;

  // SRAM PROBES
  logic [3:0] probe_en;
  logic [3:0] probe_we;
  logic [3:0][7:0] probe_addr;
  logic [3:0][63:0] probe_wdata;

  assign probe_en = {dut.u_mem3.en, dut.u_mem2.en, dut.u_mem1.en, dut.u_mem0.en};
  assign probe_we = {dut.u_mem3.we, dut.u_mem2.we, dut.u_mem1.we, dut.u_mem0.we};
  assign probe_addr = {dut.u_mem3.addr, dut.u_mem2.addr, dut.u_mem1.addr, dut.u_mem0.addr};
  assign probe_wdata = {dut.u_mem3.wdata, dut.u_mem2.wdata, dut.u_mem1.wdata, dut.u_mem0.wdata};

  // REFERENCE STATE
  int pole_re [4] = '{930, 901, 863, 817};
  int pole_im [4] = '{239, 331, 420, 504};
  int state_i [4][4];
  int state_q [4][4];
  logic [63:0] memory [4][256];
  write_t writes [4][$];
  int term_tx_delay [PIXELS];
  int term_tx_weight [PIXELS];
  int term_rx_delay [PIXELS][4];
  int term_rx_weight [PIXELS][4];

  int cycle = 0;
  int compute_c0 = -1000000;
  int errors = 0;
  int checked_writes = 0;
  int checked_windows = 0;
  int max_latency = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // FORMULAS
  function automatic int saturate(input longint value, input int bits);
    longint high = (longint'(1) << (bits - 1)) - 1;
    if (value > high)
      return int'(high);
    if (value < -high - 1)
      return int'(-high - 1);
    return int'(value);
  endfunction

  function automatic logic [63:0] filter_step(input int channel, input int x);
    logic [63:0] word;
    for (int b = 0; b < 4; b++) begin
      longint turn_i = longint'(pole_re[b]) * state_i[channel][b] - longint'(pole_im[b]) * state_q[channel][b];
      longint turn_q = longint'(pole_im[b]) * state_i[channel][b] + longint'(pole_re[b]) * state_q[channel][b];
      state_i[channel][b] = saturate((turn_i >>> 10) + x, 18);
      state_q[channel][b] = saturate(turn_q >>> 10, 18);
      word[16*b +: 8] = 8'(saturate(state_i[channel][b] >>> 8, 8));
      word[16*b+8 +: 8] = 8'(saturate(state_q[channel][b] >>> 8, 8));
    end
    return word;
  endfunction

  function automatic void term_read(input int pixel, input int element, output int addr, output int weight);
    int a = (term_tx_delay[pixel] + term_rx_delay[pixel][element] + 1) >>> 1;
    if (a < 0 || a > 255) begin
      addr = 0;
      weight = 0;
    end else begin
      addr = a;
      weight = (term_tx_weight[pixel] * term_rx_weight[pixel][element]) >> 10;
    end
  endfunction

  function automatic void window_sums(input int k, output logic [3:0] valid, output int sum_i [4], output int sum_q [4]);
    valid = '0;
    sum_i = '{0, 0, 0, 0};
    sum_q = '{0, 0, 0, 0};
    for (int t = k * LANES; t < k * LANES + LANES && t < TERMS; t++) begin
      int addr;
      int weight;
      int band = (t >> 2) & 3;
      int element = t & 3;
      logic [63:0] word;
      term_read(t >> 4, element, addr, weight);
      word = memory[element][addr];
      valid[band] = 1'b1;
      sum_i[band] += (int'(signed'(word[16*band +: 8])) * weight) >>> 2;
      sum_q[band] += (int'(signed'(word[16*band+8 +: 8])) * weight) >>> 2;
    end
  endfunction

  // STIMULUS VALUES
  function automatic int sample_value(input int channel, input int n, input int firing);
    int pattern = (n / SEGMENT + channel + firing) % 4;
    int half_period [4] = '{12, 9, 7, 6};
    case (pattern)
      0: return $urandom_range(4095) - 2048;
      1: return ((n / half_period[(channel + n / SEGMENT) % 4]) % 2) != 0 ? 2047 : -2048;
      2: return $urandom_range(100) - 50;
      default: return (channel % 2) != 0 ? 2047 : -2048;
    endcase
  endfunction

  function automatic void make_pixel(input int pixel);
    int kind = $urandom_range(9);
    for (int i = 0; i < 4; i++) begin
      term_rx_delay[pixel][i] = $urandom_range(7) == 0 ? 511 : $urandom_range(511);
      term_rx_weight[pixel][i] = $urandom_range(7) == 0 ? 1023 : $urandom_range(1023);
    end
    term_tx_weight[pixel] = $urandom_range(7) == 0 ? 1023 : $urandom_range(1023);
    if (kind == 0) begin
      term_tx_delay[pixel] = -512 + $urandom_range(15);
    end else if (kind == 1) begin
      int target [4] = '{-1, 0, 255, 256};
      int delay = 2 * target[$urandom_range(3)] - term_rx_delay[pixel][0] - 1 + $urandom_range(1);
      term_tx_delay[pixel] = delay < -512 ? -512 : delay > 511 ? 511 : delay;
    end else begin
      term_tx_delay[pixel] = $urandom_range(800) - 400;
    end
  endfunction

  // CHECKS
  task automatic check_cycle();
    logic [3:0] valid;
    int sum_i [4];
    int sum_q [4];
    int k = cycle - compute_c0 - 5;

    if ($isunknown(psum_valid) || $isunknown(psum_i) || $isunknown(psum_q) || $isunknown(scan_out)) begin
      errors++;
      $display("ERROR cycle %0d: unknown output after reset", cycle);
    end

    for (int i = 0; i < 4; i++) begin
      if (probe_en[i] && probe_we[i]) begin
        if (writes[i].size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: unexpected write to element %0d", cycle, i);
        end else begin
          write_t expected = writes[i].pop_front();
          if (probe_addr[i] != 8'(expected.addr) || probe_wdata[i] !== expected.word) begin
            errors++;
            $display("ERROR cycle %0d: element %0d wrote %h at %0d, expected %h at %0d",
                     cycle, i, probe_wdata[i], probe_addr[i], expected.word, expected.addr);
          end
          if (cycle - (expected.due - 12) > max_latency)
            max_latency = cycle - (expected.due - 12);
          checked_writes++;
        end
      end
      if (writes[i].size() != 0 && writes[i][0].due < cycle) begin
        errors++;
        $display("ERROR cycle %0d: element %0d write of address %0d is late", cycle, i, writes[i][0].addr);
        void'(writes[i].pop_front());
      end
    end

    if (k >= 0 && k < WINDOWS) begin
      window_sums(k, valid, sum_i, sum_q);
      checked_windows++;
    end else begin
      valid = '0;
      sum_i = '{0, 0, 0, 0};
      sum_q = '{0, 0, 0, 0};
    end
    for (int b = 0; b < 4; b++) begin
      if (psum_valid[b] !== valid[b] || psum_i[b] !== 18'(sum_i[b]) || psum_q[b] !== 18'(sum_q[b])) begin
        errors++;
        if (errors < 20)
          $display("ERROR cycle %0d window %0d band %0d: got %b %0d %0d, expected %b %0d %0d", cycle, k, b,
                   psum_valid[b], signed'(psum_i[b]), signed'(psum_q[b]), valid[b], sum_i[b], sum_q[b]);
      end
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    check_cycle();
    smp_valid = 1'b0;
    smp_pair = 1'($urandom);
    smp_data = 24'($urandom);
    smp_store = 1'($urandom);
    smp_index = 8'($urandom);
    pix_valid = 1'b0;
    pix_tx_delay = 10'($urandom);
    pix_tx_weight = 10'($urandom);
    pix_rx_delay = 36'($urandom);
    pix_rx_weight = 40'({$urandom, $urandom});
  endtask

  // BACKDOOR LOAD
  // The filters never drive a band output past +-85, so full-scale words are loaded directly
  // to reach the extremes of the lane products.
  task automatic load_memories();
    for (int a = 0; a < 256; a++) begin
      for (int i = 0; i < 4; i++) begin
        for (int half = 0; half < 8; half++)
          memory[i][a][8*half +: 8] = $urandom_range(3) == 0 ? 8'h80 : $urandom_range(3) == 0 ? 8'h7f : 8'($urandom);
      end
      dut.u_mem0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = memory[0][a];
      dut.u_mem1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = memory[1][a];
      dut.u_mem2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = memory[2][a];
      dut.u_mem3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = memory[3][a];
    end
  endtask

  // FIRING
  // Pairs arrive in order (mode 0), swapped (mode 1), with random extra gaps (mode 2) or with
  // bursts of both pairs twice in four cycles, as after a SYNC pulse (mode 3). The window
  // covers samples window_start and on, and the store index wraps past 256 samples.
  // Without samples the memories are loaded through the backdoor.
  task automatic run_firing(input int firing, input int mode, input int samples, input int window_start);
    int next_time [2];
    int count [2] = '{0, 0};
    int start;
    int pixel = 0;

    next_cycle();
    start = cycle + 2;
    next_time[0] = start + (mode == 1 ? 1 : 0);
    next_time[1] = start + (mode == 1 ? 0 : mode == 2 ? 3 : 1);
    if (samples == 0)
      load_memories();
    while (count[0] < samples || count[1] < samples) begin
      next_cycle();
      for (int p = 0; p < 2; p++) begin
        if (!smp_valid && count[p] < samples && cycle >= next_time[p]) begin
          int x_even = sample_value(2 * p, count[p], firing);
          int x_odd = sample_value(2 * p + 1, count[p], firing);
          int index = count[p] - window_start;
          smp_valid = 1'b1;
          smp_pair = 1'(p);
          smp_data = {12'(x_odd), 12'(x_even)};
          smp_store = index >= 0;
          smp_index = 8'(index);
          for (int j = 0; j < 2; j++) begin
            logic [63:0] word = filter_step(2 * p + j, j == 0 ? x_even : x_odd);
            if (index >= 0) begin
              writes[2 * p + j].push_back('{addr: index % 256, word: word, due: cycle + 1 + 12});
              memory[2 * p + j][index % 256] = word;
            end
          end
          count[p]++;
          next_time[p] = cycle + (mode == 3 && count[p] % 37 == 0 ? 2 : 8 + (mode == 2 ? $urandom_range(3) : 0));
        end
      end
    end

    repeat (20)
      next_cycle();

    for (int p = 0; p < PIXELS; p++)
      make_pixel(p);
    compute_c0 = cycle + 1;
    while (cycle < compute_c0 + WINDOWS + 10) begin
      next_cycle();
      if (pixel < PIXELS && cycle == compute_c0 + 16 * pixel / LANES) begin
        pix_valid = 1'b1;
        pix_tx_delay = 10'(term_tx_delay[pixel]);
        pix_tx_weight = 10'(term_tx_weight[pixel]);
        for (int i = 0; i < 4; i++) begin
          pix_rx_delay[i] = 9'(term_rx_delay[pixel][i]);
          pix_rx_weight[i] = 10'(term_rx_weight[pixel][i]);
        end
        pixel++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    smp_valid = 1'b0;
    pix_valid = 1'b0;
    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;

    run_firing(0, 0, 2100, 0);
    run_firing(1, 2, 300, 44);
    run_firing(2, 1, 280, 24);
    run_firing(3, 3, 600, 300);
    run_firing(4, 0, 0, 0);
    repeat (20)
      next_cycle();

    for (int i = 0; i < 4; i++) begin
      if (writes[i].size() != 0) begin
        errors++;
        $display("ERROR element %0d: %0d writes missing", i, writes[i].size());
      end
    end
    $display("LANES %0d: %0d writes and %0d windows checked, write latency at most %0d cycles",
             LANES, checked_writes, checked_windows, max_latency);
    if (errors != 0)
      $fatal(1, "FAIL with %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
