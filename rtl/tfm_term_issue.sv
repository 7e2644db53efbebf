// Collects each pixel's element terms and presents them to the partitions.
module tfm_term_issue
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] element,                   // transmit element of the firing
  input  logic [9:0] tx_adjust,                 // 2 * (G + O), half samples
  input  logic arrive_active,                   // geometry result group in this cycle
  input  logic [9:0] arrive_pixel,
  input  logic [3:0] arrive_offset,
  input  logic [LANES-1:0][8:0] lane_delay,
  input  logic [LANES-1:0][9:0] lane_weight,
  input  logic present_active,                  // lane window of the next cycle
  input  logic [9:0] present_pixel,
  input  logic [3:0] present_offset,
  output logic [3:0] pix_valid,
  output logic [3:0][9:0] pix_tx_delay,
  output logic [3:0][9:0] pix_tx_weight,
  output logic [3:0][3:0][8:0] pix_rx_delay,
  output logic [3:0][3:0][9:0] pix_rx_weight
);

  // Where LANES does not divide 16, terms of the following pixel can arrive before
  // the term register has been presented, so they wait in a holding register.
  localparam bit HOLD = (16 % LANES) != 0;

  // PRESENT SCHEDULE
  logic present_next;

  assign present_next = present_active
                     && (present_offset == 4'd0 || 5'(present_offset) + 5'(LANES) > 5'd16)
                     && !(&present_pixel && present_offset != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pix_valid <= '0;
    else
      pix_valid <= {4{present_next}};
  end

  // ARRIVING LANES
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][3:0] lane_element;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [4:0] position;

    assign position = 5'(arrive_offset) + 5'(l);
    assign lane_element[l] = position[3:0];
    assign lane_valid[l] = arrive_active && !(position[4] && &arrive_pixel);
  end

  // SLOT SELECT
  logic [15:0] slot_hit;
  logic [15:0][LANES-1:0] slot_lane;
  logic [15:0][8:0] slot_delay;
  logic [15:0][9:0] slot_weight;
  logic tx_hit;
  logic [LANES-1:0] tx_lane;
  logic [8:0] tx_delay_raw;
  logic [9:0] tx_weight;
  logic signed [10:0] tx_difference;
  logic [9:0] tx_delay;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      slot_hit[e] = 1'b0;
      slot_delay[e] = '0;
      slot_weight[e] = '0;
      for (int l = 0; l < LANES; l++) begin
        slot_lane[e][l] = lane_valid[l] && lane_element[l] == 4'(e);
        if (slot_lane[e][l]) begin
          slot_hit[e] = 1'b1;
          slot_delay[e] = lane_delay[l];
          slot_weight[e] = lane_weight[l];
        end
      end
    end
  end

  always_comb begin
    tx_hit = 1'b0;
    tx_delay_raw = '0;
    tx_weight = '0;
    for (int l = 0; l < LANES; l++) begin
      tx_lane[l] = lane_valid[l] && lane_element[l] == element;
      if (tx_lane[l]) begin
        tx_hit = 1'b1;
        tx_delay_raw = lane_delay[l];
        tx_weight = lane_weight[l];
      end
    end
  end

  assign tx_difference = signed'(11'(tx_delay_raw)) - signed'(11'(tx_adjust));
  assign tx_delay = tx_difference < -11'sd512 ? 10'h200 : tx_difference[9:0];

  // TERM REGISTER
  if (HOLD) begin : g_hold
    logic phase;                                // parity of the next pixel to present, 0 between firings
    logic target_parity;
    logic [LANES-1:0] lane_parity;
    logic [LANES-1:0] lane_to_term;
    logic [15:0][8:0] hold_delay;
    logic [15:0][9:0] hold_weight;
    logic [9:0] hold_tx_delay;
    logic [9:0] hold_tx_weight;
    logic tx_to_term;

    assign target_parity = phase ^ pix_valid[0];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_parity[l] = arrive_pixel[0] ^ (5'(arrive_offset) + 5'(l) > 5'd15);
      assign lane_to_term[l] = lane_parity[l] == target_parity;
    end

    assign tx_to_term = |(tx_lane & lane_to_term);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        phase <= 1'b0;
      else if (pix_valid[0])
        phase <= !phase;
    end

    for (genvar e = 0; e < 16; e++) begin : g_slot
      logic to_term;

      assign to_term = |(slot_lane[e] & lane_to_term);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pix_rx_delay[e / 4][e % 4] <= '0;
          pix_rx_weight[e / 4][e % 4] <= '0;
          hold_delay[e] <= '0;
          hold_weight[e] <= '0;
        end else begin
          if (slot_hit[e] && to_term) begin
            pix_rx_delay[e / 4][e % 4] <= slot_delay[e];
            pix_rx_weight[e / 4][e % 4] <= slot_weight[e];
          end else if (pix_valid[0]) begin
            pix_rx_delay[e / 4][e % 4] <= hold_delay[e];
            pix_rx_weight[e / 4][e % 4] <= hold_weight[e];
          end
          if (slot_hit[e] && !to_term) begin
            hold_delay[e] <= slot_delay[e];
            hold_weight[e] <= slot_weight[e];
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pix_tx_delay <= '0;
        pix_tx_weight <= '0;
        hold_tx_delay <= '0;
        hold_tx_weight <= '0;
      end else begin
        if (tx_hit && tx_to_term) begin
          pix_tx_delay <= {4{tx_delay}};
          pix_tx_weight <= {4{tx_weight}};
        end else if (pix_valid[0]) begin
          pix_tx_delay <= {4{hold_tx_delay}};
          pix_tx_weight <= {4{hold_tx_weight}};
        end
        if (tx_hit && !tx_to_term) begin
          hold_tx_delay <= tx_delay;
          hold_tx_weight <= tx_weight;
        end
      end
    end
  end else begin : g_direct
    for (genvar e = 0; e < 16; e++) begin : g_slot
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pix_rx_delay[e / 4][e % 4] <= '0;
          pix_rx_weight[e / 4][e % 4] <= '0;
        end else if (slot_hit[e]) begin
          pix_rx_delay[e / 4][e % 4] <= slot_delay[e];
          pix_rx_weight[e / 4][e % 4] <= slot_weight[e];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pix_tx_delay <= '0;
        pix_tx_weight <= '0;
      end else if (tx_hit) begin
        pix_tx_delay <= {4{tx_delay}};
        pix_tx_weight <= {4{tx_weight}};
      end
    end
  end

endmodule
