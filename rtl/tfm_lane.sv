// Weighting lane: one band sample of one element times its pair weight.
module tfm_lane
  import tfm_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,                               // gated while no window runs
  input  logic rst_n,
  input  logic [3:0] window_base,
  input  logic window_straddle,
  input  logic window_last,
  input  logic [3:0][63:0] word_new,
  input  logic [3:0][63:0] word_old,
  input  logic [3:0][WEIGHT_W-1:0] weight_new,
  input  logic [3:0][WEIGHT_W-1:0] weight_old,
  output logic signed [15:0] product_i,
  output logic signed [15:0] product_q
);

  localparam int LAST_TERMS = TERMS - (WINDOWS - 1) * LANES;

  logic [4:0] term;                               // offset in the pixel, 16 and up in the next one
  logic [1:0] element;
  logic [1:0] band;
  logic use_old;
  logic [63:0] word;
  logic [WEIGHT_W-1:0] weight_term;
  logic [WEIGHT_W-1:0] weight;
  logic signed [WEIGHT_W:0] weight_signed;
  logic signed [BAND_W-1:0] sample_i;
  logic signed [BAND_W-1:0] sample_q;
  logic signed [17:0] full_i;
  logic signed [17:0] full_q;

  // TERM SELECT
  assign term = 5'(window_base) + 5'(INDEX);
  assign element = term[1:0];
  assign band = term[3:2];
  assign use_old = window_straddle & ~term[4];
  assign word = use_old ? word_old[element] : word_new[element];
  assign sample_i = word[16*band +: 8];
  assign sample_q = word[16*band+8 +: 8];

  assign weight_term = use_old ? weight_old[element] : weight_new[element];

  // A lane past the end of the last window carries no term, so its weight is forced to zero.
  if (INDEX >= LAST_TERMS) begin : g_clipped
    assign weight = window_last ? '0 : weight_term;
  end else begin : g_full
    assign weight = weight_term;
  end

  // PRODUCT
  assign weight_signed = {1'b0, weight};
  assign full_i = sample_i * weight_signed;
  assign full_q = sample_q * weight_signed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= full_i[17:2];
      product_q <= full_q[17:2];
    end
  end

endmodule
