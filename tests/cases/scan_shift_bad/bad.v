module scan_pair (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire d0;
 wire q00;
 wire q01;
 wire q10;
 wire q11;
 wire sce11;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_buf_1 input_buffer (.A(low),
    .X(d0));
 sg13g2_sdfrbpq_1 chain0_flop0 (.CLK(clk),
    .D(d0),
    .Q(q00),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop1 (.CLK(clk),
    .D(d0),
    .Q(q01),
    .RESET_B(rst_n),
    .SCD(q00),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop2 (.CLK(clk),
    .D(d0),
    .Q(scan_out[0]),
    .RESET_B(rst_n),
    .SCD(q01),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop0 (.CLK(clk),
    .D(d0),
    .Q(q10),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop1 (.CLK(clk),
    .D(d0),
    .Q(q11),
    .RESET_B(rst_n),
    .SCD(q10),
    .SCE(sce11));
 sg13g2_tielo tie_enable (.L_LO(sce11));
 sg13g2_sdfrbpq_1 chain1_flop2 (.CLK(clk),
    .D(d0),
    .Q(scan_out[1]),
    .RESET_B(rst_n),
    .SCD(q11),
    .SCE(scan_en));
endmodule
