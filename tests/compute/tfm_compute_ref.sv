// Reference formulas of the geometry, partition terms, accumulate and readout.
package tfm_compute_ref;

  localparam int ATAN_REF [12] = '{4096, 2418, 1278, 649, 326, 163, 81, 41, 20, 10, 5, 3};

  // GEOMETRY
  function automatic int inverse_root(int rr);
    int e;
    int j;
    real scale;
    e = 0;
    while ((rr >> (e + 1)) != 0)
      e++;
    j = ((rr << 4) >> e) & 15;
    scale = (e % 2 == 1) ? 2.0 : 1.0;
    return int'($floor(4096.0 / $sqrt(scale * (1.0 + j / 16.0)) + 0.5)) >> (e / 2);
  endfunction

  function automatic void element_term(input longint dx, input longint z, input logic [63:0][7:0] dir_table,
                                       input logic [63:0][7:0] trans_table, output int delay, output int weight);
    longint x;
    longint y;
    longint a;
    longint xn;
    longint r6;
    int d;
    int index;
    int rr;
    if (dx >= 4096 || dx <= -4096 || z >= 4096) begin
      delay = 511;
      weight = 0;
      return;
    end
    x = z * 4;
    y = dx * 4;
    a = 0;
    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        xn = x + (y >>> i);
        y = y - (x >>> i);
        a = a + ATAN_REF[i];
      end else begin
        xn = x - (y >>> i);
        y = y + (x >>> i);
        a = a - ATAN_REF[i];
      end
      x = xn;
    end
    r6 = (x * 2487) >>> 12;
    d = int'((r6 + 16) >>> 5);
    index = int'((a + 8192) >>> 8);
    if (index < 0)
      index = 0;
    if (index > 63)
      index = 63;
    if (d > 510) begin
      delay = 511;
      weight = 0;
      return;
    end
    if (d < 4) begin
      index = 32;
      rr = 2;
    end else begin
      rr = d >> 1;
    end
    delay = d;
    weight = (int'(dir_table[index]) * int'(trans_table[index]) * inverse_root(rr)) >>> 18;
  endfunction

  function automatic void pixel_terms(input int pixel, input logic [15:0] elem_x0, input logic [15:0] elem_pitch,
                                      input logic [15:0] pix_x0, input logic [15:0] pix_dx, input logic [15:0] pix_z0,
                                      input logic [15:0] pix_dz, input logic [63:0][7:0] dir_table,
                                      input logic [63:0][7:0] trans_table, output int delay [16], output int weight [16]);
    longint x_pixel;
    longint z_pixel;
    longint x_element;
    x_pixel = longint'(signed'(pix_x0)) + longint'(pixel % 32) * longint'(signed'(pix_dx));
    z_pixel = longint'(pix_z0) + longint'(pixel / 32) * longint'(pix_dz);
    for (int e = 0; e < 16; e++) begin
      x_element = longint'(signed'(elem_x0)) + longint'(e) * longint'(signed'(elem_pitch));
      element_term(x_pixel - x_element, z_pixel, dir_table, trans_table, delay[e], weight[e]);
    end
  endfunction

  function automatic int saturate(int value, int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  // PARTITION TERM
  function automatic void pair_term(input int tx_delay, input int tx_weight, input int rx_delay, input int rx_weight,
                                    output int address, output int pair_weight);
    address = (tx_delay + rx_delay + 1) >>> 1;
    pair_weight = (tx_weight * rx_weight) >> 10;
    if (address < 0 || address > 255) begin
      address = 0;
      pair_weight = 0;
    end
  endfunction

  // READOUT
  function automatic int amplitude(int value_i, int value_q, int gain);
    int mi;
    int mq;
    int mx;
    int mn;
    int env;
    int amp;
    mi = value_i < 0 ? -value_i : value_i;
    mq = value_q < 0 ? -value_q : value_q;
    mx = mi > mq ? mi : mq;
    mn = mi > mq ? mq : mi;
    env = mx + (mn >> 2) + (mn >> 3);
    amp = (env * gain) >> 4;
    return amp > 65535 ? 65535 : amp;
  endfunction

endpackage
