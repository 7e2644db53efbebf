// Geometry engine: delay and weight of LANES element terms per cycle.
module tfm_geometry
  import tfm_pkg::*;
(
  input  logic clk,                             // gated, runs while a firing computes
  input  logic rst_n,
  input  logic [9:0] pixel,                     // term group entering this cycle
  input  logic [3:0] offset,
  input  logic [15:0] elem_x0,
  input  logic [15:0] elem_pitch,
  input  logic [15:0] pix_x0,
  input  logic [15:0] pix_dx,
  input  logic [15:0] pix_z0,
  input  logic [15:0] pix_dz,
  input  logic [63:0][7:0] dir_table,
  input  logic [63:0][7:0] trans_table,
  output logic [LANES-1:0][8:0] lane_delay,
  output logic [LANES-1:0][9:0] lane_weight
);

  // A group spans two pixels only where LANES does not divide 16.
  localparam int SLOTS = (16 % LANES == 0) ? 1 : 2;

  // PIXEL COORDINATES
  logic signed [20:0] x_pixel_q [SLOTS];
  logic [11:0] z_pixel_q [SLOTS];
  // Packed, so that bit s is slot s in every tool. Sign-off's RTL reader puts slot 0 of an
  // unpacked array of single bits at bit 1, where synthesis names it bit 0.
  logic [SLOTS-1:0] z_far_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [9:0] slot_pixel;
    logic signed [20:0] x_pixel;
    logic [20:0] z_pixel;

    assign slot_pixel = pixel + 10'(s);
    assign x_pixel = 21'(signed'(pix_x0)) + signed'({1'b0, slot_pixel[4:0]}) * 21'(signed'(pix_dx));
    assign z_pixel = 21'(pix_z0) + 21'(slot_pixel[9:5]) * 21'(pix_dz);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x_pixel_q[s] <= '0;
        z_pixel_q[s] <= '0;
        z_far_q[s] <= 1'b0;
      end else begin
        x_pixel_q[s] <= x_pixel;
        z_pixel_q[s] <= z_pixel[11:0];
        z_far_q[s] <= |z_pixel[20:12];
      end
    end
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] element;
    logic signed [19:0] x_element;
    logic signed [19:0] x_element_q;
    logic signed [20:0] x_pixel;
    logic [11:0] z_pixel;
    logic z_far;
    logic [15:0] length;
    logic signed [14:0] angle;
    logic far;

    assign element = offset + 4'(l);
    assign x_element = 20'(signed'(elem_x0)) + signed'({1'b0, element}) * 20'(signed'(elem_pitch));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        x_element_q <= '0;
      else
        x_element_q <= x_element;
    end

    if (SLOTS == 2) begin : g_two_slots
      logic slot_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          slot_q <= 1'b0;
        else
          slot_q <= 5'(offset) + 5'(l) > 5'd15;
      end

      assign x_pixel = slot_q ? x_pixel_q[SLOTS-1] : x_pixel_q[0];
      assign z_pixel = slot_q ? z_pixel_q[SLOTS-1] : z_pixel_q[0];
      assign z_far = slot_q ? z_far_q[SLOTS-1] : z_far_q[0];
    end else begin : g_one_slot
      assign x_pixel = x_pixel_q[0];
      assign z_pixel = z_pixel_q[0];
      assign z_far = z_far_q[0];
    end

    tfm_cordic u_cordic (
      .clk,
      .rst_n,
      .x_pixel,
      .z_pixel,
      .z_far,
      .x_element(x_element_q),
      .length,
      .angle,
      .far
    );

    tfm_element_weight u_weight (
      .clk,
      .rst_n,
      .length,
      .angle,
      .far,
      .dir_table,
      .trans_table,
      .delay(lane_delay[l]),
      .weight(lane_weight[l])
    );
  end

endmodule
