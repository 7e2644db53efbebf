// Clocks the gating check's bad case, with en_a high in every fourth cycle.
module gating_pair_tb;

  localparam int CYCLES = 200;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       en_a = 1'b0;
  logic [3:0] d = 4'd0;
  wire  [3:0] q;
  int         errors = 0;

  gating_pair dut (
    .clk   (clk),
    .rst_n (rst_n),
    .en_a  (en_a),
    .d     (d),
    .q     (q)
  );

  always #4 clk = ~clk;

  // STIMULUS AND CHECK
  // Inputs change at the falling edge. The always-open flops follow d after
  // one rising edge, and u_a loads only in a cycle with en_a high.
  initial begin
    logic [3:0] sent;

    #1 rst_n = 1'b0;
    #2 rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        if (q[1] !== sent[1] || q[3] !== sent[3] || q[2] !== sent[2])
          errors++;
        if (en_a && q[0] !== sent[0])
          errors++;
      end
      en_a = (cycle % 4 == 0);
      sent = 4'(cycle * 7 + 3);
      d = sent;
    end
    $display("run gating_pair: %0d cycles, %0d errors", CYCLES, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
