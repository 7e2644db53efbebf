// One band of the complex one-pole filter, shared by the four channels of a partition.
module tfm_filter_band
  import tfm_pkg::*;
#(
  parameter int BAND = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic signed [STATE_W-1:0] state_i,      // of the channel in the first stage
  input  logic signed [STATE_W-1:0] state_q,
  input  logic signed [SAMPLE_W-1:0] sample,      // of the channel in the second stage
  output logic signed [STATE_W-1:0] next_i,
  output logic signed [STATE_W-1:0] next_q,
  output logic signed [BAND_W-1:0] out_i,
  output logic signed [BAND_W-1:0] out_q
);

  localparam logic signed [11:0] RE = POLE_RE[BAND];
  localparam logic signed [11:0] IM = POLE_IM[BAND];

  logic signed [28:0] turn_i;
  logic signed [28:0] turn_q;
  logic signed [18:0] scaled_i;                   // turn >>> 10
  logic signed [18:0] scaled_q;
  logic signed [18:0] sum_i;

  // POLE MULTIPLY
  assign turn_i = RE * state_i - IM * state_q;
  assign turn_q = IM * state_i + RE * state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= turn_i[28:10];
      scaled_q <= turn_q[28:10];
    end
  end

  // INPUT AND SATURATION
  assign sum_i = scaled_i + 19'(sample);
  assign next_i = saturate_state(sum_i);
  assign next_q = saturate_state(scaled_q);

  // BAND OUTPUT
  assign out_i = saturate_output(next_i[STATE_W-1:8]);
  assign out_q = saturate_output(next_q[STATE_W-1:8]);

  function automatic logic signed [STATE_W-1:0] saturate_state(input logic signed [18:0] value);
    if (value[18] != value[17])
      return {value[18], {(STATE_W-1){~value[18]}}};
    return value[STATE_W-1:0];
  endfunction

  function automatic logic signed [BAND_W-1:0] saturate_output(input logic signed [9:0] value);
    if (value[9:7] != {3{value[9]}})
      return {value[9], {(BAND_W-1){~value[9]}}};
    return value[BAND_W-1:0];
  endfunction

endmodule
