// Hardened partition: filters, element SRAMs and weighting lanes of four elements.
module tfm_part
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                           // synchronized at the top; used as the asynchronous reset
  // SAMPLES
  input  logic smp_valid,
  input  logic smp_pair,
  input  logic [23:0] smp_data,
  input  logic smp_store,
  input  logic [7:0] smp_index,
  // PIXEL TERMS
  input  logic pix_valid,
  input  logic [9:0] pix_tx_delay,              // signed
  input  logic [9:0] pix_tx_weight,
  input  logic [3:0][8:0] pix_rx_delay,
  input  logic [3:0][9:0] pix_rx_weight,
  // BAND SUMS
  output logic [3:0] psum_valid,
  output logic [3:0][17:0] psum_i,
  output logic [3:0][17:0] psum_q,
  // SCAN
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out                   // tied low in the RTL; chains are stitched after synthesis
);

  // BOUNDARY REGISTERS
  logic smp_valid_q;
  logic smp_pair_q;
  logic [23:0] smp_data_q;
  logic smp_store_q;
  logic [7:0] smp_index_q;
  logic pix_valid_q;
  logic [9:0] pix_tx_delay_q;
  logic [9:0] pix_tx_weight_q;
  logic [3:0][8:0] pix_rx_delay_q;
  logic [3:0][9:0] pix_rx_weight_q;

  // STORE
  logic [3:0] store_we;
  logic [7:0] store_addr;
  logic [63:0] store_word;

  // ELEMENT SRAMS
  logic read_en;
  logic [3:0][7:0] read_addr;
  logic [3:0] mem_en;
  logic [3:0][7:0] mem_addr;
  logic [3:0][63:0] mem_rdata;

  // TERMS AND LANES
  logic [3:0][WEIGHT_W-1:0] weight_new;
  logic [3:0][WEIGHT_W-1:0] weight_old;
  logic [3:0][63:0] word_old;
  logic window_active;
  logic [3:0] window_base;
  logic window_straddle;
  logic window_last;
  logic sum_active;
  logic [3:0] sum_base;
  logic sum_last;
  logic lane_clk;
  logic [LANES-1:0][15:0] product_i;
  logic [LANES-1:0][15:0] product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_pair_q <= 1'b0;
      smp_data_q <= '0;
      smp_store_q <= 1'b0;
      smp_index_q <= '0;
      pix_valid_q <= 1'b0;
      pix_tx_delay_q <= '0;
      pix_tx_weight_q <= '0;
      pix_rx_delay_q <= '0;
      pix_rx_weight_q <= '0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_pair_q <= smp_pair;
      smp_data_q <= smp_data;
      smp_store_q <= smp_store;
      smp_index_q <= smp_index;
      pix_valid_q <= pix_valid;
      pix_tx_delay_q <= pix_tx_delay;
      pix_tx_weight_q <= pix_tx_weight;
      pix_rx_delay_q <= pix_rx_delay;
      pix_rx_weight_q <= pix_rx_weight;
    end
  end

  // FILTER BANK
  tfm_filter_bank u_filter_bank (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid_q),
    .smp_pair(smp_pair_q),
    .smp_data(smp_data_q),
    .smp_store(smp_store_q),
    .smp_index(smp_index_q),
    .store_we(store_we),
    .store_addr(store_addr),
    .store_word(store_word)
  );

  // ELEMENT SRAMS
  for (genvar i = 0; i < 4; i++) begin : g_port
    assign mem_en[i] = store_we[i] | read_en;
    assign mem_addr[i] = store_we[i] ? store_addr : read_addr[i];
  end

  sram_256x64 u_mem0 (
    .clk(clk),
    .en(mem_en[0]),
    .we(store_we[0]),
    .addr(mem_addr[0]),
    .wdata(store_word),
    .rdata(mem_rdata[0])
  );

  sram_256x64 u_mem1 (
    .clk(clk),
    .en(mem_en[1]),
    .we(store_we[1]),
    .addr(mem_addr[1]),
    .wdata(store_word),
    .rdata(mem_rdata[1])
  );

  sram_256x64 u_mem2 (
    .clk(clk),
    .en(mem_en[2]),
    .we(store_we[2]),
    .addr(mem_addr[2]),
    .wdata(store_word),
    .rdata(mem_rdata[2])
  );

  sram_256x64 u_mem3 (
    .clk(clk),
    .en(mem_en[3]),
    .we(store_we[3]),
    .addr(mem_addr[3]),
    .wdata(store_word),
    .rdata(mem_rdata[3])
  );

  // Writes belong to acquisition and reads to compute, which never overlap.
  assert property (@(posedge clk) disable iff (!rst_n) !(read_en && (|store_we)));

  // TERM PIPELINE
  tfm_term_pipe u_term_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid_q),
    .pix_tx_delay(pix_tx_delay_q),
    .pix_tx_weight(pix_tx_weight_q),
    .pix_rx_delay(pix_rx_delay_q),
    .pix_rx_weight(pix_rx_weight_q),
    .read_word(mem_rdata),
    .read_en(read_en),
    .read_addr(read_addr),
    .weight_new(weight_new),
    .weight_old(weight_old),
    .word_old(word_old),
    .window_active(window_active),
    .window_base(window_base),
    .window_straddle(window_straddle),
    .window_last(window_last),
    .sum_active(sum_active),
    .sum_base(sum_base),
    .sum_last(sum_last)
  );

  // LANES
  clock_gate u_lane_gate (
    .clk(clk),
    .en(window_active),
    .test_en(scan_en),
    .gclk(lane_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tfm_lane #(
      .INDEX(l)
    ) u_lane (
      .clk(lane_clk),
      .rst_n(rst_n),
      .window_base(window_base),
      .window_straddle(window_straddle),
      .window_last(window_last),
      .word_new(mem_rdata),
      .word_old(word_old),
      .weight_new(weight_new),
      .weight_old(weight_old),
      .product_i(product_i[l]),
      .product_q(product_q[l])
    );
  end

  // BAND SUMS
  tfm_band_sum u_band_sum (
    .clk(clk),
    .rst_n(rst_n),
    .sum_active(sum_active),
    .sum_base(sum_base),
    .sum_last(sum_last),
    .product_i(product_i),
    .product_q(product_q),
    .psum_valid(psum_valid),
    .psum_i(psum_i),
    .psum_q(psum_q)
  );

  // SCAN
  assign scan_out = '0;

endmodule
