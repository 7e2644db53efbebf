// Image SRAM, 512 words of 64 bits, with the read data registered at the macro.
module sram_512x64 (
  input  logic clk,
  input  logic en,
  input  logic we,
  input  logic [8:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(we),
    .A_REN(en & ~we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // READ REGISTER
  // The wrapper has no reset port, so this register starts unknown until the first read.
  always_ff @(posedge clk)
    rdata <= macro_dout;

endmodule
