// Path length and angle of one element term by CORDIC vectoring.
module tfm_cordic
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic signed [20:0] x_pixel,           // Q.4, pixel column position
  input  logic [11:0] z_pixel,                  // Q.4, low bits of the pixel depth
  input  logic z_far,                           // pixel depth at or beyond 4096
  input  logic signed [19:0] x_element,         // Q.4
  output logic [15:0] length,                   // X after the last step
  output logic signed [14:0] angle,             // A after the last step, pi/16384
  output logic far                              // term out of range
);

  typedef logic signed [17:0] word_t;

  function automatic word_t step_x(word_t x, word_t y, logic [3:0] i);
    return (y >= 0) ? x + (y >>> i) : x - (y >>> i);
  endfunction

  function automatic word_t step_y(word_t x, word_t y, logic [3:0] i);
    return (y >= 0) ? y - (x >>> i) : y + (x >>> i);
  endfunction

  function automatic word_t step_a(word_t a, word_t y, logic [3:0] i);
    return (y >= 0) ? a + word_t'(ATAN[i]) : a - word_t'(ATAN[i]);
  endfunction

  // OFFSET AND FIRST STEP
  // X0 = 4z and Y0 = 4dx, so step 0 gives X1 = 4(z + |dx|) and Y1 = 4(dx -+ z).
  // The three 14-bit sums run beside the full dx so that the sign selects between them.
  logic signed [21:0] dx;
  logic [13:0] dx_plus_z;
  logic [13:0] dx_minus_z;
  logic [12:0] z_minus_dx;
  logic positive;
  logic [12:0] x1_q;                            // X1 / 4
  logic [13:0] y1_q;                            // Y1 / 4
  logic positive_q;
  logic far1_q;

  assign dx = 22'(x_pixel) - 22'(x_element);
  assign dx_plus_z = 14'(x_pixel) - 14'(x_element) + 14'(z_pixel);
  assign dx_minus_z = 14'(x_pixel) - 14'(x_element) - 14'(z_pixel);
  assign z_minus_dx = 13'(z_pixel) - 13'(x_pixel) + 13'(x_element);
  assign positive = !dx[21];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_q <= '0;
      y1_q <= '0;
      positive_q <= 1'b0;
      far1_q <= 1'b0;
    end else begin
      x1_q <= positive ? dx_plus_z[12:0] : z_minus_dx;
      y1_q <= positive ? dx_minus_z : dx_plus_z;
      positive_q <= positive;
      far1_q <= z_far || dx >= 22'sd4096 || dx <= -22'sd4096;
    end
  end

  // STEPS 1 AND 2
  word_t x1;
  word_t y1;
  word_t a1;
  word_t x2;
  word_t y2;
  word_t a2;
  word_t x3;
  word_t y3;
  word_t a3;
  logic [15:0] x3_q;
  logic signed [13:0] y3_q;
  logic signed [13:0] a3_q;
  logic far3_q;

  assign x1 = word_t'({x1_q, 2'b00});
  assign y1 = word_t'(signed'({y1_q, 2'b00}));
  assign a1 = positive_q ? word_t'(ATAN[0]) : -word_t'(ATAN[0]);
  assign x2 = step_x(x1, y1, 1);
  assign y2 = step_y(x1, y1, 1);
  assign a2 = step_a(a1, y1, 1);
  assign x3 = step_x(x2, y2, 2);
  assign y3 = step_y(x2, y2, 2);
  assign a3 = step_a(a2, y2, 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x3_q <= '0;
      y3_q <= '0;
      a3_q <= '0;
      far3_q <= 1'b0;
    end else begin
      x3_q <= 16'(x3);
      y3_q <= 14'(y3);
      a3_q <= 14'(a3);
      far3_q <= far1_q;
    end
  end

  // STEPS 3 AND 4
  word_t x4;
  word_t y4;
  word_t a4;
  word_t x5;
  word_t y5;
  word_t a5;
  logic [15:0] x5_q;
  logic signed [12:0] y5_q;
  logic signed [14:0] a5_q;
  logic far5_q;

  assign x4 = step_x(word_t'(x3_q), word_t'(y3_q), 3);
  assign y4 = step_y(word_t'(x3_q), word_t'(y3_q), 3);
  assign a4 = step_a(word_t'(a3_q), word_t'(y3_q), 3);
  assign x5 = step_x(x4, y4, 4);
  assign y5 = step_y(x4, y4, 4);
  assign a5 = step_a(a4, y4, 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x5_q <= '0;
      y5_q <= '0;
      a5_q <= '0;
      far5_q <= 1'b0;
    end else begin
      x5_q <= 16'(x5);
      y5_q <= 13'(y5);
      a5_q <= 15'(a5);
      far5_q <= far3_q;
    end
  end

  // STEPS 5 AND 6
  word_t x6;
  word_t y6;
  word_t a6;
  word_t x7;
  word_t y7;
  word_t a7;
  logic [15:0] x7_q;
  logic signed [10:0] y7_q;
  logic signed [14:0] a7_q;
  logic far7_q;

  assign x6 = step_x(word_t'(x5_q), word_t'(y5_q), 5);
  assign y6 = step_y(word_t'(x5_q), word_t'(y5_q), 5);
  assign a6 = step_a(word_t'(a5_q), word_t'(y5_q), 5);
  assign x7 = step_x(x6, y6, 6);
  assign y7 = step_y(x6, y6, 6);
  assign a7 = step_a(a6, y6, 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x7_q <= '0;
      y7_q <= '0;
      a7_q <= '0;
      far7_q <= 1'b0;
    end else begin
      x7_q <= 16'(x7);
      y7_q <= 11'(y7);
      a7_q <= 15'(a7);
      far7_q <= far5_q;
    end
  end

  // STEPS 7 AND 8
  word_t x8;
  word_t y8;
  word_t a8;
  word_t x9;
  word_t y9;
  word_t a9;
  logic [15:0] x9_q;
  logic signed [8:0] y9_q;
  logic signed [14:0] a9_q;
  logic far9_q;

  assign x8 = step_x(word_t'(x7_q), word_t'(y7_q), 7);
  assign y8 = step_y(word_t'(x7_q), word_t'(y7_q), 7);
  assign a8 = step_a(word_t'(a7_q), word_t'(y7_q), 7);
  assign x9 = step_x(x8, y8, 8);
  assign y9 = step_y(x8, y8, 8);
  assign a9 = step_a(a8, y8, 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x9_q <= '0;
      y9_q <= '0;
      a9_q <= '0;
      far9_q <= 1'b0;
    end else begin
      x9_q <= 16'(x9);
      y9_q <= 9'(y9);
      a9_q <= 15'(a9);
      far9_q <= far7_q;
    end
  end

  // STEPS 9 TO 11
  // Y is below 2^9 here, so the last three steps move X by at most one each.
  word_t x10;
  word_t y10;
  word_t a10;
  word_t x11;
  word_t y11;
  word_t a11;
  word_t x12;
  word_t a12;

  assign x10 = step_x(word_t'(x9_q), word_t'(y9_q), 9);
  assign y10 = step_y(word_t'(x9_q), word_t'(y9_q), 9);
  assign a10 = step_a(word_t'(a9_q), word_t'(y9_q), 9);
  assign x11 = step_x(x10, y10, 10);
  assign y11 = step_y(x10, y10, 10);
  assign a11 = step_a(a10, y10, 10);
  assign x12 = step_x(x11, y11, 11);
  assign a12 = step_a(a11, y11, 11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= '0;
      angle <= '0;
      far <= 1'b0;
    end else begin
      length <= 16'(x12);
      angle <= 15'(a12);
      far <= far9_q;
    end
  end

endmodule
