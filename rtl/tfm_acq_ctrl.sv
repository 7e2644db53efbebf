// Firing strobes, acquisition windows, compute and readout starts.
module tfm_acq_ctrl
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // STROBE AND SETTINGS
  input  logic fire,
  input  logic [7:0] gate,
  input  logic [7:0] probe_offset,
  input  logic [2:0] cap_pair,

  // WINDOW
  output logic window_open,                  // the capture register holds a window sample
  output logic [7:0] window_index,           // its sample number

  // COMPUTE CONTROL
  output logic cmp_start,
  output logic [3:0] cmp_element,
  output logic [TX_DELAY_W-1:0] cmp_tx_adjust,
  output logic cmp_first,
  output logic cmp_last,
  input  logic cmp_busy,
  input  logic cmp_done,
  output logic ro_only_start,
  output logic ro_zero,
  input  logic ro_done,

  // STATUS
  input  logic status_write,
  input  logic drop_count_write,
  input  logic clear_dropped,                // STATUS write data bit 0
  output logic [3:0] firing,
  output logic dropped,
  output logic acquiring,
  output logic [15:0] drop_count
);

  localparam int RELEASE_CYCLES = WINDOWS + RELEASE_EXTRA;
  localparam int RELEASE_W = $clog2(RELEASE_CYCLES + 1);
  localparam logic signed [12:0] WINDOW_END = 13'(WINDOW_CYCLES);
  localparam logic signed [12:0] DUE_OFFSET = 13'(WINDOW_CYCLES + STORE_GAP - 1);

  // STROBE REGISTERS
  // GATE and PROBE_OFFSET are sampled with fire, so a write that takes
  // effect in the cycle after the strobe does not reach that firing.
  logic strobe;
  logic [7:0] strobe_gate;
  logic [7:0] strobe_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      strobe_gate <= '0;
      strobe_offset <= '0;
    end else begin
      strobe <= fire;
      strobe_gate <= gate;
      strobe_offset <= probe_offset;
    end
  end

  // STATE
  logic acq_valid;                           // record held from acceptance to compute start
  logic signed [12:0] acq_offset;            // cycle less the window's first cycle
  logic [3:0] acq_element;
  logic [8:0] acq_offset_sum;                // G + O of the firing
  logic acq_first;
  logic acq_last;
  logic [7:0] acq_frame;
  logic [RELEASE_W-1:0] release_count;       // cycles until the element SRAMs are released
  logic frame_accepted;                      // the open frame has an accepted firing
  logic [7:0] open_frame;                    // frame numbers modulo 256
  logic [7:0] read_frame;                    // oldest frame not yet read out
  logic head_computed;                       // read_frame has had a compute
  logic readout_active;

  // ACCEPTANCE
  // The window would open lead cycles after this one: the gate plus the
  // distance to the next pair 0, the strobe being one cycle back.
  logic [10:0] lead;
  logic frames_full;
  logic accept;
  logic drop;
  logic frame_end;
  logic frame_advance;

  assign lead = {strobe_gate, 3'(3'd0 - cap_pair)};

  // With 255 ended frames waiting for readout every strobe is dropped, and a
  // frame that ends then gets no pass of its own, so the numbers never wrap.
  assign frames_full = 8'(open_frame - read_frame) == 8'hFF;
  assign accept = strobe & ~acq_valid & (release_count <= RELEASE_W'(lead)) & ~frames_full;
  assign drop = strobe & ~accept;
  assign frame_end = strobe & (firing == 4'd15);
  assign frame_advance = frame_end & ~frames_full;

  // SCHEDULE
  logic acq_due;
  logic [7:0] read_frame_next;
  logic [7:0] open_frame_next;
  logic start_compute;
  logic readout_next;
  logic compute_next;
  logic record_next;
  logic head_computed_next;
  logic start_readout;

  assign acq_due = acq_valid & (acq_offset == DUE_OFFSET);
  assign read_frame_next = read_frame + 8'(ro_done);
  assign open_frame_next = open_frame + 8'(frame_advance);

  // Earlier frames must be read out before this firing computes
  assign start_compute = acq_due & (acq_frame == read_frame_next);

  // A readout-only pass waits for every firing of its frame and for the
  // readout before it
  assign readout_next = (readout_active & ~ro_done) | (start_compute & acq_last);
  assign compute_next = (cmp_busy & ~cmp_done) | start_compute;
  assign record_next = (acq_valid & (acq_frame == read_frame_next)) | (accept & (open_frame == read_frame_next));
  assign head_computed_next = (head_computed & ~ro_done) | start_compute;
  assign start_readout = (read_frame_next != open_frame_next) & ~readout_next & ~compute_next & ~record_next;

  // WINDOW
  assign window_open = (acq_valid & (acq_offset >= 13'sd0) & (acq_offset < WINDOW_END)) | (accept & (lead == '0));
  assign window_index = acq_offset[10:3];

  // ACQUISITION
  // The offset is cleared when the record leaves, so that a window opening in
  // the acceptance cycle starts at index 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_valid <= 1'b0;
      acq_offset <= '0;
    end else if (accept) begin
      acq_valid <= 1'b1;
      acq_offset <= 13'sd1 - $signed({2'b00, lead});
    end else if (start_compute) begin
      acq_valid <= 1'b0;
      acq_offset <= '0;
    end else if (acq_valid & ~acq_due) begin
      acq_offset <= acq_offset + 13'sd1;
    end
  end

  // FIRING RECORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_element <= '0;
      acq_offset_sum <= '0;
      acq_first <= 1'b0;
      acq_last <= 1'b0;
      acq_frame <= '0;
    end else if (accept) begin
      acq_element <= firing;
      acq_offset_sum <= 9'(strobe_gate) + 9'(strobe_offset);
      acq_first <= ~frame_accepted;
      acq_last <= firing == 4'd15;
      acq_frame <= open_frame;
    end
  end

  // COMPUTE START
  // The compute latches the record in its start cycle, and the next firing is
  // accepted 41 cycles later at the soonest, so the record is not copied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_start <= 1'b0;
    end else begin
      cmp_start <= start_compute;
    end
  end

  assign cmp_element = acq_element;
  assign cmp_tx_adjust = {acq_offset_sum, 1'b0};
  assign cmp_first = acq_first;
  assign cmp_last = acq_last;

  // ELEMENT SRAM RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (start_compute) begin
      release_count <= RELEASE_W'(RELEASE_CYCLES);
    end else if (release_count != '0) begin
      release_count <= release_count - 1'b1;
    end
  end

  // FRAME BOOKKEEPING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firing <= '0;
      frame_accepted <= 1'b0;
      open_frame <= '0;
      read_frame <= '0;
      head_computed <= 1'b0;
    end else begin
      if (strobe) begin
        firing <= firing + 4'd1;
      end
      if (frame_end) begin
        frame_accepted <= 1'b0;
      end else if (accept) begin
        frame_accepted <= 1'b1;
      end
      open_frame <= open_frame_next;
      read_frame <= read_frame_next;
      head_computed <= head_computed_next;
    end
  end

  // READOUT-ONLY PASS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_only_start <= 1'b0;
      ro_zero <= 1'b0;
      readout_active <= 1'b0;
    end else begin
      ro_only_start <= start_readout;
      readout_active <= readout_next | start_readout;
      if (start_readout) begin
        ro_zero <= ~head_computed_next;
      end
    end
  end

  // DROPS
  // A drop in the cycle of a clearing write wins, and is counted after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      drop_count <= '0;
    end else begin
      if (drop) begin
        dropped <= 1'b1;
      end else if (status_write & clear_dropped) begin
        dropped <= 1'b0;
      end
      if (drop_count_write) begin
        drop_count <= 16'(drop);
      end else if (drop & (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  assign acquiring = acq_valid & (acq_offset < WINDOW_END);

endmodule
