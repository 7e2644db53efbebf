// Unit test of one geometry lane (CORDIC and weight) against the formulas.
module tb_geometry;
  import tfm_pkg::*;
  import tfm_compute_ref::*;

  localparam int LATENCY = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic signed [20:0] x_pixel;
  logic [11:0] z_pixel;
  logic z_far;
  logic signed [19:0] x_element;
  logic [63:0][7:0] dir_table;
  logic [63:0][7:0] trans_table;
  logic [15:0] length;
  logic signed [14:0] angle;
  logic far;
  logic [8:0] delay;
  logic [9:0] weight;

  always #4 clk = !clk;

  tfm_cordic u_cordic (.clk, .rst_n, .x_pixel, .z_pixel, .z_far, .x_element, .length, .angle, .far);
  tfm_element_weight u_weight (.clk, .rst_n, .length, .angle, .far, .dir_table, .trans_table, .delay, .weight);

  // STIMULUS
  longint case_dx [$];
  longint case_z [$];

  task automatic add_case(longint dx, longint z);
    case_dx.push_back(dx);
    case_z.push_back(z);
  endtask

  initial begin
    // EDGE CASES
    for (int z = 0; z < 3; z++)
      for (int dx = -2; dx <= 2; dx++)
        add_case(dx, z);
    add_case(4095, 0);
    add_case(-4095, 0);
    add_case(4096, 0);
    add_case(-4096, 0);
    add_case(0, 4095);
    add_case(0, 4096);
    add_case(4095, 4095);
    add_case(-4095, 4095);
    add_case(4095, 4096);
    add_case(-1000000, 12);
    add_case(1000000, 12);
    add_case(0, 2000000);
    for (int r = 0; r < 60; r++)
      for (int k = 0; k < 4; k++)
        add_case(($urandom % (2 * r + 1)) - r, r);

    // PATH NEAR 510 AND 511 HALF SAMPLES
    for (int k = 0; k < 600; k++) begin
      real theta;
      real radius;
      theta = ($urandom % 10000) / 10000.0 * 3.14159265 - 1.5707963;
      radius = 4070.0 + ($urandom % 3000) / 100.0;
      add_case(longint'(radius * $sin(theta)), longint'(radius * $cos(theta) < 0 ? 0 : radius * $cos(theta)));
    end

    // RANDOM TERMS
    for (int k = 0; k < 4000; k++)
      add_case(longint'($urandom % 9000) - 4500, longint'($urandom % 4300));

    for (int table_set = 0; table_set < 2; table_set++) begin
      for (int i = 0; i < 64; i++) begin
        dir_table[i] = table_set == 0 ? 8'($urandom) : 8'hFF;
        trans_table[i] = table_set == 0 ? 8'($urandom) : 8'hFF;
      end
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      rst_n <= 1'b1;
      for (int n = 0; n < case_dx.size(); n++) begin
        longint x_e;
        int d;
        int w;
        x_e = longint'($urandom % 1000000) - 500000;
        if (case_dx[n] + x_e > 1048575 || case_dx[n] + x_e < -1048576)
          x_e = 0;
        element_term(case_dx[n], case_z[n], dir_table, trans_table, d, w);
        x_pixel <= 21'(case_dx[n] + x_e);
        x_element <= 20'(x_e);
        z_pixel <= 12'(case_z[n]);
        z_far <= case_z[n] >= 4096;
        pending.push_back('{case_dx[n], case_z[n], d, w, cycle + LATENCY});
        @(posedge clk);
      end
      repeat (LATENCY + 2) @(posedge clk);
    end
    $display("geometry: %0d terms checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked == 2 * case_dx.size())
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  // CHECK
  typedef struct {
    longint dx;
    longint z;
    int delay;
    int weight;
    int due;
  } expect_t;

  expect_t pending [$];
  int cycle = 0;
  int errors = 0;
  int checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pending.size() > 0 && pending[0].due == cycle) begin
      checked <= checked + 1;
      if (int'(delay) != pending[0].delay || int'(weight) != pending[0].weight) begin
        errors <= errors + 1;
        if (errors < 20)
          $display("MISS geometry dx=%0d z=%0d delay %0d/%0d weight %0d/%0d", pending[0].dx, pending[0].z,
                   delay, pending[0].delay, weight, pending[0].weight);
      end
      void'(pending.pop_front());
    end
  end

endmodule
