// Shared sizes, formats and constants of BOMET-TFM.
package tfm_pkg;

  // SIZING
  parameter int LANES = 5;                       // weighting lanes per partition, 1 to 8

  // FRAME
  parameter int ELEMENTS = 16;
  parameter int PARTITIONS = 4;
  parameter int BANDS = 4;
  parameter int PIXELS = 1024;
  parameter int SAMPLES = 256;
  parameter int TERMS = 16 * PIXELS;             // terms per partition and firing
  parameter int WINDOWS = (TERMS + LANES - 1) / LANES;
  parameter int WINDOW_CYCLES = 8 * SAMPLES;     // 2,048
  parameter int STORE_GAP = 16;                  // window end to compute start
  parameter int RELEASE_EXTRA = 40;              // compute start to release, beyond the windows
  parameter int RETURN_DELAY = 6;                // term register to accumulate capture

  // WIDTHS
  parameter int SAMPLE_W = 12;
  parameter int STATE_W = 18;
  parameter int BAND_W = 8;
  parameter int DELAY_W = 9;                     // one-way delay, half samples
  parameter int TX_DELAY_W = 10;                 // signed, gate and offset removed
  parameter int WEIGHT_W = 10;
  parameter int PSUM_W = 18;
  parameter int IMAGE_W = 16;
  parameter int COORD_W = 16;

  // FILTER POLES, Q1.10
  parameter logic signed [11:0] POLE_RE [BANDS] = '{12'sd930, 12'sd901, 12'sd863, 12'sd817};
  parameter logic signed [11:0] POLE_IM [BANDS] = '{12'sd239, 12'sd331, 12'sd420, 12'sd504};

  // CORDIC
  parameter int CORDIC_STEPS = 12;
  parameter logic [12:0] ATAN [CORDIC_STEPS] = '{13'd4096, 13'd2418, 13'd1278, 13'd649, 13'd326, 13'd163,
                                                 13'd81, 13'd41, 13'd20, 13'd10, 13'd5, 13'd3};
  parameter int INV_GAIN = 2487;                 // 1/K, Q0.12

  // INVERSE ROOT, Q1.12
  parameter logic [12:0] ISQ_EVEN [16] = '{13'd4096, 13'd3974, 13'd3862, 13'd3759, 13'd3664, 13'd3575, 13'd3493, 13'd3416,
                                           13'd3344, 13'd3277, 13'd3213, 13'd3153, 13'd3096, 13'd3042, 13'd2991, 13'd2943};
  parameter logic [12:0] ISQ_ODD [16] = '{13'd2896, 13'd2810, 13'd2731, 13'd2658, 13'd2591, 13'd2528, 13'd2470, 13'd2416,
                                          13'd2365, 13'd2317, 13'd2272, 13'd2230, 13'd2189, 13'd2151, 13'd2115, 13'd2081};

  // REGISTER MAP
  parameter logic [11:0] ADDR_ID = 12'h000;
  parameter logic [11:0] ADDR_CTRL = 12'h001;
  parameter logic [11:0] ADDR_STATUS = 12'h002;
  parameter logic [11:0] ADDR_DROP_COUNT = 12'h003;
  parameter logic [11:0] ADDR_GATE = 12'h004;
  parameter logic [11:0] ADDR_PROBE_OFFSET = 12'h005;
  parameter logic [11:0] ADDR_ELEM_X0 = 12'h006;
  parameter logic [11:0] ADDR_ELEM_PITCH = 12'h007;
  parameter logic [11:0] ADDR_PIX_X0 = 12'h008;
  parameter logic [11:0] ADDR_PIX_DX = 12'h009;
  parameter logic [11:0] ADDR_PIX_Z0 = 12'h00A;
  parameter logic [11:0] ADDR_PIX_DZ = 12'h00B;
  parameter logic [11:0] ADDR_DIR = 12'h040;
  parameter logic [11:0] ADDR_TRANS = 12'h080;
  parameter logic [11:0] ADDR_GAIN = 12'h0C0;
  parameter logic [31:0] BLOCK_ID = 32'h7F4D_0001;

  // SCAN
  parameter int PART_CHAINS = 2;
  parameter int TOP_CHAINS = 4;
  parameter int SCAN_CHAINS = PARTITIONS * PART_CHAINS + TOP_CHAINS;

endpackage
