// Band sums credited to pixels and added into the image SRAMs.
module tfm_accumulate
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic first,                           // plain write, old word taken as zero
  input  logic window_active,                   // lane window held in the capture register
  input  logic [9:0] window_pixel,
  input  logic [3:0] window_offset,
  input  logic [3:0][3:0] psum_valid,
  input  logic [3:0][3:0][17:0] psum_i,
  input  logic [3:0][3:0][17:0] psum_q,
  input  logic readout_read,                    // readout presents a read next cycle
  input  logic [8:0] readout_word,
  output logic access_next,                     // accumulator presents an access next cycle
  output logic write_next,                      // accumulator presents a write next cycle
  output logic done,                            // cycle after the last write is presented
  output logic [3:0] img_mem_en,
  output logic [3:0] img_mem_we,
  output logic [3:0][8:0] img_mem_addr,
  output logic [3:0][63:0] img_mem_wdata,
  input  logic [3:0][63:0] img_mem_rdata
);

  // With 10-bit weights a band total of 16 products stays within 20 bits, and the
  // contribution total >>> 5 within 15 bits.
  localparam int TOTAL_W = 20;
  localparam int SHARE_W = TOTAL_W - 5;

  // CAPTURE REGISTER
  logic [3:0][3:0] valid_q;
  logic [3:0][3:0][17:0] sum_i_q;
  logic [3:0][3:0][17:0] sum_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      sum_i_q <= '0;
      sum_q_q <= '0;
    end else begin
      valid_q <= psum_valid;
      sum_i_q <= psum_i;
      sum_q_q <= psum_q;
    end
  end

  // WINDOW SCHEDULE
  // A window covers positions offset to offset + LANES - 1 of its pixel; positions from
  // 16 on belong to the following pixel, which the last window does not have.
  logic [4:0] window_end;
  logic following;
  logic [3:0] band_present;
  logic [3:0] band_first;
  logic [3:0] band_last;
  logic [3:0] band_parity;
  logic complete;

  assign window_end = 5'(window_offset) + 5'(LANES - 1);
  assign following = !(&window_pixel);
  assign complete = window_active && window_end >= 5'd15;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic in_own;
      logic in_next;

      in_own = 5'(window_offset) <= 5'(4 * b + 3) && window_end >= 5'(4 * b);
      in_next = following && window_end >= 5'(16 + 4 * b);
      band_present[b] = window_active && (in_own || in_next);
      band_first[b] = (5'(window_offset) <= 5'(4 * b) && window_end >= 5'(4 * b)) || in_next;
      band_last[b] = (5'(window_offset) <= 5'(4 * b + 3) && window_end >= 5'(4 * b + 3))
                  || (following && window_end >= 5'(16 + 4 * b + 3));
      band_parity[b] = window_pixel[0] ^ in_next;
    end
  end

  // BAND TOTALS
  logic [3:0][SHARE_W-1:0] even_i_q;            // contributions of pixel 2w
  logic [3:0][SHARE_W-1:0] even_q_q;
  logic [3:0][SHARE_W-1:0] odd_i_q;             // contributions of pixel 2w+1
  logic [3:0][SHARE_W-1:0] odd_q_q;

  for (genvar b = 0; b < 4; b++) begin : g_band
    logic signed [TOTAL_W-1:0] running_i_q;
    logic signed [TOTAL_W-1:0] running_q_q;
    logic signed [TOTAL_W-1:0] total_i;
    logic signed [TOTAL_W-1:0] total_q;

    always_comb begin
      total_i = band_first[b] ? '0 : running_i_q;
      total_q = band_first[b] ? '0 : running_q_q;
      for (int p = 0; p < 4; p++) begin
        total_i = total_i + TOTAL_W'(signed'(sum_i_q[p][b]));
        total_q = total_q + TOTAL_W'(signed'(sum_q_q[p][b]));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running_i_q <= '0;
        running_q_q <= '0;
        even_i_q[b] <= '0;
        even_q_q[b] <= '0;
        odd_i_q[b] <= '0;
        odd_q_q[b] <= '0;
      end else if (band_present[b]) begin
        if (!band_last[b]) begin
          running_i_q <= total_i;
          running_q_q <= total_q;
        end else if (band_parity[b]) begin
          odd_i_q[b] <= total_i[TOTAL_W-1:5];
          odd_q_q[b] <= total_q[TOTAL_W-1:5];
        end else begin
          even_i_q[b] <= total_i[TOTAL_W-1:5];
          even_q_q[b] <= total_q[TOTAL_W-1:5];
        end
      end
    end
  end

  // ACCESS SCHEDULE
  // The word of pixels 2w and 2w+1 is read in E(2w)+1 and its old value is merged with
  // pixel 2w in E(2w)+3. Pixel 2w+1 is merged in E(2w+1)+1 and written in E(2w+1)+2.
  logic read_now;
  logic [2:0] read_delay_q;
  logic merge_even;
  logic merge_odd_q;
  logic [8:0] word_q;
  logic last_write_q;

  assign read_now = complete && !window_pixel[0];
  assign merge_even = read_delay_q[2];
  assign access_next = read_now || merge_odd_q;
  assign write_next = merge_odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay_q <= '0;
      merge_odd_q <= 1'b0;
      word_q <= '0;
      last_write_q <= 1'b0;
      done <= 1'b0;
    end else begin
      read_delay_q <= {read_delay_q[1:0], read_now};
      merge_odd_q <= complete && window_pixel[0];
      if (complete && window_pixel[0])
        word_q <= window_pixel[9:1];
      last_write_q <= merge_odd_q && &word_q;
      done <= last_write_q;
    end
  end

  // IMAGE SRAM PORT
  logic memory_en;
  logic memory_we;
  logic [8:0] memory_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_en <= 1'b0;
      memory_we <= 1'b0;
      memory_addr <= '0;
    end else begin
      memory_en <= access_next || readout_read;
      memory_we <= merge_odd_q;
      if (read_now)
        memory_addr <= window_pixel[9:1];
      else if (merge_odd_q)
        memory_addr <= word_q;
      else if (readout_read)
        memory_addr <= readout_word;
    end
  end

  assign img_mem_en = {4{memory_en}};
  assign img_mem_we = {4{memory_we}};
  assign img_mem_addr = {4{memory_addr}};

  // WORD MERGE
  // Pixel 2w's contributions are parked in the low half of the word register in E(2w)+1,
  // because at LANES 7 pixel 2w+2 can complete a band before the old word arrives.
  logic park_even;

  assign park_even = read_delay_q[0];

  function automatic logic [15:0] add_saturate(logic [15:0] old, logic [15:0] share);
    logic signed [16:0] sum;
    sum = 17'(signed'(old)) + 17'(signed'(share));
    if (sum > 17'sd32767)
      return 16'h7FFF;
    else if (sum < -17'sd32768)
      return 16'h8000;
    else
      return sum[15:0];
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_word
    logic [63:0] old_word;
    logic [31:0] old_high;

    assign old_word = first ? '0 : img_mem_rdata[b];
    assign old_high = merge_even ? old_word[63:32] : img_mem_wdata[b][63:32];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        img_mem_wdata[b] <= '0;
      end else begin
        if (park_even) begin
          img_mem_wdata[b][15:0] <= 16'(signed'(even_i_q[b]));
          img_mem_wdata[b][31:16] <= 16'(signed'(even_q_q[b]));
        end else if (merge_even) begin
          img_mem_wdata[b][15:0] <= add_saturate(old_word[15:0], img_mem_wdata[b][15:0]);
          img_mem_wdata[b][31:16] <= add_saturate(old_word[31:16], img_mem_wdata[b][31:16]);
        end
        if (merge_odd_q) begin
          img_mem_wdata[b][47:32] <= add_saturate(old_high[15:0], 16'(signed'(odd_i_q[b])));
          img_mem_wdata[b][63:48] <= add_saturate(old_high[31:16], 16'(signed'(odd_q_q[b])));
        end else if (merge_even) begin
          img_mem_wdata[b][63:32] <= old_word[63:32];
        end
      end
    end
  end

  // CHECKS
  for (genvar p = 0; p < 4; p++) begin : g_check
    a_schedule: assert property (@(posedge clk) disable iff (!rst_n) valid_q[p] == band_present);
  end

  a_one_access: assert property (@(posedge clk) disable iff (!rst_n) !(readout_read && access_next));
  a_read_write: assert property (@(posedge clk) disable iff (!rst_n) !(read_now && merge_odd_q));

endmodule
