// Two-flop synchronizer for the release of the asynchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Held inactive in scan so that shifting never resets the chains
  assign rst_n_sync = second_stage | scan_en;

endmodule
