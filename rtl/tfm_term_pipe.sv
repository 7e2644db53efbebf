// Element reads, pair weights and window sequencing of the partition's compute.
module tfm_term_pipe
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pix_valid,
  input  logic signed [TX_DELAY_W-1:0] pix_tx_delay,
  input  logic [WEIGHT_W-1:0] pix_tx_weight,
  input  logic [3:0][DELAY_W-1:0] pix_rx_delay,
  input  logic [3:0][WEIGHT_W-1:0] pix_rx_weight,
  input  logic [3:0][63:0] read_word,             // element SRAM read registers
  output logic read_en,
  output logic [3:0][7:0] read_addr,
  output logic [3:0][WEIGHT_W-1:0] weight_new,
  output logic [3:0][WEIGHT_W-1:0] weight_old,
  output logic [3:0][63:0] word_old,
  output logic window_active,                     // lane stage
  output logic [3:0] window_base,
  output logic window_straddle,
  output logic window_last,
  output logic sum_active,                        // band sum stage
  output logic [3:0] sum_base,
  output logic sum_last
);

  // Window k starts at term k*LANES, so its offset within a pixel is always a multiple of
  // GRAIN. The phase is offset / GRAIN, which keeps the constant low bits out of logic.
  localparam int GRAIN = LANES & (~LANES + 1);
  localparam int PHASE_W = GRAIN == 1 ? 4 : GRAIN == 2 ? 3 : GRAIN == 4 ? 2 : 1;
  localparam int PHASE_STEP = LANES / GRAIN;
  localparam int LAST_TERMS = TERMS - (WINDOWS - 1) * LANES;
  localparam int COUNT_W = $clog2(WINDOWS);
  localparam int OLD_FIRST = (16 - LANES + GRAIN) / GRAIN * GRAIN;
  localparam int SUM_PHASE_W = PHASE_STEP == 1 && PHASE_W > 2 ? 2 : PHASE_W;

  logic [3:0] in_range;
  logic [3:0][WEIGHT_W-1:0] weight_read;
  logic read_done;                                // read data lands next cycle

  logic start;
  logic [COUNT_W-1:0] window_count;
  logic [PHASE_W-1:0] phase;
  logic [SUM_PHASE_W-1:0] sum_phase;              // high phase bits that the band sums read

  // ADDRESS AND WEIGHT
  for (genvar i = 0; i < 4; i++) begin : g_element
    logic signed [10:0] delay_sum;
    logic [2*WEIGHT_W-1:0] weight_product;

    assign delay_sum = 11'(pix_tx_delay) + 11'({2'b00, pix_rx_delay[i]}) + 11'sd1;
    assign in_range[i] = delay_sum[10:9] == 2'b00;
    assign read_addr[i] = in_range[i] ? delay_sum[8:1] : 8'd0;
    assign weight_product = pix_tx_weight * pix_rx_weight[i];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        weight_read[i] <= '0;
      else
        weight_read[i] <= in_range[i] ? weight_product[2*WEIGHT_W-1:WEIGHT_W] : '0;
    end
  end

  assign read_en = pix_valid;

  // WEIGHT ALIGNMENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      weight_new <= '0;
    end else begin
      read_done <= pix_valid;
      if (read_done)
        weight_new <= weight_read;
    end
  end

  // PREVIOUS PIXEL
  // Only a lane count that does not divide 16 lets a window span two pixels. Such a window
  // starts at a term offset of OLD_FIRST or more, so only those terms are kept.
  if (16 % LANES != 0) begin : g_old
    for (genvar i = 0; i < 4; i++) begin : g_element
      for (genvar b = 0; b < BANDS; b++) begin : g_band
        if (4 * b + i >= OLD_FIRST) begin : g_held
          logic [15:0] held;

          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
              held <= '0;
            else if (read_done)
              held <= read_word[i][16*b +: 16];
          end

          assign word_old[i][16*b +: 16] = held;
        end else begin : g_unread
          assign word_old[i][16*b +: 16] = '0;
        end
      end

      if (12 + i >= OLD_FIRST) begin : g_weight
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            weight_old[i] <= '0;
          else if (read_done)
            weight_old[i] <= weight_new[i];
        end
      end else begin : g_no_weight
        assign weight_old[i] = '0;
      end
    end

    assign window_straddle = 5'(window_base) + 5'(window_last ? LAST_TERMS - 1 : LANES - 1) > 5'd15;
  end else begin : g_no_old
    assign weight_old = '0;
    assign word_old = '0;
    assign window_straddle = 1'b0;
  end

  // WINDOW SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      window_active <= 1'b0;
      window_count <= '0;
    end else begin
      start <= pix_valid & ~window_active & ~start;
      if (start) begin
        window_active <= 1'b1;
        window_count <= '0;
      end else if (window_active) begin
        window_active <= ~window_last;
        window_count <= window_count + COUNT_W'(1);
      end
    end
  end

  // The phase is derived from the count rather than kept in its own register, which would
  // repeat bits of the count.
  assign phase = PHASE_W'(window_count[PHASE_W-1:0] * PHASE_STEP);

  assign window_base = 4'(phase * GRAIN);
  assign window_last = window_count == COUNT_W'(WINDOWS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_active <= 1'b0;
      sum_phase <= '0;
      sum_last <= 1'b0;
    end else begin
      sum_active <= window_active;
      sum_phase <= phase[PHASE_W-1 -: SUM_PHASE_W];
      sum_last <= window_last;
    end
  end

  assign sum_base = 4'((32'(sum_phase) << (PHASE_W - SUM_PHASE_W)) * GRAIN);

endmodule
