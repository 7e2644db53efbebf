// Compute datapath of the top: geometry, term issue, accumulate and readout.
module tfm_compute
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // COMPUTE CONTROL
  input  logic cmp_start,                       // one-cycle pulse in the compute start cycle cs
  input  logic [3:0] cmp_element,               // transmit element f of the firing
  input  logic [9:0] cmp_tx_adjust,             // 2 * (G + O) latched for the firing, half samples
  input  logic cmp_first,                       // first accepted firing of its frame: plain image write
  input  logic cmp_last,                        // readout follows this compute (accepted firing 15)
  output logic cmp_busy,                        // high from cmp_start until the cycle of cmp_done
  output logic cmp_done,                        // one-cycle pulse in the cycle after the firing's last image write is presented
  input  logic ro_only_start,                   // one-cycle pulse: readout-only pass of the image as it stands
  input  logic ro_zero,                         // with ro_only_start: stream 1,024 beats of zero amplitude
  output logic ro_busy,                         // a readout pass (following or readout-only) is in progress
  output logic ro_done,                         // high in the cycle in which a pass's last beat transfers
  // REGISTERS
  input  logic [15:0] elem_x0,
  input  logic [15:0] elem_pitch,
  input  logic [15:0] pix_x0,
  input  logic [15:0] pix_dx,
  input  logic [15:0] pix_z0,
  input  logic [15:0] pix_dz,
  input  logic [63:0][7:0] dir_table,
  input  logic [63:0][7:0] trans_table,
  input  logic [31:0][31:0] gain_table,         // row r: {band3, band2, band1, band0}, Q4.4
  // PARTITIONS, index p
  output logic [3:0] pix_valid,
  output logic [3:0][9:0] pix_tx_delay,         // signed
  output logic [3:0][9:0] pix_tx_weight,
  output logic [3:0][3:0][8:0] pix_rx_delay,
  output logic [3:0][3:0][9:0] pix_rx_weight,
  input  logic [3:0][3:0] psum_valid,
  input  logic [3:0][3:0][17:0] psum_i,
  input  logic [3:0][3:0][17:0] psum_q,
  // IMAGE SRAMS, index b (band)
  output logic [3:0] img_mem_en,
  output logic [3:0] img_mem_we,
  output logic [3:0][8:0] img_mem_addr,
  output logic [3:0][63:0] img_mem_wdata,
  input  logic [3:0][63:0] img_mem_rdata,       // wrapper's registered read data: a read presented in cycle X is here in X+2
  // IMAGE STREAM
  output logic img_valid,
  output logic img_last,
  output logic [63:0] img_data,
  input  logic img_ready
);

  // Pixel P's last term leaves the geometry ARRIVE_DELAY cycles after cs + floor((16P+15)/LANES)
  // and is presented in cs + ARRIVE_DELAY + ISSUE_DELAY + floor(16P/LANES), so ISSUE_DELAY
  // covers the longest run of one pixel's terms.
  function automatic int issue_delay();
    int longest;
    longest = 0;
    for (int p = 0; p < LANES; p++)
      if ((16 * p + 15) / LANES - (16 * p) / LANES > longest)
        longest = (16 * p + 15) / LANES - (16 * p) / LANES;
    return longest + 1;
  endfunction

  localparam int ARRIVE_DELAY = 11;             // cs to the first result group of the geometry
  localparam int ISSUE_DELAY = issue_delay();
  localparam int PRESENT_DELAY = ARRIVE_DELAY + ISSUE_DELAY;      // c0 - cs, at most 30
  localparam int CAPTURE_DELAY = PRESENT_DELAY + RETURN_DELAY;
  localparam int STARTUP_W = $clog2(CAPTURE_DELAY + 1);

  // FIRING LATCH
  logic [3:0] element_q;
  logic [9:0] tx_adjust_q;
  logic first_q;
  logic busy_q;
  logic accumulate_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= '0;
      tx_adjust_q <= '0;
      first_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      if (cmp_start) begin
        element_q <= cmp_element;
        tx_adjust_q <= cmp_tx_adjust;
        first_q <= cmp_first;
      end
      if (cmp_start)
        busy_q <= 1'b1;
      else if (accumulate_done)
        busy_q <= 1'b0;
    end
  end

  assign cmp_busy = cmp_start || busy_q;
  assign cmp_done = accumulate_done;

  // START SEQUENCE
  logic [STARTUP_W-1:0] startup_q;              // cycles since cs, 0 when idle
  logic arrive_start;
  logic present_start;
  logic capture_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      startup_q <= '0;
    else if (cmp_start)
      startup_q <= STARTUP_W'(1);
    else if (startup_q == STARTUP_W'(CAPTURE_DELAY))
      startup_q <= '0;
    else if (startup_q != '0)
      startup_q <= startup_q + 1'b1;
  end

  assign arrive_start = startup_q == STARTUP_W'(ARRIVE_DELAY);
  assign present_start = startup_q == STARTUP_W'(PRESENT_DELAY - 1);
  assign capture_start = startup_q == STARTUP_W'(CAPTURE_DELAY);

  // WINDOW COUNTERS
  logic [9:0] geometry_pixel;
  logic [3:0] geometry_offset;
  logic arrive_active;
  logic [9:0] arrive_pixel;
  logic [3:0] arrive_offset;
  logic arrive_last;
  logic present_active;
  logic [9:0] present_pixel;
  logic [3:0] present_offset;
  logic capture_active;
  logic [9:0] capture_pixel;
  logic [3:0] capture_offset;

  tfm_window_count u_geometry_window (
    .clk,
    .rst_n,
    .start(cmp_start),
    .active(),
    .pixel(geometry_pixel),
    .offset(geometry_offset),
    .last()
  );

  tfm_window_count u_arrive_window (
    .clk,
    .rst_n,
    .start(arrive_start),
    .active(arrive_active),
    .pixel(arrive_pixel),
    .offset(arrive_offset),
    .last(arrive_last)
  );

  tfm_window_count u_present_window (
    .clk,
    .rst_n,
    .start(present_start),
    .active(present_active),
    .pixel(present_pixel),
    .offset(present_offset),
    .last()
  );

  tfm_window_count u_capture_window (
    .clk,
    .rst_n,
    .start(capture_start),
    .active(capture_active),
    .pixel(capture_pixel),
    .offset(capture_offset),
    .last()
  );

  // GEOMETRY CLOCK
  // The gate opens in cs and closes after the last group has reached the geometry output.
  logic geometry_run_q;
  logic geometry_enable;
  logic geometry_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      geometry_run_q <= 1'b0;
    else if (cmp_start)
      geometry_run_q <= 1'b1;
    else if (arrive_last)
      geometry_run_q <= 1'b0;
  end

  assign geometry_enable = cmp_start || geometry_run_q;

  clock_gate u_geometry_gate (
    .clk,
    .en(geometry_enable),
    .test_en(scan_en),
    .gclk(geometry_clk)
  );

  // GEOMETRY
  logic [LANES-1:0][8:0] lane_delay;
  logic [LANES-1:0][9:0] lane_weight;

  tfm_geometry u_geometry (
    .clk(geometry_clk),
    .rst_n,
    .pixel(geometry_pixel),
    .offset(geometry_offset),
    .elem_x0,
    .elem_pitch,
    .pix_x0,
    .pix_dx,
    .pix_z0,
    .pix_dz,
    .dir_table,
    .trans_table,
    .lane_delay,
    .lane_weight
  );

  // TERM ISSUE
  tfm_term_issue u_term_issue (
    .clk,
    .rst_n,
    .element(element_q),
    .tx_adjust(tx_adjust_q),
    .arrive_active,
    .arrive_pixel,
    .arrive_offset,
    .lane_delay,
    .lane_weight,
    .present_active,
    .present_pixel,
    .present_offset,
    .pix_valid,
    .pix_tx_delay,
    .pix_tx_weight,
    .pix_rx_delay,
    .pix_rx_weight
  );

  // ACCUMULATE
  logic readout_read;
  logic [8:0] readout_word;
  logic access_next;
  logic write_next;

  tfm_accumulate u_accumulate (
    .clk,
    .rst_n,
    .first(first_q),
    .window_active(capture_active),
    .window_pixel(capture_pixel),
    .window_offset(capture_offset),
    .psum_valid,
    .psum_i,
    .psum_q,
    .readout_read,
    .readout_word,
    .access_next,
    .write_next,
    .done(accumulate_done),
    .img_mem_en,
    .img_mem_we,
    .img_mem_addr,
    .img_mem_wdata,
    .img_mem_rdata
  );

  // READOUT
  tfm_readout u_readout (
    .clk,
    .rst_n,
    .follow_start(cmp_start && cmp_last),
    .only_start(ro_only_start),
    .zero(ro_zero),
    .write_next,
    .access_next,
    .read_next(readout_read),
    .read_word(readout_word),
    .img_mem_rdata,
    .gain_table,
    .img_valid,
    .img_last,
    .img_data,
    .img_ready,
    .ro_busy,
    .ro_done
  );

endmodule
