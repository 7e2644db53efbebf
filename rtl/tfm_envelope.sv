// Envelope estimate of one complex band value.
module tfm_envelope (
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic [15:0] envelope
);

  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [15:0] larger;
  logic [15:0] smaller;

  assign magnitude_i = in_i[15] ? 16'(-in_i) : in_i;
  assign magnitude_q = in_q[15] ? 16'(-in_q) : in_q;
  assign larger = magnitude_i >= magnitude_q ? magnitude_i : magnitude_q;
  assign smaller = magnitude_i >= magnitude_q ? magnitude_q : magnitude_i;
  assign envelope = larger + (smaller >> 2) + (smaller >> 3);

endmodule
