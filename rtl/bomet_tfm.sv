// Top level of the total-focusing-method imaging subsystem.
module bomet_tfm
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic fire,
  output logic img_valid,
  output logic img_last,
  output logic [63:0] img_data,
  input  logic img_ready,
  input  logic [15:0] ain,
  input  logic scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // RESET
  logic rst_n_sync;

  reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rst_n_sync(rst_n_sync)
  );

  // REGISTERS
  logic ctrl_write;
  logic status_write;
  logic drop_count_write;
  logic [1:0] write_data;
  logic adc_en;
  logic status_dropped;
  logic [3:0] status_firing;
  logic status_acquiring;
  logic [15:0] drop_count;
  logic cmp_busy;
  logic ro_busy;
  logic [7:0] gate;
  logic [7:0] probe_offset;
  logic [COORD_W-1:0] elem_x0;
  logic [COORD_W-1:0] elem_pitch;
  logic [COORD_W-1:0] pix_x0;
  logic [COORD_W-1:0] pix_dx;
  logic [COORD_W-1:0] pix_z0;
  logic [COORD_W-1:0] pix_dz;
  logic [63:0][7:0] dir_table;
  logic [63:0][7:0] trans_table;
  logic [31:0][31:0] gain_table;

  tfm_regfile u_regs (
    .clk(clk),
    .rst_n(rst_n_sync),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .ctrl_write(ctrl_write),
    .status_write(status_write),
    .drop_count_write(drop_count_write),
    .write_data(write_data),
    .adc_en(adc_en),
    .status_dropped(status_dropped),
    .status_firing(status_firing),
    .status_acquiring(status_acquiring),
    .status_computing(cmp_busy),
    .status_reading(ro_busy),
    .drop_count(drop_count),
    .gate(gate),
    .probe_offset(probe_offset),
    .elem_x0(elem_x0),
    .elem_pitch(elem_pitch),
    .pix_x0(pix_x0),
    .pix_dx(pix_dx),
    .pix_z0(pix_z0),
    .pix_dz(pix_dz),
    .dir_table(dir_table),
    .trans_table(trans_table),
    .gain_table(gain_table)
  );

  // ADC MACRO AND CAPTURE
  logic adc_sync;
  logic [2*SAMPLE_W-1:0] adc_dout;
  logic [2:0] adc_dpair;
  logic [2*SAMPLE_W-1:0] cap_data;
  logic [2:0] cap_pair;
  logic cap_valid;

  rxadc16 u_adc (
    .CLK(clk),
    .EN(adc_en),
    .SYNC(adc_sync),
    .AIN(ain),
    .DOUT(adc_dout),
    .DPAIR(adc_dpair)
  );

  tfm_adc_capture u_capture (
    .clk(clk),
    .rst_n(rst_n_sync),
    .adc_dout(adc_dout),
    .adc_dpair(adc_dpair),
    .adc_en(adc_en),
    .adc_sync(adc_sync),
    .ctrl_write(ctrl_write),
    .ctrl_data(write_data),
    .cap_data(cap_data),
    .cap_pair(cap_pair),
    .cap_valid(cap_valid)
  );

  // ACQUISITION CONTROL
  logic window_open;
  logic [7:0] window_index;
  logic cmp_start;
  logic [3:0] cmp_element;
  logic [TX_DELAY_W-1:0] cmp_tx_adjust;
  logic cmp_first;
  logic cmp_last;
  logic cmp_done;
  logic ro_only_start;
  logic ro_zero;
  logic ro_done;

  tfm_acq_ctrl u_acq (
    .clk(clk),
    .rst_n(rst_n_sync),
    .fire(fire),
    .gate(gate),
    .probe_offset(probe_offset),
    .cap_pair(cap_pair),
    .window_open(window_open),
    .window_index(window_index),
    .cmp_start(cmp_start),
    .cmp_element(cmp_element),
    .cmp_tx_adjust(cmp_tx_adjust),
    .cmp_first(cmp_first),
    .cmp_last(cmp_last),
    .cmp_busy(cmp_busy),
    .cmp_done(cmp_done),
    .ro_only_start(ro_only_start),
    .ro_zero(ro_zero),
    .ro_done(ro_done),
    .status_write(status_write),
    .drop_count_write(drop_count_write),
    .clear_dropped(write_data[0]),
    .firing(status_firing),
    .dropped(status_dropped),
    .acquiring(status_acquiring),
    .drop_count(drop_count)
  );

  // SAMPLE DISTRIBUTION
  logic [PARTITIONS-1:0] smp_valid;
  logic [PARTITIONS-1:0] smp_pair;
  logic [PARTITIONS-1:0][2*SAMPLE_W-1:0] smp_data;
  logic [PARTITIONS-1:0] smp_store;
  logic [PARTITIONS-1:0][7:0] smp_index;

  tfm_sample_dist u_dist (
    .clk(clk),
    .rst_n(rst_n_sync),
    .cap_data(cap_data),
    .cap_pair(cap_pair),
    .cap_valid(cap_valid),
    .window_open(window_open),
    .window_index(window_index),
    .smp_valid(smp_valid),
    .smp_pair(smp_pair),
    .smp_data(smp_data),
    .smp_store(smp_store),
    .smp_index(smp_index)
  );

  // COMPUTE
  logic [PARTITIONS-1:0] pix_valid;
  logic [PARTITIONS-1:0][TX_DELAY_W-1:0] pix_tx_delay;
  logic [PARTITIONS-1:0][WEIGHT_W-1:0] pix_tx_weight;
  logic [PARTITIONS-1:0][3:0][DELAY_W-1:0] pix_rx_delay;
  logic [PARTITIONS-1:0][3:0][WEIGHT_W-1:0] pix_rx_weight;
  logic [PARTITIONS-1:0][BANDS-1:0] psum_valid;
  logic [PARTITIONS-1:0][BANDS-1:0][PSUM_W-1:0] psum_i;
  logic [PARTITIONS-1:0][BANDS-1:0][PSUM_W-1:0] psum_q;
  logic [BANDS-1:0] img_mem_en;
  logic [BANDS-1:0] img_mem_we;
  logic [BANDS-1:0][8:0] img_mem_addr;
  logic [BANDS-1:0][63:0] img_mem_wdata;
  logic [BANDS-1:0][63:0] img_mem_rdata;

  tfm_compute u_compute (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .cmp_start(cmp_start),
    .cmp_element(cmp_element),
    .cmp_tx_adjust(cmp_tx_adjust),
    .cmp_first(cmp_first),
    .cmp_last(cmp_last),
    .cmp_busy(cmp_busy),
    .cmp_done(cmp_done),
    .ro_only_start(ro_only_start),
    .ro_zero(ro_zero),
    .ro_busy(ro_busy),
    .ro_done(ro_done),
    .elem_x0(elem_x0),
    .elem_pitch(elem_pitch),
    .pix_x0(pix_x0),
    .pix_dx(pix_dx),
    .pix_z0(pix_z0),
    .pix_dz(pix_dz),
    .dir_table(dir_table),
    .trans_table(trans_table),
    .gain_table(gain_table),
    .pix_valid(pix_valid),
    .pix_tx_delay(pix_tx_delay),
    .pix_tx_weight(pix_tx_weight),
    .pix_rx_delay(pix_rx_delay),
    .pix_rx_weight(pix_rx_weight),
    .psum_valid(psum_valid),
    .psum_i(psum_i),
    .psum_q(psum_q),
    .img_mem_en(img_mem_en),
    .img_mem_we(img_mem_we),
    .img_mem_addr(img_mem_addr),
    .img_mem_wdata(img_mem_wdata),
    .img_mem_rdata(img_mem_rdata),
    .img_valid(img_valid),
    .img_last(img_last),
    .img_data(img_data),
    .img_ready(img_ready)
  );

  // IMAGE SRAMS, one per band
  sram_512x64 u_img0 (
    .clk(clk),
    .en(img_mem_en[0]),
    .we(img_mem_we[0]),
    .addr(img_mem_addr[0]),
    .wdata(img_mem_wdata[0]),
    .rdata(img_mem_rdata[0])
  );

  sram_512x64 u_img1 (
    .clk(clk),
    .en(img_mem_en[1]),
    .we(img_mem_we[1]),
    .addr(img_mem_addr[1]),
    .wdata(img_mem_wdata[1]),
    .rdata(img_mem_rdata[1])
  );

  sram_512x64 u_img2 (
    .clk(clk),
    .en(img_mem_en[2]),
    .we(img_mem_we[2]),
    .addr(img_mem_addr[2]),
    .wdata(img_mem_wdata[2]),
    .rdata(img_mem_rdata[2])
  );

  sram_512x64 u_img3 (
    .clk(clk),
    .en(img_mem_en[3]),
    .we(img_mem_we[3]),
    .addr(img_mem_addr[3]),
    .wdata(img_mem_wdata[3]),
    .rdata(img_mem_rdata[3])
  );

  // PARTITIONS, elements 4p to 4p+3
  tfm_part u_part0 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .smp_valid(smp_valid[0]),
    .smp_pair(smp_pair[0]),
    .smp_data(smp_data[0]),
    .smp_store(smp_store[0]),
    .smp_index(smp_index[0]),
    .pix_valid(pix_valid[0]),
    .pix_tx_delay(pix_tx_delay[0]),
    .pix_tx_weight(pix_tx_weight[0]),
    .pix_rx_delay(pix_rx_delay[0]),
    .pix_rx_weight(pix_rx_weight[0]),
    .psum_valid(psum_valid[0]),
    .psum_i(psum_i[0]),
    .psum_q(psum_q[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  tfm_part u_part1 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .smp_valid(smp_valid[1]),
    .smp_pair(smp_pair[1]),
    .smp_data(smp_data[1]),
    .smp_store(smp_store[1]),
    .smp_index(smp_index[1]),
    .pix_valid(pix_valid[1]),
    .pix_tx_delay(pix_tx_delay[1]),
    .pix_tx_weight(pix_tx_weight[1]),
    .pix_rx_delay(pix_rx_delay[1]),
    .pix_rx_weight(pix_rx_weight[1]),
    .psum_valid(psum_valid[1]),
    .psum_i(psum_i[1]),
    .psum_q(psum_q[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  tfm_part u_part2 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .smp_valid(smp_valid[2]),
    .smp_pair(smp_pair[2]),
    .smp_data(smp_data[2]),
    .smp_store(smp_store[2]),
    .smp_index(smp_index[2]),
    .pix_valid(pix_valid[2]),
    .pix_tx_delay(pix_tx_delay[2]),
    .pix_tx_weight(pix_tx_weight[2]),
    .pix_rx_delay(pix_rx_delay[2]),
    .pix_rx_weight(pix_rx_weight[2]),
    .psum_valid(psum_valid[2]),
    .psum_i(psum_i[2]),
    .psum_q(psum_q[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  tfm_part u_part3 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .smp_valid(smp_valid[3]),
    .smp_pair(smp_pair[3]),
    .smp_data(smp_data[3]),
    .smp_store(smp_store[3]),
    .smp_index(smp_index[3]),
    .pix_valid(pix_valid[3]),
    .pix_tx_delay(pix_tx_delay[3]),
    .pix_tx_weight(pix_tx_weight[3]),
    .pix_rx_delay(pix_rx_delay[3]),
    .pix_rx_weight(pix_rx_weight[3]),
    .psum_valid(psum_valid[3]),
    .psum_i(psum_i[3]),
    .psum_q(psum_q[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // TOP SCAN CHAINS, stitched after synthesis
  assign scan_out[11:8] = '0;

endmodule
