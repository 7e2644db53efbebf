// Position of the current lane window in the term stream of one firing.
module tfm_window_count
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,                           // window 0 is current in this cycle
  output logic active,
  output logic [9:0] pixel,                     // pixel of the window's first term
  output logic [3:0] offset,                    // position of that term within its pixel
  output logic last
);

  localparam int GROUP_W = $clog2(16 / LANES) > 0 ? $clog2(16 / LANES) : 1;

  logic running;
  logic [9:0] pixel_q;
  logic wrap;

  // OFFSET
  // Where LANES divides 16 every window starts on a multiple of LANES, so only the
  // window number within the pixel is stored and the low offset bits are constant.
  if (16 % LANES == 0) begin : g_aligned
    localparam int LOW_W = $clog2(LANES);
    if (LANES == 1) begin : g_single
      logic [3:0] group_q;

      assign offset = group_q;
      assign wrap = group_q == 4'd15;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          group_q <= '0;
        else if (active)
          group_q <= last ? '0 : group_q + 4'd1;
      end
    end else begin : g_grouped
      logic [GROUP_W-1:0] group_q;

      assign offset = {group_q, {LOW_W{1'b0}}};
      assign wrap = &group_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          group_q <= '0;
        else if (active)
          group_q <= last ? '0 : group_q + 1'b1;
      end
    end
  end else begin : g_unaligned
    logic [3:0] offset_q;
    logic [4:0] offset_sum;

    assign offset = offset_q;
    assign offset_sum = {1'b0, offset_q} + 5'(LANES);
    assign wrap = offset_sum[4];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        offset_q <= '0;
      else if (active)
        offset_q <= last ? '0 : offset_sum[3:0];
    end
  end

  // PIXEL
  assign pixel = pixel_q;
  assign active = start | running;
  assign last = active && (&pixel_q) && wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pixel_q <= '0;
    end else if (active) begin
      running <= !last;
      if (last)
        pixel_q <= '0;
      else if (wrap)
        pixel_q <= pixel_q + 10'd1;
    end
  end

endmodule
