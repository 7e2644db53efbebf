// Image readout: envelope, depth gain and the image stream.
module tfm_readout
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic follow_start,                    // compute start of the frame's last firing
  input  logic only_start,                      // readout-only pass
  input  logic zero,                            // with only_start: zero amplitudes
  input  logic write_next,                      // accumulator presents a write next cycle
  input  logic access_next,                     // accumulator presents an access next cycle
  output logic read_next,                       // readout presents a read next cycle
  output logic [8:0] read_word,
  input  logic [3:0][63:0] img_mem_rdata,
  input  logic [31:0][31:0] gain_table,
  output logic img_valid,
  output logic img_last,
  output logic [63:0] img_data,
  input  logic img_ready,
  output logic ro_busy,
  output logic ro_done
);

  // Beats in flight from a read decision to the transfer of its second beat, at one beat per cycle.
  // A read starts only when both of its beats have room. The decision reads the reservation as
  // registered, before the transfer of its own cycle is known, so that img_ready stays out of it.
  // The queue holds one beat more to make up for that.
  localparam int CAPACITY = 7;
  localparam int DEPTH = CAPACITY - 1;

  // PASS CONTROL
  logic start;
  logic active_q;
  logic zero_q;
  logic [9:0] written_q;                        // words whose write has been presented
  logic [9:0] next_word_q;
  logic [2:0] reserved_q;                       // beats read and not yet transferred
  logic transfer;
  logic issue;
  logic [2:0] issue_q;
  logic [2:0][8:0] issue_word_q;

  assign start = follow_start || only_start;
  assign transfer = img_valid && img_ready;
  assign ro_done = transfer && img_last;
  assign issue = active_q
              && !next_word_q[9]
              && next_word_q < written_q
              && !access_next
              && !issue_q[0]
              && reserved_q <= 3'(CAPACITY - 2);
  assign read_next = issue && !zero_q;
  assign read_word = next_word_q[8:0];
  assign ro_busy = active_q || start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      zero_q <= 1'b0;
      written_q <= '0;
      next_word_q <= '0;
      reserved_q <= '0;
      issue_q <= '0;
      issue_word_q <= '0;
    end else begin
      if (start)
        active_q <= 1'b1;
      else if (ro_done)
        active_q <= 1'b0;
      if (start)
        zero_q <= only_start && zero;
      if (only_start)
        written_q <= 10'd512;
      else if (follow_start)
        written_q <= '0;
      else if (write_next)
        written_q <= written_q + 10'd1;
      if (start)
        next_word_q <= '0;
      else if (issue)
        next_word_q <= next_word_q + 10'd1;
      reserved_q <= reserved_q - 3'(transfer) + (issue ? 3'd2 : 3'd0);
      issue_q <= {issue_q[1:0], issue};
      issue_word_q <= {issue_word_q[1:0], next_word_q[8:0]};
    end
  end

  // ENVELOPE
  // Read data is in the SRAM wrapper's register two cycles after the read is presented.
  // The even pixel's envelopes are taken from it at once and the odd pixel's half is kept
  // for the next cycle, so that four envelope units serve both beats.
  logic [127:0] odd_half_q;
  logic [3:0][15:0] envelope;
  logic [3:0][15:0] envelope_q;
  logic [31:0] gain_q;
  logic envelope_valid_q;
  logic envelope_last_q;
  logic half_q;                                 // envelope_q holds the odd pixel

  for (genvar b = 0; b < 4; b++) begin : g_envelope
    logic [31:0] pixel_word;

    assign pixel_word = issue_q[2] ? img_mem_rdata[b][31:0] : odd_half_q[32 * b +: 32];

    tfm_envelope u_envelope (
      .in_i(pixel_word[15:0]),
      .in_q(pixel_word[31:16]),
      .envelope(envelope[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_half_q <= '0;
      envelope_q <= '0;
      gain_q <= '0;
      envelope_valid_q <= 1'b0;
      envelope_last_q <= 1'b0;
      half_q <= 1'b0;
    end else begin
      if (issue_q[2]) begin
        for (int b = 0; b < 4; b++)
          odd_half_q[32 * b +: 32] <= img_mem_rdata[b][63:32];
        gain_q <= gain_table[issue_word_q[2][8:4]];
        envelope_last_q <= &issue_word_q[2];
      end
      if (issue_q[2] || (envelope_valid_q && !half_q))
        envelope_q <= envelope;
      if (issue_q[2])
        envelope_valid_q <= 1'b1;
      else if (half_q)
        envelope_valid_q <= 1'b0;
      if (issue_q[2])
        half_q <= 1'b0;
      else if (envelope_valid_q)
        half_q <= !half_q;
    end
  end

  // GAIN
  logic [63:0] beat;
  logic beat_last;

  for (genvar b = 0; b < 4; b++) begin : g_gain
    logic [23:0] product;

    assign product = 24'(envelope_q[b]) * 24'(gain_q[8 * b +: 8]);
    assign beat[16 * b +: 16] = zero_q ? '0 : |product[23:20] ? 16'hFFFF : 16'(product >> 4);
  end

  assign beat_last = envelope_last_q && half_q;

  // OUTPUT QUEUE
  // Every beat is written into the slot at the tail, which is free whenever a beat arrives, and the
  // tail moves on only when the beat does not go straight to the output register. img_ready then
  // reaches the pointers and the output register alone. Slots are selected by comparison, because
  // DEPTH is not a power of two and an index past the end would leave the read undefined.
  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0][64:0] queue_q;
  logic [INDEX_W-1:0] head_q;
  logic [INDEX_W-1:0] tail_q;
  logic [$clog2(DEPTH+1)-1:0] count_q;
  logic [64:0] head_entry;
  logic load;
  logic bypass;
  logic push;
  logic pop;

  assign load = !img_valid || img_ready;
  assign pop = load && count_q != '0;
  assign bypass = load && count_q == '0 && envelope_valid_q;
  assign push = envelope_valid_q && !bypass;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++)
      if (head_q == INDEX_W'(i))
        head_entry = queue_q[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      img_valid <= 1'b0;
      img_last <= 1'b0;
      img_data <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++)
        if (envelope_valid_q && tail_q == INDEX_W'(i))
          queue_q[i] <= {beat_last, beat};
      if (push)
        tail_q <= tail_q == INDEX_W'(DEPTH - 1) ? '0 : tail_q + 1'b1;
      if (pop)
        head_q <= head_q == INDEX_W'(DEPTH - 1) ? '0 : head_q + 1'b1;
      count_q <= count_q + push - pop;
      if (load) begin
        img_valid <= pop || bypass;
        if (pop)
          {img_last, img_data} <= head_entry;
        else if (bypass)
          {img_last, img_data} <= {beat_last, beat};
      end
    end
  end

endmodule
