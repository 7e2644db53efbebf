module bomet_tfm (clk,
    rst_n,
    din,
    dout);
 input clk;
 input rst_n;
 input din;
 output [3:0] dout;

 wire launch;

 sg13g2_dfrbpq_1 launch_flop (.CLK(clk),
    .D(din),
    .Q(launch),
    .RESET_B(rst_n));
 tfm_part u_part0 (.clk(clk),
    .rst_n(rst_n),
    .din(launch),
    .dout(dout[0]));
 tfm_part u_part1 (.clk(clk),
    .rst_n(rst_n),
    .din(launch),
    .dout(dout[1]));
 tfm_part u_part2 (.clk(clk),
    .rst_n(rst_n),
    .din(launch),
    .dout(dout[2]));
 tfm_part u_part3 (.clk(clk),
    .rst_n(rst_n),
    .din(launch),
    .dout(dout[3]));
endmodule
