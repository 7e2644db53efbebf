module tfm_part (clk,
    rst_n,
    din,
    dout);
 input clk;
 input rst_n;
 input din;
 output dout;

 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;
 wire n11;
 wire n12;
 wire n13;
 wire n14;
 wire n15;
 wire n16;
 wire n17;
 wire n18;
 wire n19;
 wire n20;
 wire n21;
 wire n22;
 wire n23;
 wire n24;

 sg13g2_dfrbpq_1 first_flop (.CLK(clk),
    .D(din),
    .Q(n0),
    .RESET_B(rst_n));
 sg13g2_dlygate4sd3_1 chain0 (.A(n0),
    .X(n1));
 sg13g2_dlygate4sd3_1 chain1 (.A(n1),
    .X(n2));
 sg13g2_dlygate4sd3_1 chain2 (.A(n2),
    .X(n3));
 sg13g2_dlygate4sd3_1 chain3 (.A(n3),
    .X(n4));
 sg13g2_dlygate4sd3_1 chain4 (.A(n4),
    .X(n5));
 sg13g2_dlygate4sd3_1 chain5 (.A(n5),
    .X(n6));
 sg13g2_dlygate4sd3_1 chain6 (.A(n6),
    .X(n7));
 sg13g2_dlygate4sd3_1 chain7 (.A(n7),
    .X(n8));
 sg13g2_dlygate4sd3_1 chain8 (.A(n8),
    .X(n9));
 sg13g2_dlygate4sd3_1 chain9 (.A(n9),
    .X(n10));
 sg13g2_dlygate4sd3_1 chain10 (.A(n10),
    .X(n11));
 sg13g2_dlygate4sd3_1 chain11 (.A(n11),
    .X(n12));
 sg13g2_dlygate4sd3_1 chain12 (.A(n12),
    .X(n13));
 sg13g2_dlygate4sd3_1 chain13 (.A(n13),
    .X(n14));
 sg13g2_dlygate4sd3_1 chain14 (.A(n14),
    .X(n15));
 sg13g2_dlygate4sd3_1 chain15 (.A(n15),
    .X(n16));
 sg13g2_dlygate4sd3_1 chain16 (.A(n16),
    .X(n17));
 sg13g2_dlygate4sd3_1 chain17 (.A(n17),
    .X(n18));
 sg13g2_dlygate4sd3_1 chain18 (.A(n18),
    .X(n19));
 sg13g2_dlygate4sd3_1 chain19 (.A(n19),
    .X(n20));
 sg13g2_dlygate4sd3_1 chain20 (.A(n20),
    .X(n21));
 sg13g2_dlygate4sd3_1 chain21 (.A(n21),
    .X(n22));
 sg13g2_dlygate4sd3_1 chain22 (.A(n22),
    .X(n23));
 sg13g2_dlygate4sd3_1 chain23 (.A(n23),
    .X(n24));
 sg13g2_dfrbpq_1 last_flop (.CLK(clk),
    .D(n24),
    .Q(dout),
    .RESET_B(rst_n));
endmodule
