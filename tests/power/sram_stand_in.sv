// Stand-in for the kit's single-port SRAM macros, with read data valid for one cycle only.

// The kit's behavioural model changes A_DOUT only at a read, or at a write with A_REN high,
// and holds it through idle cycles and plain writes. Here the read word stays on A_DOUT for
// the cycle after the read alone, and every other cycle drives a new pseudo-random word, so
// that a reader which takes A_DOUT at any other time picks up noise.
module sram_stand_in #(
  parameter int ADDR_W = 8
) (
  input  logic clk,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [ADDR_W-1:0] addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout
);

  localparam logic [63:0] NOISE_TAPS = 64'hD800_0000_0000_0000;

  logic [63:0] memory [2**ADDR_W];
  logic [63:0] read_word;
  logic read_valid;
  logic [63:0] noise;

  initial noise = 64'h9E37_79B9_7F4A_7C15;

  always_ff @(posedge clk) begin
    noise <= {noise[62:0], 1'b0} ^ (noise[63] ? NOISE_TAPS : 64'd0);
    read_valid <= men && ren;
    if (men && wen) begin
      memory[addr] <= (memory[addr] & ~bm) | (din & bm);
      if (ren)
        read_word <= (memory[addr] & ~bm) | (din & bm);
    end else if (men && ren) begin
      read_word <= memory[addr];
    end
  end

  assign dout = read_valid ? read_word : noise;

endmodule

// MACROS
// The BIST port is tied off in both wrappers and A_DLY only trims the macro's timing, so
// neither is modelled.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [7:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [7:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_stand_in #(
    .ADDR_W(8)
  ) u_array (
    .clk(A_CLK),
    .men(A_MEN),
    .wen(A_WEN),
    .ren(A_REN),
    .addr(A_ADDR),
    .din(A_DIN),
    .bm(A_BM),
    .dout(A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [8:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [8:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_stand_in #(
    .ADDR_W(9)
  ) u_array (
    .clk(A_CLK),
    .men(A_MEN),
    .wen(A_WEN),
    .ren(A_REN),
    .addr(A_ADDR),
    .din(A_DIN),
    .bm(A_BM),
    .dout(A_DOUT)
  );

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
