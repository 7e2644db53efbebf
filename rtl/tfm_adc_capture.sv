// Capture register at the ADC macro's pins, and its EN and SYNC drivers.
module tfm_adc_capture
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // MACRO PINS
  input  logic [2*SAMPLE_W-1:0] adc_dout,
  input  logic [2:0] adc_dpair,
  output logic adc_en,                       // CTRL.adc_en, drives EN
  output logic adc_sync,                     // drives SYNC

  // CTRL WRITE
  input  logic ctrl_write,
  input  logic [1:0] ctrl_data,

  // CAPTURE REGISTER
  output logic [2*SAMPLE_W-1:0] cap_data,
  output logic [2:0] cap_pair,
  output logic cap_valid                     // cap_data holds a pair from the macro
);

  // CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_data <= '0;
      cap_pair <= '0;
    end else begin
      cap_data <= adc_dout;
      cap_pair <= adc_dpair;
    end
  end

  // In the first cycle after reset the capture register still holds its
  // reset value, which must not reach the filters as a sample of pair 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= 1'b1;
    end
  end

  // EN AND SYNC
  // EN resets high, and the kit's only flop with a set pin is a scan flop. EN is therefore held
  // inverted in a flop that resets to zero.
  logic adc_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_off <= 1'b0;
      adc_sync <= 1'b0;
    end else begin
      adc_sync <= ctrl_write & ctrl_data[1];
      if (ctrl_write) begin
        adc_off <= ~ctrl_data[0];
      end
    end
  end

  assign adc_en = ~adc_off;

endmodule
