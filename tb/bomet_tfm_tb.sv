// Self-checking top-level testbench of bomet_tfm, played from the reference model's case files.
module bomet_tfm_tb;

  // CASE FILES
  // Every run reads CASES/TEST.cmd.hex (commands in cycle order) and
  // CASES/TEST.beats.hex (expected image beats), written by the case
  // generator. Cycle c starts at rising edge c of clk, counted from time 0.
  localparam int MAX_COMMANDS = 16384;
  localparam int MAX_BEATS = 16384;
  localparam int FRAME_BEATS = 1024;

  localparam logic [7:0] OP_HEADER = 8'd1;
  localparam logic [7:0] OP_WRITE = 8'd2;
  localparam logic [7:0] OP_READ = 8'd3;
  localparam logic [7:0] OP_FIRE = 8'd4;
  localparam logic [7:0] OP_READY = 8'd5;
  localparam logic [7:0] OP_RESET = 8'd6;
  localparam logic [7:0] OP_MEASURE = 8'd7;
  localparam logic [7:0] OP_DEADLINE = 8'd8;
  localparam logic [7:0] OP_VALID = 8'd9;
  localparam logic [7:0] OP_END = 8'd10;
  localparam logic [31:0] NO_ACK = 32'hFFFF_FFFF;

  logic [159:0] commands [MAX_COMMANDS];
  logic [63:0]  beats [MAX_BEATS];
  string        test_name;
  string        case_dir;
  real          period_ns;

  // DUT
  logic        clk;
  logic        rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        fire;
  logic        img_valid;
  logic        img_last;
  logic [63:0] img_data;
  logic        img_ready;
  logic [15:0] ain;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  bomet_tfm dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .fire      (fire),
    .img_valid (img_valid),
    .img_last  (img_last),
    .img_data  (img_data),
    .img_ready (img_ready),
    .ain       (ain),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // BENCH STATE
  int          cycle;
  int          errors;
  int          reported;
  int          report_limit;         // errors printed in full
  int          command_count;
  int          next_command;
  int          expected_beats;
  int          lanes;
  int          frame_limit;
  bit          finished;
  bit          end_seen;
  int          end_cycle;
  int          watchdog;

  int          beat_index;          // next expected beat
  int          beats_received;
  bit          held_beat;           // a beat was offered and not taken in the last cycle
  logic [63:0] held_data;
  logic        held_last;

  bit          master_busy;
  bit          master_write;
  int          master_ack;
  logic [31:0] master_expected;
  logic [31:0] master_mask;
  logic [11:0] master_addr;

  int          reset_assert;
  int          reset_release;
  int          reset_skip;

  int          ready_mode;
  logic [31:0] ready_state;
  int          ready_percent;
  int          seed_override;

  bit          fire_next;
  int          measure_start [4];    // first strobe of a measured frame, -1 when free
  int          measure_end_beat [4];
  int          measure_least [4];    // fewest frame cycles that the model allows
  bit          measure_figure [4];
  int          measure_count;
  int          worst_frame;
  int          worst_figure;
  int          done_cycles;
  int          valid_check_cycle;
  logic        valid_check_value;
  int          deadline_cycle;
  int          deadline_beats;
  bit          deadline_assumed;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (reported < report_limit) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      reported++;
    end
  endfunction

  function automatic void finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (beats_received != expected_beats)
        fail($sformatf("received %0d image beats, expected %0d", beats_received, expected_beats));
      if (worst_figure > 0) begin
        $display("FIGURE frame_cycles %0d", worst_figure);
        $display("FIGURE lanes %0d", lanes);
      end
      if (measure_count > 0)
        $display("longest frame %0d cycles, limit %0d", worst_frame, frame_limit);
      $display("run %s: %0d cycles, %0d beats, %0d errors", test_name, cycle, beats_received, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    $display("clock period %0.3f ns", period_ns);
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // POWER-ON RESET
  // A falling edge at 1 ns resets every flop before the first clock edge,
  // whatever state the simulation starts from.
  initial begin
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
  end

  // START
  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    fire = 1'b0;
    img_ready = 1'b1;
    ain = 16'd0;
    scan_en = 1'b0;
    scan_in = 12'd0;
    cycle = -1;
    errors = 0;
    reported = 0;
    next_command = 0;
    finished = 1'b0;
    end_seen = 1'b0;
    end_cycle = 0;
    watchdog = 4000000;
    beat_index = 0;
    beats_received = 0;
    held_beat = 1'b0;
    master_busy = 1'b0;
    reset_assert = 0;
    reset_release = -1;
    reset_skip = -1;
    ready_mode = 1;
    ready_state = 32'd1;
    ready_percent = 100;
    fire_next = 1'b0;
    for (int i = 0; i < 4; i++)
      measure_start[i] = -1;
    measure_count = 0;
    worst_frame = 0;
    worst_figure = 0;
    done_cycles = 0;
    valid_check_cycle = -1;
    deadline_cycle = -1;
    for (int i = 0; i < MAX_COMMANDS; i++)
      commands[i] = 160'd0;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("report=%d", report_limit))
      report_limit = 20;
    if (!$value$plusargs("seed=%d", seed_override))
      seed_override = 0;
    $readmemh({case_dir, "/", test_name, ".cmd.hex"}, commands);
    $readmemh({case_dir, "/", test_name, ".beats.hex"}, beats);
    if (commands[0][159:152] !== OP_HEADER) begin
      $display("case file %s/%s.cmd.hex missing or without header", case_dir, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    lanes = int'(commands[0][95:64]);
    expected_beats = int'(commands[0][63:32]);
    frame_limit = int'(commands[0][31:0]);
    command_count = int'(commands[0][127:96]);
    next_command = 1;
    $display("run %s: %0d commands, %0d beats, model at LANES %0d", test_name, command_count, expected_beats, lanes);
  end

  // RESET PIN
  // rst_n changes at the falling edge in the middle of a cycle, so the
  // first cycle after reset starts two rising edges after it rises.
  always @(negedge clk) begin
    if (cycle == reset_assert && reset_release > cycle)
      rst_n <= 1'b0;
    if (cycle == reset_release - 2)
      rst_n <= 1'b1;
  end

  // MONITOR AND DRIVER
  always @(posedge clk) begin
    if (!finished) begin
      if (cycle >= 0)
        monitor(cycle);
      cycle = cycle + 1;
      if (cycle > watchdog) begin
        fail("watchdog: the run did not end");
        finish_run();
      end
      run_commands();
      drive();
      if (end_seen && cycle >= end_cycle && beats_received >= expected_beats && !master_busy
          && next_command >= command_count)
        done_cycles++;
      if (done_cycles > 16)
        finish_run();
    end
  end

  function automatic bit in_reset(int number);
    return number >= reset_assert && number < reset_release;
  endfunction

  // CHECKS OF ONE CYCLE
  // Outputs are sampled at the edge that ends the cycle.
  task automatic monitor(int number);
    bit transfer;

    if (in_reset(number)) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack not low in reset");
      if (img_valid !== 1'b0)
        fail("img_valid not low in reset");
      if (reg_rdata !== 32'd0)
        fail("reg_rdata not zero in reset");
      if (number <= reset_release - 3 && (img_last !== 1'b0 || img_data !== 64'd0))
        fail("img_last or img_data not low while rst_n is low");
      held_beat = 1'b0;
      return;
    end

    // register port
    if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
      fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
      fail("reg_ack unknown");
    if (master_busy && number == master_ack) begin
      if (reg_ack !== 1'b1)
        fail($sformatf("no reg_ack for the transfer at 0x%03h, due in this cycle", master_addr));
      else if (!master_write && ((reg_rdata ^ master_expected) & master_mask) !== 32'd0)
        fail($sformatf("read of 0x%03h gave %h, expected %h (mask %h)", master_addr, reg_rdata, master_expected, master_mask));
      master_busy = 1'b0;
    end
    else if (reg_ack === 1'b1) begin
      fail("reg_ack without a transfer due");
    end

    // image stream
    if (img_valid !== 1'b0 && img_valid !== 1'b1)
      fail("img_valid unknown");
    if (held_beat) begin
      if (img_valid !== 1'b1)
        fail("img_valid dropped before its beat transferred");
      else if (img_data !== held_data || img_last !== held_last)
        fail("img_data or img_last changed while img_valid waited for img_ready");
    end
    transfer = (img_valid === 1'b1) && (img_ready === 1'b1);
    held_beat = (img_valid === 1'b1) && (img_ready !== 1'b1);
    held_data = img_data;
    held_last = img_last;
    if (transfer) begin
      check_beat(number);
    end

    if (number == valid_check_cycle && img_valid !== valid_check_value)
      fail($sformatf("img_valid %b, expected %b", img_valid, valid_check_value));
  endtask

  task automatic check_beat(int number);
    int frame;
    int pixel;

    frame = beat_index / FRAME_BEATS;
    pixel = beat_index % FRAME_BEATS;
    if (beat_index >= expected_beats) begin
      fail($sformatf("beat %0d beyond the %0d expected", beat_index, expected_beats));
      return;
    end
    if (img_data !== beats[beat_index])
      fail($sformatf("frame %0d pixel %0d: img_data %h, expected %h", frame, pixel, img_data, beats[beat_index]));
    if (img_last !== (pixel == FRAME_BEATS - 1))
      fail($sformatf("frame %0d pixel %0d: img_last %b", frame, pixel, img_last));
    beat_index++;
    beats_received++;
    for (int i = 0; i < 4; i++) begin
      if (measure_start[i] >= 0 && beat_index == measure_end_beat[i]) begin
        int frame_cycles;
        frame_cycles = number - measure_start[i] + 1;
        measure_count++;
        $display("frame %0d: %0d cycles from its first strobe to its last beat", frame, frame_cycles);
        if (frame_cycles > worst_frame)
          worst_frame = frame_cycles;
        if (measure_figure[i] && frame_cycles > worst_figure)
          worst_figure = frame_cycles;
        if (frame_cycles > frame_limit)
          fail($sformatf("frame of %0d cycles over the limit of %0d", frame_cycles, frame_limit));
        // A frame this short means a design with more lanes than the case files assume.
        if (frame_cycles < measure_least[i])
          fail($sformatf("frame of %0d cycles, the model at LANES %0d allows no fewer than %0d", frame_cycles, lanes,
                         measure_least[i]));
        measure_start[i] = -1;
      end
    end
  endtask

  // COMMANDS
  task automatic run_commands();
    while (next_command < command_count && int'(commands[next_command][127:96]) <= cycle) begin
      logic [159:0] command;
      logic [7:0] operation;
      int when;

      command = commands[next_command];
      operation = command[159:152];
      when = int'(command[127:96]);
      if (when < cycle)
        fail($sformatf("command %0d for cycle %0d missed", next_command, when));
      case (operation)
        OP_WRITE, OP_READ: begin
          if (master_busy)
            fail($sformatf("transfer at cycle %0d while the port master is busy", when));
          master_busy = 1'b1;
          master_write = (operation == OP_WRITE);
          master_addr = command[139:128];
          master_ack = (command[95:64] == NO_ACK) ? -1 : int'(command[95:64]);
          master_expected = command[63:32];
          master_mask = command[31:0];
          reg_we <= master_write;
          reg_addr <= command[139:128];
          reg_wdata <= master_write ? command[63:32] : 32'd0;
        end
        OP_FIRE: begin
          fire_next = 1'b1;
        end
        OP_READY: begin
          ready_mode = int'(command[151:144]);
          ready_state = (seed_override != 0) ? 32'(seed_override) : command[63:32];
          if (ready_state == 32'd0)
            ready_state = 32'd1;
          ready_percent = int'(command[31:0]);
        end
        OP_RESET: begin
          reset_assert = when;
          reset_release = int'(command[95:64]);
          reset_skip = int'(command[63:32]);
        end
        OP_MEASURE: begin
          int slot;
          slot = -1;
          for (int i = 3; i >= 0; i--)
            if (measure_start[i] < 0)
              slot = i;
          if (slot < 0) begin
            fail("more than four frames measured at once");
          end
          else begin
            measure_start[slot] = when;
            measure_end_beat[slot] = int'(command[63:32]);
            measure_least[slot] = int'(command[95:64]);
            measure_figure[slot] = command[144];
          end
        end
        OP_DEADLINE: begin
          deadline_cycle = when;
          deadline_beats = int'(command[63:32]);
          deadline_assumed = command[144];
        end
        OP_VALID: begin
          valid_check_cycle = when;
          valid_check_value = command[144];
        end
        OP_END: begin
          end_seen = 1'b1;
          end_cycle = when;
          watchdog = int'(command[95:64]);
        end
        default: begin
          fail($sformatf("unknown command %0d", operation));
        end
      endcase
      next_command++;
    end
  endtask

  // INPUTS FOR THE NEW CYCLE
  task automatic drive();
    // reset bookkeeping at the first cycle after reset
    if (cycle == reset_release && reset_skip >= 0) begin
      if (beat_index > reset_skip)
        fail($sformatf("%0d beats before reset, the abandoned frame has only up to beat %0d", beat_index, reset_skip));
      beat_index = reset_skip;
      beats_received = reset_skip;
      reset_skip = -1;
    end
    if (in_reset(cycle) && master_busy && master_ack < reset_release) begin
      master_busy = 1'b0;
    end

    if (deadline_cycle >= 0 && cycle > deadline_cycle) begin
      if (beats_received < deadline_beats)
        fail($sformatf("%0d beats by cycle %0d, expected %0d (%s)", beats_received, deadline_cycle, deadline_beats,
                       deadline_assumed ? "readout rate assumed by the schedule" : "readout tail of the specification"));
      deadline_cycle = -1;
    end

    reg_req <= master_busy && !(master_ack >= 0 && cycle > master_ack);
    fire <= fire_next;
    fire_next = 1'b0;

    case (ready_mode)
      0: img_ready <= 1'b0;
      1: img_ready <= 1'b1;
      default: begin
        ready_state = ready_state ^ (ready_state << 13);
        ready_state = ready_state ^ (ready_state >> 17);
        ready_state = ready_state ^ (ready_state << 5);
        img_ready <= (ready_state % 100) < 32'(ready_percent);
      end
    endcase
  endtask

endmodule
