// Sample registers that forward each captured pair to its partition.
module tfm_sample_dist
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // CAPTURE REGISTER AND WINDOW
  input  logic [2*SAMPLE_W-1:0] cap_data,
  input  logic [2:0] cap_pair,
  input  logic cap_valid,
  input  logic window_open,
  input  logic [7:0] window_index,

  // PARTITIONS, index p
  output logic [PARTITIONS-1:0] smp_valid,
  output logic [PARTITIONS-1:0] smp_pair,
  output logic [PARTITIONS-1:0][2*SAMPLE_W-1:0] smp_data,
  output logic [PARTITIONS-1:0] smp_store,
  output logic [PARTITIONS-1:0][7:0] smp_index
);

  // One register set per partition, placed at that partition's pins. Each
  // set loads only its own pairs, which keeps the long wires quiet and the
  // sets distinct.
  logic [PARTITIONS-1:0] own_pair;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      own_pair[p] = cap_valid & (cap_pair[2:1] == 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= '0;
      smp_store <= '0;
    end else begin
      smp_valid <= own_pair;
      smp_store <= own_pair & {PARTITIONS{window_open}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_pair <= '0;
      smp_data <= '0;
      smp_index <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (own_pair[p]) begin
          smp_pair[p] <= cap_pair[0];
          smp_data[p] <= cap_data;
          smp_index[p] <= window_index;
        end
      end
    end
  end

endmodule
