// Filter bank and sample store of the partition's four channels.
module tfm_filter_bank
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic smp_valid,
  input  logic smp_pair,
  input  logic [2*SAMPLE_W-1:0] smp_data,
  input  logic smp_store,
  input  logic [7:0] smp_index,
  output logic [3:0] store_we,                    // one per element SRAM
  output logic [7:0] store_addr,
  output logic [63:0] store_word
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic pair;
    logic store;
    logic [7:0] index;
    logic [2*SAMPLE_W-1:0] data;
  } entry_t;

  // ARRIVAL QUEUE
  entry_t queue [QUEUE_DEPTH];
  entry_t head;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;

  // ISSUE
  logic odd_due;                                  // odd channel of the head pair issues next
  logic issue_valid;
  logic issue_done;                               // head pair leaves the queue

  // FIRST STAGE
  logic first_valid;
  logic [1:0] first_channel;
  logic signed [SAMPLE_W-1:0] first_sample;
  logic first_store;
  logic [7:0] first_index;

  // SECOND STAGE
  logic second_valid;
  logic [1:0] second_channel;
  logic signed [SAMPLE_W-1:0] second_sample;
  logic second_store;
  logic [7:0] second_index;

  // FILTER STATE
  logic signed [STATE_W-1:0] state_i [4][BANDS];
  logic signed [STATE_W-1:0] state_q [4][BANDS];
  logic signed [STATE_W-1:0] next_i [BANDS];
  logic signed [STATE_W-1:0] next_q [BANDS];
  logic signed [BAND_W-1:0] out_i [BANDS];
  logic signed [BAND_W-1:0] out_q [BANDS];

  // Pairs are served in arrival order, one channel per cycle. Normally a pair waits at most
  // two cycles, but a SYNC pulse or the capture register's reset value can bring a pair back
  // early, so a burst of up to four pairs is queued rather than lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < QUEUE_DEPTH; e++)
        queue[e] <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (smp_valid) begin
        queue[write_pointer] <= '{pair: smp_pair, store: smp_store, index: smp_index, data: smp_data};
        write_pointer <= write_pointer + 2'd1;
      end
      if (issue_done)
        read_pointer <= read_pointer + 2'd1;
      queue_count <= queue_count + 3'(smp_valid) - 3'(issue_done);
    end
  end

  // ISSUE
  assign head = queue[read_pointer];
  assign issue_valid = queue_count != 3'd0;
  assign issue_done = issue_valid & odd_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      odd_due <= 1'b0;
    else
      odd_due <= issue_valid & ~odd_due;
  end

  // PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_channel <= '0;
      first_sample <= '0;
      first_store <= 1'b0;
      first_index <= '0;
    end else begin
      first_valid <= issue_valid;
      first_channel <= {head.pair, odd_due};
      first_sample <= odd_due ? head.data[2*SAMPLE_W-1:SAMPLE_W] : head.data[SAMPLE_W-1:0];
      first_store <= head.store;
      first_index <= head.index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_channel <= '0;
      second_sample <= '0;
      second_store <= 1'b0;
      second_index <= '0;
    end else begin
      second_valid <= first_valid;
      second_channel <= first_channel;
      second_sample <= first_sample;
      second_store <= first_store;
      second_index <= first_index;
    end
  end

  // BAND UNITS
  for (genvar b = 0; b < BANDS; b++) begin : g_band
    tfm_filter_band #(
      .BAND(b)
    ) u_band (
      .clk(clk),
      .rst_n(rst_n),
      .state_i(state_i[first_channel][b]),
      .state_q(state_q[first_channel][b]),
      .sample(second_sample),
      .next_i(next_i[b]),
      .next_q(next_q[b]),
      .out_i(out_i[b]),
      .out_q(out_q[b])
    );
  end

  // STATE UPDATE
  // A channel issues again two cycles after its previous sample at the soonest, when the
  // update of that sample has just been written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < BANDS; b++) begin
          state_i[c][b] <= '0;
          state_q[c][b] <= '0;
        end
      end
    end else if (second_valid) begin
      for (int b = 0; b < BANDS; b++) begin
        state_i[second_channel][b] <= next_i[b];
        state_q[second_channel][b] <= next_q[b];
      end
    end
  end

  // STORE WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_we <= '0;
      store_addr <= '0;
      store_word <= '0;
    end else begin
      for (int c = 0; c < 4; c++)
        store_we[c] <= second_valid && second_store && second_channel == c[1:0];
      store_addr <= second_index;
      for (int b = 0; b < BANDS; b++)
        store_word[16*b +: 16] <= {out_q[b], out_i[b]};
    end
  end

  // A pair never arrives to a full queue.
  assert property (@(posedge clk) disable iff (!rst_n) smp_valid |-> queue_count != 3'(QUEUE_DEPTH) || issue_done);

endmodule
