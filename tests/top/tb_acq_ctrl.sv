// Unit testbench of the acquisition control against a cycle model of the strobe rules.
module tb_acq_ctrl;
  import tfm_pkg::*;

  localparam int RELEASE_CYCLES = WINDOWS + RELEASE_EXTRA;
  localparam int DONE_DELAY = WINDOWS + 30;      // compute start to cmp_done
  localparam int TAIL_DELAY = 15;                // cmp_done to the following readout's last beat
  localparam int PASS_CYCLES = 1030;             // readout-only start to its last beat

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_n_sync;
  logic fire = 1'b0;
  logic [7:0] gate = '0;
  logic [7:0] probe_offset = '0;
  logic [2:0] cap_pair = '0;
  logic window_open;
  logic [7:0] window_index;
  logic cmp_start;
  logic [3:0] cmp_element;
  logic [TX_DELAY_W-1:0] cmp_tx_adjust;
  logic cmp_first;
  logic cmp_last;
  logic cmp_busy;
  logic cmp_done = 1'b0;
  logic ro_only_start;
  logic ro_zero;
  logic ro_done = 1'b0;
  logic status_write = 1'b0;
  logic drop_count_write = 1'b0;
  logic clear_dropped = 1'b0;
  logic [3:0] firing;
  logic dropped;
  logic acquiring;
  logic [15:0] drop_count;

  reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rst_n_sync(rst_n_sync)
  );

  tfm_acq_ctrl dut (
    .clk(clk),
    .rst_n(rst_n_sync),
    .fire(fire),
    .gate(gate),
    .probe_offset(probe_offset),
    .cap_pair(cap_pair),
    .window_open(window_open),
    .window_index(window_index),
    .cmp_start(cmp_start),
    .cmp_element(cmp_element),
    .cmp_tx_adjust(cmp_tx_adjust),
    .cmp_first(cmp_first),
    .cmp_last(cmp_last),
    .cmp_busy(cmp_busy),
    .cmp_done(cmp_done),
    .ro_only_start(ro_only_start),
    .ro_zero(ro_zero),
    .ro_done(ro_done),
    .status_write(status_write),
    .drop_count_write(drop_count_write),
    .clear_dropped(clear_dropped),
    .firing(firing),
    .dropped(dropped),
    .acquiring(acquiring),
    .drop_count(drop_count)
  );

  always #4 clk = ~clk;

  // CYCLE COUNT AND ADC PAIR
  // cycle is the number of the cycle that the last rising edge started.
  int cycle = 0;
  logic pair_load = 1'b0;
  logic [2:0] pair_value = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pair_load) begin
      cap_pair <= pair_value;
    end else begin
      cap_pair <= cap_pair + 3'd1;
    end
  end

  // Pair held in the capture register in a later cycle, with no jump between
  function automatic int pair_at(int target);
    return (int'(cap_pair) + target - cycle) % 8;
  endfunction

  // COMPUTE AND READOUT STAND-IN
  int done_at = -1;
  int readout_done_at = -1;
  int readout_stall = 0;
  logic compute_running = 1'b0;

  assign cmp_busy = cmp_start | compute_running;

  // RESULTS
  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // MODEL STATE
  typedef struct {
    int strobe;
    int window;
    int element;
    int adjust;
    bit first;
    bit last;
    int frame;
  } record_t;

  bit pending;
  record_t record;
  int release_at;
  int running_frame;
  int firing_index;
  bit frame_any;
  int open_frame;
  int frames_read;
  bit readout_active;
  int drops;
  bit drop_flag;
  localparam int MODEL_FRAMES = 1024;
  int accepted_in[MODEL_FRAMES];
  int done_in[MODEL_FRAMES];
  bit last_accepted[MODEL_FRAMES];
  bit readout_issued[MODEL_FRAMES];

  // Observed events, for the directed checks
  int last_window_start = -1;
  int last_compute_start = -1;
  int last_readout_start = -1;
  bit last_readout_zero;
  int accepted_total = 0;
  int readout_starts = 0;
  int readout_zero_starts = 0;

  task automatic model_reset();
    pending = 0;
    release_at = -1000000;
    running_frame = -1;
    firing_index = 0;
    frame_any = 0;
    open_frame = 0;
    frames_read = 0;
    readout_active = 0;
    drops = 0;
    drop_flag = 0;
    for (int i = 0; i < MODEL_FRAMES; i++) begin
      accepted_in[i] = 0;
      done_in[i] = 0;
      last_accepted[i] = 0;
      readout_issued[i] = 0;
    end
  endtask

  initial model_reset();

  // MODEL AND COMPARISON
  // Runs on the values of the cycle that ends at this edge.
  logic fire_last = 1'b0;
  logic reset_done_last = 1'b0;
  logic [7:0] gate_last = '0;
  logic [7:0] offset_last = '0;
  logic window_open_last = 1'b0;

  always @(posedge clk) begin
    int c;
    bit strobe;
    bit accept;
    int lead;
    int w;
    bit expect_open;
    int expect_index;
    bit expect_start;
    bit expect_readout;
    int head;
    c = cycle;
    strobe = fire_last & reset_done_last;
    accept = 0;
    w = 0;

    if (!rst_n_sync) begin
      model_reset();
      check(!window_open && !cmp_start && !ro_only_start && firing == 0 && drop_count == 0 && !dropped && !acquiring,
            "outputs idle in reset");
    end else begin
      // ACCEPTANCE
      if (strobe) begin
        lead = 8 * int'(gate_last) + (8 - int'(cap_pair)) % 8;
        w = c + lead;
        accept = !pending && release_at <= w && (open_frame - frames_read) < 255;
      end

      // EXPECTED OUTPUTS
      expect_open = (pending && record.window <= c && c <= record.window + WINDOW_CYCLES - 1) || (accept && w == c);
      expect_index = pending ? (c - record.window) / 8 : 0;
      expect_start = pending && c >= record.window + WINDOW_CYCLES + STORE_GAP && frames_read == record.frame;
      head = frames_read;
      expect_readout = head < open_frame && !readout_active && !last_accepted[head] && !readout_issued[head]
                       && done_in[head] == accepted_in[head] && !(pending && record.frame == head);

      check(window_open == expect_open, $sformatf("window_open %0b, expected %0b", window_open, expect_open));
      if (expect_open && window_open) begin
        check(int'(window_index) == expect_index, $sformatf("window_index %0d, expected %0d", window_index, expect_index));
      end
      check(cmp_start == expect_start, $sformatf("cmp_start %0b, expected %0b", cmp_start, expect_start));
      if (expect_start && cmp_start) begin
        check(int'(cmp_element) == record.element, $sformatf("cmp_element %0d, expected %0d", cmp_element, record.element));
        check(int'(cmp_tx_adjust) == record.adjust, $sformatf("cmp_tx_adjust %0d, expected %0d", cmp_tx_adjust, record.adjust));
        check(cmp_first == record.first, "cmp_first");
        check(cmp_last == record.last, "cmp_last");
      end
      check(ro_only_start == expect_readout, $sformatf("ro_only_start %0b, expected %0b", ro_only_start, expect_readout));
      if (expect_readout && ro_only_start) begin
        check(ro_zero == (accepted_in[head] == 0), "ro_zero");
      end
      check(int'(firing) == firing_index, $sformatf("firing %0d, expected %0d", firing, firing_index));
      check(int'(drop_count) == drops, $sformatf("drop_count %0d, expected %0d", drop_count, drops));
      check(dropped == drop_flag, "dropped");
      check(acquiring == (pending && c >= record.strobe + 2 && c <= record.window + WINDOW_CYCLES - 1), "acquiring");

      // OBSERVED EVENTS
      if (window_open && !window_open_last) begin
        last_window_start = c;
      end
      if (cmp_start) begin
        last_compute_start = c;
      end
      if (ro_only_start) begin
        last_readout_start = c;
        last_readout_zero = ro_zero;
        readout_starts++;
        readout_zero_starts += ro_zero;
      end

      // MODEL UPDATE
      if (expect_start) begin
        pending = 0;
        release_at = c + RELEASE_CYCLES;
        running_frame = record.frame;
        if (record.last) begin
          readout_active = 1;
        end
      end
      if (expect_readout) begin
        readout_issued[head] = 1;
        readout_active = 1;
      end
      if (ro_done) begin
        frames_read++;
        readout_active = 0;
      end
      if (cmp_done) begin
        done_in[running_frame] = done_in[running_frame] + 1;
      end
      if (strobe) begin
        if (accept) begin
          pending = 1;
          record.strobe = c - 1;
          record.window = w;
          record.element = firing_index;
          record.adjust = 2 * (int'(gate_last) + int'(offset_last));
          record.first = !frame_any;
          record.last = firing_index == 15;
          record.frame = open_frame;
          accepted_in[open_frame] = accepted_in[open_frame] + 1;
          frame_any = 1;
          accepted_total++;
          if (firing_index == 15) begin
            last_accepted[open_frame] = 1;
          end
        end
        if (firing_index == 15) begin
          open_frame++;
          frame_any = 0;
        end
        firing_index = (firing_index + 1) % 16;
      end
      if (drop_count_write) begin
        drops = 0;
      end
      if (status_write && clear_dropped) begin
        drop_flag = 0;
      end
      if (strobe && !accept) begin
        drops = drops < 65535 ? drops + 1 : drops;
        drop_flag = 1;
      end
    end

    fire_last <= fire;
    reset_done_last <= rst_n_sync;
    gate_last <= gate;
    offset_last <= probe_offset;
    window_open_last <= window_open;
  end

  // STAND-IN RESPONSES
  always @(posedge clk) begin
    if (!rst_n_sync) begin
      done_at <= -1;
      readout_done_at <= -1;
      compute_running <= 1'b0;
    end else begin
      if (cmp_start) begin
        compute_running <= 1'b1;
      end else if (cmp_done) begin
        compute_running <= 1'b0;
      end
      if (cmp_start) begin
        done_at <= cycle + DONE_DELAY;
        if (cmp_last) begin
          readout_done_at <= cycle + DONE_DELAY + TAIL_DELAY + readout_stall;
        end
      end
      if (ro_only_start) begin
        readout_done_at <= cycle + PASS_CYCLES + readout_stall;
      end
    end
  end

  always @(negedge clk) begin
    cmp_done <= rst_n_sync && cycle == done_at;
    ro_done <= rst_n_sync && cycle == readout_done_at;
  end

  // STIMULUS
  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic strobe_at(input int target);
    wait_cycle(target);
    fire = 1'b1;
    @(negedge clk);
    fire = 1'b0;
  endtask

  task automatic wait_compute_start(output int start);
    int previous;
    previous = last_compute_start;
    while (last_compute_start == previous) begin
      @(negedge clk);
    end
    start = last_compute_start;
  endtask

  task automatic wait_idle();
    while (pending || readout_active || frames_read < open_frame || (running_frame >= 0 && done_in[running_frame] < accepted_in[running_frame])
           || cycle < release_at) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic jump_pair(input logic [2:0] value);
    @(negedge clk);
    pair_load = 1'b1;
    pair_value = value;
    @(negedge clk);
    pair_load = 1'b0;
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Strobes the next firing one cycle before its earliest accepted cycle
  // and at it, after a SYNC-like jump of the pair phase during compute.
  task automatic earliest_pair(input int gate_value, input int phase, input bit both, inout int start);
    int release_cycle;
    int window_cycle;
    int earliest;
    int drops_before;
    int accepted_before;
    gate = 8'(gate_value);
    wait_cycle(start + 1);
    jump_pair(3'(phase));
    release_cycle = start + RELEASE_CYCLES;
    window_cycle = release_cycle;
    while (pair_at(window_cycle) != 0) begin
      window_cycle++;
    end
    earliest = window_cycle - 8 * gate_value - 8;
    drops_before = drops;
    accepted_before = accepted_total;
    check(cycle < earliest - 1, "strobe cycle still ahead");
    if (both) begin
      strobe_at(earliest - 1);
    end
    strobe_at(earliest);
    @(negedge clk);
    check(drops == drops_before + int'(both), $sformatf("gate %0d phase %0d: strobe one cycle early is dropped", gate_value, phase));
    check(accepted_total == accepted_before + 1, $sformatf("gate %0d phase %0d: earliest strobe is accepted", gate_value, phase));
    wait_cycle(window_cycle + 2);
    check(last_window_start == window_cycle, $sformatf("gate %0d phase %0d: window at %0d, expected %0d",
                                                       gate_value, phase, last_window_start, window_cycle));
    wait_compute_start(start);
  endtask

  // Accepts a firing from idle and drops strobes in its window up to an index
  task automatic accept_then_drop(input int index);
    wait_idle();
    strobe_at(cycle + 3);
    @(negedge clk);
    while (int'(firing) != index) begin
      strobe_at(cycle + 1);
      @(negedge clk);
    end
  endtask

  int start;
  int expected_window;
  int first_strobe;
  int accepted_before;
  int readouts_before;
  int zeros_before;

  initial begin
    // RESET, THEN A STROBE IN THE FIRST CYCLE AFTER IT
    gate = 8'd3;
    probe_offset = 8'd5;
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(posedge rst_n_sync);
    @(negedge clk);
    first_strobe = cycle;
    fire = 1'b1;
    @(negedge clk);
    fire = 1'b0;
    expected_window = first_strobe + 1 + 24;
    while (pair_at(expected_window) != 0) begin
      expected_window++;
    end
    gate = 8'd40;
    wait_cycle(expected_window + 2);
    check(accepted_total == 1, "strobe in the first cycle after reset is accepted");
    check(last_window_start == expected_window, "window of the first strobe after reset");

    // DROPS WHILE ACQUIRING AND WAITING
    // Firing 0 keeps its element and settings although 1 to 3 are dropped.
    strobe_at(expected_window + 100);
    strobe_at(expected_window + 2060);
    wait_compute_start(start);
    check(start == expected_window + 2064, "compute starts 2,064 cycles after the window opens");
    check(cmp_element == 4'd0 && cmp_tx_adjust == 10'd16 && cmp_first && !cmp_last, "record of firing 0 after drops");
    strobe_at(start);
    @(negedge clk);
    check(drops == 3, "strobes in window, gap and compute start are dropped");

    // EARLIEST ACCEPTED STROBE AT SEVERAL GATES AND PHASES
    // Eight pairs of strobes take firings 4 to 3 of the next frame, and
    // firing 15 is the accepted one of its pair.
    earliest_pair(0, 3, 1, start);
    earliest_pair(1, 0, 1, start);
    earliest_pair(7, 5, 1, start);
    earliest_pair(85, 1, 1, start);
    earliest_pair(255, 6, 1, start);
    earliest_pair(2, 7, 1, start);
    check(cmp_element == 4'd15 && cmp_last, "firing 15 accepted, readout follows its compute");
    earliest_pair(0, 2, 1, start);
    check(cmp_element == 4'd1 && cmp_first, "firing 1 is the first of the next frame");
    earliest_pair(16, 4, 0, start);
    earliest_pair(3, 1, 0, start);

    // FIRING 15 DROPPED WHILE FIRING 14 ACQUIRES
    gate = 8'd0;
    accept_then_drop(14);
    wait_compute_start(start);
    readouts_before = readout_starts;
    strobe_at(start + RELEASE_CYCLES);
    strobe_at(cycle + 5);
    check(acquiring, "firing 14 acquires when strobe 15 comes");
    wait_compute_start(start);
    check(cmp_element == 4'd14 && readout_starts == readouts_before, "no pass before the compute of firing 14");
    wait_cycle(start + DONE_DELAY + 3);
    check(readout_starts == readouts_before + 1 && !last_readout_zero, "readout-only pass for firing 15 dropped");
    check(last_readout_start == start + DONE_DELAY + 1, "pass starts in the cycle after cmp_done of firing 14");
    wait_idle();

    // FIRING 15 DROPPED WITH NO FIRING PENDING
    accept_then_drop(14);
    wait_compute_start(start);
    earliest_pair(0, 0, 0, start);
    strobe_at(start + DONE_DELAY + 1);
    @(negedge clk);
    check(drops > 0 && int'(firing) == 0, "strobe 15 before the release is dropped");
    @(negedge clk);
    check(last_readout_start == start + DONE_DELAY + 3, "pass starts at once");
    wait_idle();

    // A FRAME WITH NO ACCEPTED FIRING
    // Firing 0 is accepted and the next 31 strobes, in consecutive cycles,
    // are dropped, so a non-zero pass and a zero pass follow its compute.
    readouts_before = readout_starts;
    zeros_before = readout_zero_starts;
    gate = 8'd10;
    accept_then_drop(0);
    check(readout_starts == readouts_before, "no pass before the frame's compute");
    for (int i = 0; i < 16; i++) begin
      strobe_at(cycle + 1);
    end
    wait_compute_start(start);
    earliest_pair(0, 5, 0, start);
    wait_idle();
    check(readout_starts == readouts_before + 2 && readout_zero_starts == zeros_before + 1, "zero pass for a frame with no accepted firing");

    // READOUT STALL AT A FRAME BOUNDARY
    readout_stall = 4000;
    accept_then_drop(15);
    wait_compute_start(start);
    earliest_pair(0, 0, 0, start);
    check(cmp_last, "firing 15 accepted before the stall");
    accepted_before = accepted_total;
    earliest_pair(4, 3, 0, start);
    check(accepted_total == accepted_before + 1 && cmp_first, "first firing of the frame after the stall");
    check(start == readout_done_at + 1, "its compute follows the stalled readout");
    readout_stall = 0;
    wait_idle();

    // DROP COUNT AND STATUS CLEARS IN THE CYCLE OF A DROP
    strobe_at(cycle + 3);
    strobe_at(cycle + 10);
    wait_cycle(cycle + 5);
    fire = 1'b1;
    @(negedge clk);
    fire = 1'b0;
    drop_count_write = 1'b1;
    status_write = 1'b1;
    clear_dropped = 1'b1;
    @(negedge clk);
    drop_count_write = 1'b0;
    status_write = 1'b0;
    clear_dropped = 1'b0;
    @(negedge clk);
    check(drop_count == 16'd1 && dropped, "a drop in the cycle of a clear is counted after it");
    status_write = 1'b1;
    clear_dropped = 1'b1;
    @(negedge clk);
    status_write = 1'b0;
    clear_dropped = 1'b0;
    @(negedge clk);
    check(!dropped && drop_count == 16'd1, "STATUS.dropped cleared by a write of 1");

    // RESET IN MID-TRAFFIC
    wait_compute_start(start);
    wait_cycle(start + 50);
    apply_reset(5);
    @(posedge rst_n_sync);
    @(negedge clk);
    accepted_before = accepted_total;
    gate = 8'd0;
    fire = 1'b1;
    @(negedge clk);
    fire = 1'b0;
    @(negedge clk);
    check(accepted_total == accepted_before + 1 && firing == 4'd1 && drop_count == 16'd0,
          "strobe in the first cycle after a reset in mid-traffic");
    wait_compute_start(start);
    check(cmp_element == 4'd0 && cmp_first && !cmp_last, "first firing after reset is firing 0 and writes");
    wait_idle();

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("tb_acq_ctrl failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout at cycle %0d", cycle);
    $display("0 passed, 1 failed");
    $error("tb_acq_ctrl timed out");
    $finish;
  end

endmodule
