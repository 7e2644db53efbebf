module gating_pair(clk, rst_n, en_a, d, q);
  input clk;
  input rst_n;
  input en_a;
  input [3:0] d;
  output [3:0] q;
  wire clk_root;
  wire high;
  wire low;
  wire gclk_a;
  wire gclk_a_buffered;
  wire gclk_b;
  wire gclk_c;
  wire [2:0] \u_a.data_q ;
  wire [2:0] \u_b.data_q ;
  wire \u_c.flag_q ;
  wire [4:0] \u_d.count_q ;
  wire [4:0] \u_d.count_d ;

  sg13g2_buf_2 clk_buffer (
    .A(clk),
    .X(clk_root)
  );
  sg13g2_tiehi \u_b.tie_high  (
    .L_HI(high)
  );
  sg13g2_tielo \u_c.tie_low  (
    .L_LO(low)
  );

  sg13g2_lgcp_1 \u_a.clockgate$_1  (
    .GCLK(gclk_a),
    .CLK(clk_root),
    .GATE(en_a)
  );
  sg13g2_buf_1 \u_a.clock_buffer  (
    .A(gclk_a),
    .X(gclk_a_buffered)
  );
  sg13g2_dfrbpq_1 \u_a.data_q[0]$_DFFE_PN0P_  (
    .Q(\u_a.data_q [0]),
    .CLK(gclk_a_buffered),
    .D(d[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_a.data_q[1]$_DFFE_PN0P_  (
    .Q(\u_a.data_q [1]),
    .CLK(gclk_a_buffered),
    .D(d[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_a.data_q[2]$_DFFE_PN0P_  (
    .Q(\u_a.data_q [2]),
    .CLK(gclk_a_buffered),
    .D(d[2]),
    .RESET_B(rst_n)
  );

  sg13g2_lgcp_1 \u_b.clockgate$_1  (
    .GCLK(gclk_b),
    .CLK(clk_root),
    .GATE(high)
  );
  sg13g2_dfrbpq_1 \u_b.data_q[0]$_DFFE_PN0P_  (
    .Q(\u_b.data_q [0]),
    .CLK(gclk_b),
    .D(d[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_b.data_q[1]$_DFFE_PN0P_  (
    .Q(\u_b.data_q [1]),
    .CLK(gclk_b),
    .D(\u_b.data_q [0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_b.data_q[2]$_DFFE_PN0P_  (
    .Q(\u_b.data_q [2]),
    .CLK(gclk_b),
    .D(\u_b.data_q [1]),
    .RESET_B(rst_n)
  );

  sg13g2_slgcp_1 \u_c.u_cell  (
    .GCLK(gclk_c),
    .CLK(clk),
    .GATE(high),
    .SCE(low)
  );
  sg13g2_dfrbpq_1 \u_c.flag_q$_DFF_PN0_  (
    .Q(\u_c.flag_q ),
    .CLK(gclk_c),
    .D(d[2]),
    .RESET_B(rst_n)
  );

  sg13g2_inv_1 \u_d.count_inv  (
    .A(\u_d.count_q [0]),
    .Y(\u_d.count_d [0])
  );
  sg13g2_dfrbpq_1 \u_d.count_q[0]$_DFF_PN0_  (
    .Q(\u_d.count_q [0]),
    .CLK(clk),
    .D(\u_d.count_d [0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_d.count_q[1]$_DFF_PN0_  (
    .Q(\u_d.count_q [1]),
    .CLK(clk),
    .D(d[3]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_d.count_q[2]$_DFF_PN0_  (
    .Q(\u_d.count_q [2]),
    .CLK(clk),
    .D(\u_d.count_q [1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_d.count_q[3]$_DFF_PN0_  (
    .Q(\u_d.count_q [3]),
    .CLK(clk),
    .D(\u_d.count_q [2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_d.count_q[4]$_DFF_PN0_  (
    .Q(\u_d.count_q [4]),
    .CLK(clk),
    .D(\u_d.count_q [3]),
    .RESET_B(rst_n)
  );

  assign q[0] = \u_a.data_q [0];
  assign q[1] = \u_b.data_q [0];
  assign q[2] = \u_c.flag_q ;
  assign q[3] = \u_d.count_q [1];
endmodule
