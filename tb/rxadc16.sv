// Behavioural model of the 16-channel receive ADC macro.
module rxadc16 (
  input  logic        CLK,
  input  logic        EN,
  input  logic        SYNC,
  input  logic [15:0] AIN,
  output logic [23:0] DOUT,
  output logic [2:0]  DPAIR
);

  // STIMULUS
  // Words 0 to 31 hold the pulse shape (Q1.10), word 32 the noise seed, and
  // the rest the events {conversion[27:0], channel[3:0], kind[1:0], value[13:0]}
  // in conversion order. Kind 0 starts a pulse of amplitude value[11:0] on the
  // channel, kind 1 sets the noise level of every channel to value[3:0].
  localparam int SHAPE_LENGTH = 32;
  localparam int STIMULUS_WORDS = 65536;
  localparam logic [27:0] END_OF_EVENTS = 28'hFFFFFFF;

  logic [63:0] stimulus [STIMULUS_WORDS];
  int          shape [SHAPE_LENGTH];
  logic [63:0] noise_state;
  int          noise_level;
  int          pointer;
  int          future [16][64];
  logic [11:0] sample [16];
  logic [2:0]  pair;
  int          conversion;

  initial begin
    string test_name;
    string case_dir;
    for (int word = 0; word < STIMULUS_WORDS; word++)
      stimulus[word] = {16'd0, END_OF_EVENTS, 20'd0};
    for (int j = 0; j < SHAPE_LENGTH; j++)
      stimulus[j] = 64'd0;
    stimulus[SHAPE_LENGTH] = 64'd1;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if ($value$plusargs("test=%s", test_name))
      $readmemh({case_dir, "/", test_name, ".adc.hex"}, stimulus);
    for (int j = 0; j < SHAPE_LENGTH; j++)
      shape[j] = int'($signed(stimulus[j][15:0]));
    noise_state = stimulus[SHAPE_LENGTH];
    noise_level = 0;
    pointer = SHAPE_LENGTH + 1;
    for (int channel = 0; channel < 16; channel++) begin
      sample[channel] = 12'd0;
      for (int slot = 0; slot < 64; slot++)
        future[channel][slot] = 0;
    end
    pair = 3'd7;
    conversion = -1;
    DOUT = 24'd0;
    DPAIR = 3'd0;
  end

  // CONVERSION
  // The pair counter starts at 7, so rising edge c drives pair c mod 8 until
  // SYNC is first seen. It runs whatever EN is; EN low only forces the data
  // to zero.
  always @(posedge CLK) begin
    logic [2:0] next_pair;
    next_pair = (SYNC === 1'b1) ? 3'd0 : pair + 3'd1;
    if (next_pair == 3'd0) begin
      conversion = conversion + 1;
      noise_state = noise_state ^ (noise_state << 13);
      noise_state = noise_state ^ (noise_state >> 7);
      noise_state = noise_state ^ (noise_state << 17);
      while (stimulus[pointer][47:20] == 28'(conversion)) begin
        if (stimulus[pointer][15:14] == 2'd0) begin
          int amplitude;
          int channel;
          amplitude = int'($signed(stimulus[pointer][11:0]));
          channel = int'(stimulus[pointer][19:16]);
          for (int j = 0; j < SHAPE_LENGTH; j++)
            future[channel][(conversion + j) % 64] += (amplitude * shape[j]) >>> 10;
        end
        else begin
          noise_level = int'(stimulus[pointer][3:0]);
        end
        pointer = pointer + 1;
      end
      for (int channel = 0; channel < 16; channel++) begin
        int value;
        int nibble;
        nibble = int'($signed(noise_state[4 * channel +: 4]));
        value = future[channel][conversion % 64] + noise_level * nibble;
        future[channel][conversion % 64] = 0;
        if (value > 2047)
          value = 2047;
        if (value < -2048)
          value = -2048;
        sample[channel] = value[11:0];
      end
    end
    pair = next_pair;
    DPAIR <= next_pair;
    DOUT <= (EN === 1'b1) ? {sample[2 * next_pair + 1], sample[2 * next_pair]} : 24'd0;
  end

endmodule
