// Unit testbench of the register port timing and the register map.
module tb_regfile;
  import tfm_pkg::*;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_n_sync;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic ctrl_write;
  logic status_write;
  logic drop_count_write;
  logic [1:0] write_data;
  logic adc_en = 1'b1;
  logic status_dropped = 1'b0;
  logic [3:0] status_firing = '0;
  logic status_acquiring = 1'b0;
  logic status_computing = 1'b0;
  logic status_reading = 1'b0;
  logic [15:0] drop_count = '0;
  logic [7:0] gate;
  logic [7:0] probe_offset;
  logic [COORD_W-1:0] elem_x0;
  logic [COORD_W-1:0] elem_pitch;
  logic [COORD_W-1:0] pix_x0;
  logic [COORD_W-1:0] pix_dx;
  logic [COORD_W-1:0] pix_z0;
  logic [COORD_W-1:0] pix_dz;
  logic [63:0][7:0] dir_table;
  logic [63:0][7:0] trans_table;
  logic [31:0][31:0] gain_table;

  reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rst_n_sync(rst_n_sync)
  );

  tfm_regfile dut (
    .clk(clk),
    .rst_n(rst_n_sync),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .ctrl_write(ctrl_write),
    .status_write(status_write),
    .drop_count_write(drop_count_write),
    .write_data(write_data),
    .adc_en(adc_en),
    .status_dropped(status_dropped),
    .status_firing(status_firing),
    .status_acquiring(status_acquiring),
    .status_computing(status_computing),
    .status_reading(status_reading),
    .drop_count(drop_count),
    .gate(gate),
    .probe_offset(probe_offset),
    .elem_x0(elem_x0),
    .elem_pitch(elem_pitch),
    .pix_x0(pix_x0),
    .pix_dx(pix_dx),
    .pix_z0(pix_z0),
    .pix_dz(pix_dz),
    .dir_table(dir_table),
    .trans_table(trans_table),
    .gain_table(gain_table)
  );

  always #4 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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

  // PORT MONITOR
  // Read data is zero outside reg_ack, and reg_ack lasts one cycle.
  logic ack_last = 1'b0;

  always @(negedge clk) begin
    if (!reg_ack) begin
      check(reg_rdata == '0, $sformatf("reg_rdata %h without reg_ack", reg_rdata));
    end
    check(!(reg_ack && ack_last), "reg_ack high for two cycles");
    ack_last <= reg_ack;
  end

  // REGISTER MODEL
  logic [31:0] model [0:255];

  function automatic logic [31:0] read_mask(input logic [11:0] address);
    if (address == ADDR_ID) begin
      return '0;
    end
    if (address == ADDR_GATE || address == ADDR_PROBE_OFFSET) begin
      return 32'h0000_00FF;
    end
    if (address >= ADDR_ELEM_X0 && address <= ADDR_PIX_DZ) begin
      return 32'h0000_FFFF;
    end
    if (address >= ADDR_DIR && address < ADDR_GAIN) begin
      return 32'h0000_00FF;
    end
    if (address >= ADDR_GAIN && address < ADDR_GAIN + 12'd32) begin
      return 32'hFFFF_FFFF;
    end
    return '0;
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 256; i++) begin
      model[i] = '0;
    end
    model[ADDR_ID] = BLOCK_ID;
    model[ADDR_ELEM_PITCH] = 32'h10;
    model[ADDR_PIX_DX] = 32'h10;
    model[ADDR_PIX_DZ] = 32'h10;
    for (int i = 0; i < 64; i++) begin
      model[ADDR_DIR + i] = 32'hFF;
      model[ADDR_TRANS + i] = 32'hFF;
    end
    for (int i = 0; i < 32; i++) begin
      model[ADDR_GAIN + i] = 32'h1010_1010;
    end
  endtask

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    if (address == ADDR_CTRL) begin
      return {31'b0, adc_en};
    end
    if (address == ADDR_STATUS) begin
      return {21'b0, status_reading, status_computing, status_acquiring, status_firing, 3'b0, status_dropped};
    end
    if (address == ADDR_DROP_COUNT) begin
      return {16'b0, drop_count};
    end
    if (address > 12'h0FF) begin
      return '0;
    end
    return model[address[7:0]];
  endfunction

  // Settings outputs as the model holds them
  task automatic check_outputs(input string when);
    bit match;
    match = gate == model[ADDR_GATE][7:0] && probe_offset == model[ADDR_PROBE_OFFSET][7:0]
            && elem_x0 == model[ADDR_ELEM_X0][15:0] && elem_pitch == model[ADDR_ELEM_PITCH][15:0]
            && pix_x0 == model[ADDR_PIX_X0][15:0] && pix_dx == model[ADDR_PIX_DX][15:0]
            && pix_z0 == model[ADDR_PIX_Z0][15:0] && pix_dz == model[ADDR_PIX_DZ][15:0];
    for (int i = 0; i < 64; i++) begin
      match &= dir_table[i] == model[ADDR_DIR + i][7:0];
      match &= trans_table[i] == model[ADDR_TRANS + i][7:0];
    end
    for (int i = 0; i < 32; i++) begin
      match &= gain_table[i] == model[ADDR_GAIN + i];
    end
    check(match, {"settings outputs ", when});
  endtask

  // MASTER
  // Presents a request in the current cycle and returns in the cycle of its
  // reg_ack, with the cycles of the start and the acknowledge.
  localparam int ACK_DELAY = 3;             // start to reg_ack
  int port_free_from = 0;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int started, output int acked);
    int presented;
    presented = cycle;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    started = presented > port_free_from ? presented : port_free_from;
    @(negedge clk);
    while (!reg_ack) begin
      check(cycle <= started + ACK_DELAY, "reg_ack late");
      @(negedge clk);
    end
    acked = cycle;
    rdata = reg_rdata;
    port_free_from = acked + 1;
    check(acked == started + ACK_DELAY, $sformatf("reg_ack in cycle %0d, expected %0d", acked, started + ACK_DELAY));
  endtask

  task automatic idle();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = $urandom();
    reg_wdata = $urandom();
    @(negedge clk);
  endtask

  task automatic read_check(input logic [11:0] address);
    logic [31:0] rdata;
    int started;
    int acked;
    transfer(1'b0, address, '0, rdata, started, acked);
    check(rdata == expected_read(address), $sformatf("read %h: %h, expected %h", address, rdata, expected_read(address)));
  endtask

  task automatic write_model(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    int started;
    int acked;
    transfer(1'b1, address, wdata, rdata, started, acked);
    if (address <= 12'h0FF && address != ADDR_ID && address != ADDR_CTRL && address != ADDR_STATUS && address != ADDR_DROP_COUNT) begin
      model[address[7:0]] = wdata & read_mask(address);
    end
    check(rdata == '0, "reg_rdata zero on a write");
  endtask

  logic [11:0] address;
  logic [31:0] rdata;
  int started;
  int acked;
  logic [7:0] gate_before;
  int transfers_before;

  initial begin
    model_reset();
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // REQUEST IN THE FIRST CYCLE AFTER RESET
    @(posedge rst_n_sync);
    @(negedge clk);
    port_free_from = cycle;
    read_check(ADDR_ID);
    check_outputs("after reset");

    // RESET VALUES OF THE WHOLE MAP
    // Back to back: the next request is presented in the cycle of reg_ack.
    for (int i = 0; i < 256; i++) begin
      read_check(12'(i));
    end
    read_check(12'h100);
    read_check(12'h7C0);
    read_check(12'hFFF);

    // TRANSFERS EVERY FOURTH CYCLE WITH reg_req HELD
    transfers_before = checks;
    transfer(1'b0, ADDR_ID, '0, rdata, started, acked);
    transfer(1'b0, ADDR_PIX_DZ, '0, rdata, started, acked);
    check(rdata == 32'h10 && acked == started + ACK_DELAY, "second of two back-to-back reads");
    transfer(1'b0, ADDR_ELEM_PITCH, '0, rdata, started, acked);
    idle();
    idle();

    // WRITE TAKES EFFECT IN THE CYCLE OF reg_ack
    port_free_from = cycle;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_GATE;
    reg_wdata = 32'hFFFF_FF5A;
    gate_before = gate;
    repeat (ACK_DELAY - 1) begin
      @(negedge clk);
      check(gate == gate_before && !reg_ack, "GATE unchanged before reg_ack");
    end
    @(negedge clk);
    check(reg_ack && gate == 8'h5A, "GATE written in the cycle of reg_ack");
    model[ADDR_GATE] = 32'h5A;
    idle();

    // WRITES HELD OUTSIDE THE REGISTER FILE
    port_free_from = cycle;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_CTRL;
    reg_wdata = 32'h3;
    @(negedge clk);
    check(!ctrl_write && !reg_ack, "no CTRL write strobe in the cycle after the start");
    @(negedge clk);
    check(ctrl_write && write_data == 2'b11 && !status_write && !drop_count_write, "CTRL write strobe in the cycle before reg_ack");
    @(negedge clk);
    check(!ctrl_write && reg_ack, "CTRL write strobe lasts one cycle");

    // The STATUS request is presented in the cycle of reg_ack, so it starts
    // one cycle later and its strobe comes in the cycle before its reg_ack.
    reg_addr = ADDR_STATUS;
    reg_wdata = 32'h1;
    repeat (ACK_DELAY - 1) begin
      @(negedge clk);
      check(!status_write, "no STATUS strobe while the port is busy");
    end
    @(negedge clk);
    check(status_write && write_data[0], "STATUS write strobe");
    @(negedge clk);
    check(reg_ack && !status_write, "STATUS write acknowledged");
    reg_addr = ADDR_DROP_COUNT;
    reg_wdata = 32'h0;
    repeat (ACK_DELAY) @(negedge clk);
    check(drop_count_write, "DROP_COUNT write strobe");
    @(negedge clk);
    idle();
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_CTRL;
    repeat (ACK_DELAY - 1) begin
      @(negedge clk);
      check(!ctrl_write, "no CTRL strobe on a read");
    end
    @(negedge clk);
    idle();

    // STATUS FIELDS
    adc_en = 1'b0;
    status_dropped = 1'b1;
    status_firing = 4'hA;
    status_acquiring = 1'b1;
    status_computing = 1'b0;
    status_reading = 1'b1;
    drop_count = 16'hBEEF;
    port_free_from = cycle;
    read_check(ADDR_STATUS);
    read_check(ADDR_DROP_COUNT);
    read_check(ADDR_CTRL);
    status_computing = 1'b1;
    status_acquiring = 1'b0;
    read_check(ADDR_STATUS);
    idle();

    // READ OF STATUS WHILE IT CHANGES
    // The value of the cycle after the start is returned.
    port_free_from = cycle;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_STATUS;
    status_firing = 4'h1;
    @(negedge clk);
    status_firing = 4'h2;
    for (int i = 2; i <= ACK_DELAY; i++) begin
      @(negedge clk);
      status_firing = 4'(i + 1);
    end
    check(reg_ack && reg_rdata[7:4] == 4'h2, $sformatf("STATUS read while it changes gave firing %0d, expected 2",
                                                      reg_rdata[7:4]));
    idle();

    // RANDOM TRAFFIC
    port_free_from = cycle;
    for (int i = 0; i < 3000; i++) begin
      address = ($urandom_range(0, 15) == 0) ? 12'($urandom()) : 12'($urandom_range(0, 255));
      if ($urandom_range(0, 1) == 1) begin
        write_model(address, $urandom());
      end else begin
        read_check(address);
      end
      if ($urandom_range(0, 3) == 0) begin
        idle();
        repeat ($urandom_range(0, 2)) idle();
        port_free_from = cycle;
      end
    end
    idle();
    check_outputs("after random traffic");

    // RESET IN EVERY CYCLE OF A TRANSFER
    // rst_n falls in the middle of the cycle, from the start to reg_ack.
    for (int offset = 0; offset <= ACK_DELAY; offset++) begin
      port_free_from = cycle;
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = ADDR_PIX_X0;
      reg_wdata = 32'h1234;
      repeat (offset) @(negedge clk);
      rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (4) begin
        @(negedge clk);
        check(!reg_ack && reg_rdata == '0, $sformatf("no reg_ack in reset, reset %0d cycles after the start", offset));
        check(!ctrl_write && !status_write && !drop_count_write, "no write strobe in reset");
      end
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = ADDR_ID;
      repeat (2) begin
        @(negedge clk);
        check(!reg_ack, "request in reset is ignored");
      end
      rst_n = 1'b1;
      model_reset();
      idle();
      check_outputs($sformatf("after a reset %0d cycles after the start of a write", offset));
      reg_req = 1'b0;
      @(posedge rst_n_sync);
      @(negedge clk);
      port_free_from = cycle;
      write_model(ADDR_PIX_X0, 32'hABCD);
      read_check(ADDR_PIX_X0);
      idle();
    end

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("tb_regfile failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout at cycle %0d", cycle);
    $display("0 passed, 1 failed");
    $error("tb_regfile timed out");
    $finish;
  end

endmodule
