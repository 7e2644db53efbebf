// Register port, settings, angle tables and depth gains.
module tfm_regfile
  import tfm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // REGISTER PORT
  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // WRITES HELD ELSEWHERE, effective in the next cycle
  output logic ctrl_write,
  output logic status_write,
  output logic drop_count_write,
  output logic [1:0] write_data,

  // READ BACK
  input  logic adc_en,
  input  logic status_dropped,
  input  logic [3:0] status_firing,
  input  logic status_acquiring,
  input  logic status_computing,
  input  logic status_reading,
  input  logic [15:0] drop_count,

  // SETTINGS
  output logic [7:0] gate,
  output logic [7:0] probe_offset,
  output logic [COORD_W-1:0] elem_x0,
  output logic [COORD_W-1:0] elem_pitch,
  output logic [COORD_W-1:0] pix_x0,
  output logic [COORD_W-1:0] pix_dx,
  output logic [COORD_W-1:0] pix_z0,
  output logic [COORD_W-1:0] pix_dz,
  output logic [63:0][7:0] dir_table,
  output logic [63:0][7:0] trans_table,
  output logic [31:0][31:0] gain_table
);

  // BOUNDARY REGISTERS
  logic request;
  logic write;
  logic [11:0] address;
  logic [31:0] data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      data <= '0;
    end else begin
      request <= reg_req;
      write <= reg_we;
      address <= reg_addr;
      data <= reg_wdata;
    end
  end

  // TRANSFER CONTROL
  // A transfer is decoded in the cycle after its start, takes effect in the
  // next one and is acknowledged in the one after that, so that the read data
  // crosses a pipeline register on its way from the tables to the port. The
  // request register still holds the master's held request until the cycle
  // after reg_ack, so those cycles are ignored.
  logic pending;
  logic ack_delayed;
  logic transfer;
  logic write_cycle;

  assign transfer = request & ~pending & ~reg_ack & ~ack_delayed;
  assign write_cycle = pending & write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      reg_ack <= 1'b0;
      ack_delayed <= 1'b0;
    end else begin
      pending <= transfer;
      reg_ack <= pending;
      ack_delayed <= reg_ack;
    end
  end

  // ADDRESS DECODE
  logic in_dir;
  logic in_trans;
  logic in_gain;

  assign in_dir = address[11:6] == ADDR_DIR[11:6];
  assign in_trans = address[11:6] == ADDR_TRANS[11:6];
  assign in_gain = address[11:5] == ADDR_GAIN[11:5];

  assign ctrl_write = write_cycle & (address == ADDR_CTRL);
  assign status_write = write_cycle & (address == ADDR_STATUS);
  assign drop_count_write = write_cycle & (address == ADDR_DROP_COUNT);
  assign write_data = data[1:0];

  // SETTINGS
  // Registers that reset to a value other than zero hold their difference from it, and every flop
  // resets to zero. The kit's only flop with a set pin is a scan flop, and a flop that synthesis
  // makes hold the complement instead is not paired by name in equivalence and sign-off.
  localparam logic [COORD_W-1:0] PITCH_RESET = 16'h0010;
  localparam logic [7:0] TABLE_RESET = 8'hFF;
  localparam logic [31:0] GAIN_RESET = 32'h1010_1010;

  logic [COORD_W-1:0] elem_pitch_flipped;
  logic [COORD_W-1:0] pix_dx_flipped;
  logic [COORD_W-1:0] pix_dz_flipped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate <= '0;
      probe_offset <= '0;
      elem_x0 <= '0;
      elem_pitch_flipped <= '0;
      pix_x0 <= '0;
      pix_dx_flipped <= '0;
      pix_z0 <= '0;
      pix_dz_flipped <= '0;
    end else if (write_cycle) begin
      case (address)
        ADDR_GATE: gate <= data[7:0];
        ADDR_PROBE_OFFSET: probe_offset <= data[7:0];
        ADDR_ELEM_X0: elem_x0 <= data[15:0];
        ADDR_ELEM_PITCH: elem_pitch_flipped <= data[15:0] ^ PITCH_RESET;
        ADDR_PIX_X0: pix_x0 <= data[15:0];
        ADDR_PIX_DX: pix_dx_flipped <= data[15:0] ^ PITCH_RESET;
        ADDR_PIX_Z0: pix_z0 <= data[15:0];
        ADDR_PIX_DZ: pix_dz_flipped <= data[15:0] ^ PITCH_RESET;
        default: ;
      endcase
    end
  end

  assign elem_pitch = elem_pitch_flipped ^ PITCH_RESET;
  assign pix_dx = pix_dx_flipped ^ PITCH_RESET;
  assign pix_dz = pix_dz_flipped ^ PITCH_RESET;

  // TABLES
  logic [63:0][7:0] dir_flipped;
  logic [63:0][7:0] trans_flipped;
  logic [31:0][31:0] gain_flipped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_flipped <= '0;
    end else if (write_cycle & in_dir) begin
      dir_flipped[address[5:0]] <= data[7:0] ^ TABLE_RESET;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trans_flipped <= '0;
    end else if (write_cycle & in_trans) begin
      trans_flipped[address[5:0]] <= data[7:0] ^ TABLE_RESET;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_flipped <= '0;
    end else if (write_cycle & in_gain) begin
      gain_flipped[address[4:0]] <= data ^ GAIN_RESET;
    end
  end

  assign dir_table = dir_flipped ^ {64{TABLE_RESET}};
  assign trans_table = trans_flipped ^ {64{TABLE_RESET}};
  assign gain_table = gain_flipped ^ {32{GAIN_RESET}};

  // READ MUX
  logic [7:0] dir_read;
  logic [7:0] trans_read;
  logic [31:0] gain_read;
  logic [31:0] register_read;
  logic [31:0] read_value;

  assign dir_read = dir_table[address[5:0]];
  assign trans_read = trans_table[address[5:0]];
  assign gain_read = gain_table[address[4:0]];

  always_comb begin
    register_read = '0;
    case (address)
      ADDR_ID: register_read = BLOCK_ID;
      ADDR_CTRL: register_read[0] = adc_en;
      ADDR_STATUS: register_read = {21'b0, status_reading, status_computing, status_acquiring, status_firing, 3'b0, status_dropped};
      ADDR_DROP_COUNT: register_read[15:0] = drop_count;
      ADDR_GATE: register_read[7:0] = gate;
      ADDR_PROBE_OFFSET: register_read[7:0] = probe_offset;
      ADDR_ELEM_X0: register_read[15:0] = elem_x0;
      ADDR_ELEM_PITCH: register_read[15:0] = elem_pitch;
      ADDR_PIX_X0: register_read[15:0] = pix_x0;
      ADDR_PIX_DX: register_read[15:0] = pix_dx;
      ADDR_PIX_Z0: register_read[15:0] = pix_z0;
      ADDR_PIX_DZ: register_read[15:0] = pix_dz;
      default: ;
    endcase
  end

  always_comb begin
    read_value = register_read;
    if (in_dir) begin
      read_value = {24'b0, dir_read};
    end
    if (in_trans) begin
      read_value = {24'b0, trans_read};
    end
    if (in_gain) begin
      read_value = gain_read;
    end
  end

  // READ PIPELINE
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (transfer & ~write) begin
      read_data <= read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (pending & ~write) begin
      reg_rdata <= read_data;
    end else begin
      reg_rdata <= '0;
    end
  end

endmodule
