// Per-band sums of the lane products and the partition output register.
module tfm_band_sum
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sum_active,
  input  logic [3:0] sum_base,
  input  logic sum_last,
  input  logic [LANES-1:0][15:0] product_i,
  input  logic [LANES-1:0][15:0] product_q,
  output logic [BANDS-1:0] psum_valid,
  output logic [BANDS-1:0][PSUM_W-1:0] psum_i,
  output logic [BANDS-1:0][PSUM_W-1:0] psum_q
);

  // A window of at most eight terms covers at most three runs of one band (segments), and
  // no two of them have the same band.
  localparam int SEGMENTS = (LANES + 2) / 4 + 1;
  localparam int LAST_TERMS = TERMS - (WINDOWS - 1) * LANES;

  // A band sum has at most four products of 16 bits. Fewer lanes need fewer bits, and the
  // output ports above SUM_W repeat the sign to keep equal flops out of the output register.
  localparam int SUM_W = LANES >= 3 ? 18 : LANES == 2 ? 17 : 16;

  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][1:0] lane_segment;
  logic [SEGMENTS-1:0] segment_valid;
  logic [SEGMENTS-1:0][1:0] segment_band;
  logic [SEGMENTS-1:0][SUM_W-1:0] segment_i;
  logic [SEGMENTS-1:0][SUM_W-1:0] segment_q;
  logic [BANDS-1:0] band_valid;
  logic [BANDS-1:0][SUM_W-1:0] band_i;
  logic [BANDS-1:0][SUM_W-1:0] band_q;
  logic [BANDS-1:0][SUM_W-1:0] sum_i;
  logic [BANDS-1:0][SUM_W-1:0] sum_q;

  // LANE SEGMENTS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_segment[l] = 2'((4'(sum_base[1:0]) + 4'(l)) >> 2);
    if (l >= LAST_TERMS) begin : g_clipped
      assign lane_valid[l] = sum_active & ~sum_last;
    end else begin : g_full
      assign lane_valid[l] = sum_active;
    end
  end

  // SEGMENT SUMS
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      segment_valid[s] = 1'b0;
      segment_i[s] = '0;
      segment_q[s] = '0;
      segment_band[s] = sum_base[3:2] + 2'(s);
      for (int l = 0; l < LANES; l++) begin
        if (lane_segment[l] == 2'(s)) begin
          segment_valid[s] = segment_valid[s] | lane_valid[l];
          segment_i[s] = segment_i[s] + SUM_W'(signed'(product_i[l]));
          segment_q[s] = segment_q[s] + SUM_W'(signed'(product_q[l]));
        end
      end
    end
  end

  // BAND ROUTING
  always_comb begin
    logic hit;
    for (int b = 0; b < BANDS; b++) begin
      band_valid[b] = 1'b0;
      band_i[b] = '0;
      band_q[b] = '0;
      for (int s = 0; s < SEGMENTS; s++) begin
        hit = segment_valid[s] && segment_band[s] == 2'(b);
        band_valid[b] = band_valid[b] | hit;
        band_i[b] = band_i[b] | (segment_i[s] & {SUM_W{hit}});
        band_q[b] = band_q[b] | (segment_q[s] & {SUM_W{hit}});
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= band_i;
      sum_q <= band_q;
    end
  end

  // Eight lanes always take two whole band runs, so bands 0 and 1, and 2 and 3, share a flag.
  if (LANES == 8) begin : g_paired
    logic [1:0] pair_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        pair_valid <= '0;
      else
        pair_valid <= {band_valid[3] | band_valid[2], band_valid[1] | band_valid[0]};
    end

    assign psum_valid = {pair_valid[1], pair_valid[1], pair_valid[0], pair_valid[0]};
  end else begin : g_single
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        psum_valid <= '0;
      else
        psum_valid <= band_valid;
    end
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_port
    assign psum_i[b] = PSUM_W'(signed'(sum_i[b]));
    assign psum_q[b] = PSUM_W'(signed'(sum_q[b]));
  end

endmodule
