// One-way delay and weight of one element term from its CORDIC result.
module tfm_element_weight
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] length,                   // CORDIC X after the last step
  input  logic signed [14:0] angle,             // CORDIC A after the last step
  input  logic far,
  input  logic [63:0][7:0] dir_table,
  input  logic [63:0][7:0] trans_table,
  output logic [8:0] delay,                     // half samples, 511 out of range
  output logic [9:0] weight
);

  // PATH LENGTH AND ANGLE INDEX
  logic [27:0] length_product;
  logic signed [15:0] angle_offset;
  logic [14:0] path_q;                          // r6, Q.6
  logic [5:0] index_q;
  logic far_q;

  assign length_product = 28'(length) * 28'(INV_GAIN);
  assign angle_offset = 16'(angle) + 16'sd8192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_q <= '0;
      index_q <= '0;
      far_q <= 1'b0;
    end else begin
      path_q <= 15'(length_product >> 12);
      if (angle_offset < 0)
        index_q <= '0;
      else if (angle_offset >= 16'sd16384)
        index_q <= 6'd63;
      else
        index_q <= angle_offset[13:8];
      far_q <= far;
    end
  end

  // DELAY AND TABLE READ
  // d < 4 is taken as r6 < 112 so that the table index does not wait for the delay sum.
  logic [9:0] delay_sum;
  logic near;
  logic long_path;
  logic [5:0] table_index;
  logic [8:0] delay_q;
  logic [7:0] radius_q;                         // rr
  logic [7:0] dir_q;
  logic [7:0] trans_q;
  logic long_q;

  assign delay_sum = 10'((path_q + 15'd16) >> 5);
  assign near = path_q < 15'd112;
  assign long_path = far_q || delay_sum > 10'd510;
  assign table_index = near ? 6'd32 : index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= '0;
      radius_q <= '0;
      dir_q <= '0;
      trans_q <= '0;
      long_q <= 1'b0;
    end else begin
      delay_q <= long_path ? 9'd511 : delay_sum[8:0];
      radius_q <= near ? 8'd2 : delay_sum[8:1];
      dir_q <= dir_table[table_index];
      trans_q <= trans_table[table_index];
      long_q <= long_path;
    end
  end

  // INVERSE ROOT AND TABLE PRODUCT
  logic [2:0] exponent;
  logic [3:0] mantissa;
  logic [12:0] root_entry;
  logic [8:0] delay2_q;
  logic [11:0] root_q;                          // isq
  logic [15:0] product_q;                       // D * T
  logic long2_q;

  always_comb begin
    casez (radius_q)
      8'b1???????: begin exponent = 3'd7; mantissa = radius_q[6:3]; end
      8'b01??????: begin exponent = 3'd6; mantissa = radius_q[5:2]; end
      8'b001?????: begin exponent = 3'd5; mantissa = radius_q[4:1]; end
      8'b0001????: begin exponent = 3'd4; mantissa = radius_q[3:0]; end
      8'b00001???: begin exponent = 3'd3; mantissa = {radius_q[2:0], 1'b0}; end
      8'b000001??: begin exponent = 3'd2; mantissa = {radius_q[1:0], 2'b00}; end
      default:     begin exponent = 3'd1; mantissa = {radius_q[0], 3'b000}; end
    endcase
  end

  assign root_entry = exponent[0] ? ISQ_ODD[mantissa] : ISQ_EVEN[mantissa];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay2_q <= '0;
      root_q <= '0;
      product_q <= '0;
      long2_q <= 1'b0;
    end else begin
      delay2_q <= delay_q;
      root_q <= 12'(root_entry >> exponent[2:1]);
      product_q <= 16'(dir_q) * 16'(trans_q);
      long2_q <= long_q;
    end
  end

  // WEIGHT
  logic [27:0] weight_product;

  assign weight_product = 28'(product_q) * 28'(root_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      weight <= '0;
    end else begin
      delay <= delay2_q;
      weight <= long2_q ? '0 : 10'(weight_product >> 18);
    end
  end

endmodule
