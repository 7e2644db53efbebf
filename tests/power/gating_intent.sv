// Release 1.4's register enables, held as assertions bound into the RTL.

// REPORTING
// Every line starts with "gating intent:". Only the first failures are printed, because a gate
// held open fails in nearly every cycle and would fill the log.
package gating_intent;

  localparam int REPORT_LIMIT = 20;

  int cycle;                                     // as the bench counts, from the first rising edge
  int failures = 0;
  int instances [string];

  function automatic void attach(string kind);
    if (instances.exists(kind))
      instances[kind]++;
    else
      instances[kind] = 1;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $error("gating intent: %s in cycle %0d", message, cycle);
  endfunction

endpackage

/* verilator lint_off DECLFILENAME */
module gating_intent_summary (
  input logic clk
);

  initial gating_intent::cycle = -1;

  always @(posedge clk)
    gating_intent::cycle <= gating_intent::cycle + 1;

  // The summary follows the bench's last line.
  final begin
    foreach (gating_intent::instances[kind])
      $display("gating intent: %0d of %s", gating_intent::instances[kind], kind);
    $display("gating intent: %0d failures", gating_intent::failures);
  end

endmodule

// SRAM WRAPPERS
module sram_read_intent #(
  parameter int WORDS = 256
) (
  input logic clk,
  input logic en,
  input logic we,
  input logic read_q,
  input logic [63:0] rdata
);

  initial gating_intent::attach("sram_read_intent");

  a_read_hold: assert property (@(posedge clk) !read_q |=> $stable(rdata))
    else gating_intent::fail($sformatf("%m: sram_%0dx64 rdata loaded without read_q", WORDS));

  // A read presented in cycle c is in the macro's output in c + 1 and in rdata from c + 2.
  a_after_read: assert property (@(posedge clk) $changed(rdata) |-> $past(en && !we, 2))
    else gating_intent::fail($sformatf("%m: sram_%0dx64 rdata changed other than in the cycle after a read", WORDS));

endmodule

// PARTITION
module part_intent (
  input logic clk,
  input logic rst_n,
  input logic smp_valid,
  input logic smp_pair_q,
  input logic [23:0] smp_data_q,
  input logic smp_store_q,
  input logic [7:0] smp_index_q,
  input logic pix_valid,
  input logic [9:0] pix_tx_delay_q,
  input logic [9:0] pix_tx_weight_q,
  input logic [3:0][8:0] pix_rx_delay_q,
  input logic [3:0][9:0] pix_rx_weight_q
);

  initial gating_intent::attach("part_intent");

  default clocking @(posedge clk); endclocking
  default disable iff (!rst_n);

  a_smp_hold: assert property (!smp_valid |=> $stable({smp_pair_q, smp_data_q, smp_store_q, smp_index_q}))
    else gating_intent::fail($sformatf("%m: smp_*_q loaded without smp_valid"));

  a_pix_hold: assert property (!pix_valid |=> $stable({pix_tx_delay_q, pix_tx_weight_q, pix_rx_delay_q, pix_rx_weight_q}))
    else gating_intent::fail($sformatf("%m: pix_*_q loaded without pix_valid"));

endmodule

module filter_bank_intent (
  input logic clk,
  input logic rst_n,
  input logic smp_valid,
  input logic issue_valid,
  input logic issue_done,
  input logic [2:0] queue_count,
  input logic first_valid,
  input logic [1:0] first_channel,
  input logic [11:0] first_sample,
  input logic first_store,
  input logic [7:0] first_index,
  input logic second_valid,
  input logic [1:0] second_channel,
  input logic [11:0] second_sample,
  input logic second_store,
  input logic [7:0] second_index,
  input logic [7:0] store_addr,
  input logic [63:0] store_word
);

  initial gating_intent::attach("filter_bank_intent");

  default clocking @(posedge clk); endclocking
  default disable iff (!rst_n);

  a_queue_hold: assert property (!(smp_valid || issue_done) |=> $stable(queue_count))
    else gating_intent::fail($sformatf("%m: queue_count loaded without smp_valid or issue_done"));

  a_first_hold: assert property (!issue_valid |=> $stable({first_channel, first_sample, first_store, first_index}))
    else gating_intent::fail($sformatf("%m: first stage loaded without issue_valid"));

  a_second_hold: assert property (!first_valid |=> $stable({second_channel, second_sample, second_store, second_index}))
    else gating_intent::fail($sformatf("%m: second stage loaded without first_valid"));

  a_store_hold: assert property (!(second_valid && second_store) |=> $stable({store_addr, store_word}))
    else gating_intent::fail($sformatf("%m: store_addr or store_word loaded without a store"));

endmodule

module filter_band_intent (
  input logic clk,
  input logic rst_n,
  input logic step,
  input logic [18:0] scaled_i,
  input logic [18:0] scaled_q
);

  initial gating_intent::attach("filter_band_intent");

  a_scaled_hold: assert property (@(posedge clk) disable iff (!rst_n) !step |=> $stable({scaled_i, scaled_q}))
    else gating_intent::fail($sformatf("%m: scaled_* loaded without step"));

endmodule

module term_pipe_intent #(
  parameter int PHASE_W = 4
) (
  input logic clk,
  input logic rst_n,
  input logic pix_valid,
  input logic [3:0][9:0] weight_read,
  input logic window_active,
  input logic [PHASE_W-1:0] sum_phase,
  input logic sum_last
);

  initial gating_intent::attach("term_pipe_intent");

  default clocking @(posedge clk); endclocking
  default disable iff (!rst_n);

  a_weight_hold: assert property (!pix_valid |=> $stable(weight_read))
    else gating_intent::fail($sformatf("%m: weight_read loaded without pix_valid"));

  a_sum_hold: assert property (!window_active |=> $stable({sum_phase, sum_last}))
    else gating_intent::fail($sformatf("%m: sum_phase or sum_last loaded without window_active"));

endmodule

module band_sum_intent #(
  parameter int BANDS = 4,
  parameter int WIDTH = 18
) (
  input logic clk,
  input logic rst_n,
  input logic [BANDS-1:0] band_valid,
  input logic [BANDS-1:0] psum_valid,
  input logic [BANDS-1:0][WIDTH-1:0] sum_i,
  input logic [BANDS-1:0][WIDTH-1:0] sum_q
);

  initial gating_intent::attach("band_sum_intent");

  for (genvar b = 0; b < BANDS; b++) begin : g_band
    a_sum_hold: assert property (@(posedge clk) disable iff (!rst_n)
                                 !(band_valid[b] || psum_valid[b]) |=> $stable({sum_i[b], sum_q[b]}))
      else gating_intent::fail($sformatf("%m: band %0d sums loaded without a product or its flag", b));
  end

endmodule

// TOP
module accumulate_intent (
  input logic clk,
  input logic rst_n,
  input logic [3:0][3:0] psum_valid,
  input logic [3:0][3:0][17:0] sum_i_q,
  input logic [3:0][3:0][17:0] sum_q_q
);

  initial gating_intent::attach("accumulate_intent");

  for (genvar p = 0; p < 4; p++) begin : g_part
    for (genvar b = 0; b < 4; b++) begin : g_band
      a_capture_hold: assert property (@(posedge clk) disable iff (!rst_n)
                                       !psum_valid[p][b] |=> $stable({sum_i_q[p][b], sum_q_q[p][b]}))
        else gating_intent::fail($sformatf("%m: capture of partition %0d band %0d loaded without its flag", p, b));
    end
  end

endmodule

module readout_intent (
  input logic clk,
  input logic rst_n,
  input logic issue,
  input logic [1:0] issue_q,
  input logic [2:0][8:0] issue_word_q
);

  initial gating_intent::attach("readout_intent");

  default clocking @(posedge clk); endclocking
  default disable iff (!rst_n);

  a_word0_hold: assert property (!issue |=> $stable(issue_word_q[0]))
    else gating_intent::fail($sformatf("%m: issue_word_q[0] loaded without issue"));

  a_word1_hold: assert property (!issue_q[0] |=> $stable(issue_word_q[1]))
    else gating_intent::fail($sformatf("%m: issue_word_q[1] loaded without issue_q[0]"));

  a_word2_hold: assert property (!issue_q[1] |=> $stable(issue_word_q[2]))
    else gating_intent::fail($sformatf("%m: issue_word_q[2] loaded without issue_q[1]"));

endmodule

module regfile_intent (
  input logic clk,
  input logic rst_n,
  input logic reg_req,
  input logic write,
  input logic [11:0] address,
  input logic [31:0] data,
  input logic pending,
  input logic reg_ack,
  input logic [31:0] reg_rdata
);

  initial gating_intent::attach("regfile_intent");

  default clocking @(posedge clk); endclocking
  default disable iff (!rst_n);

  a_request_hold: assert property (!reg_req |=> $stable({write, address, data}))
    else gating_intent::fail($sformatf("%m: write, address or data loaded without reg_req"));

  a_rdata_hold: assert property (!(pending || reg_ack) |=> $stable(reg_rdata))
    else gating_intent::fail($sformatf("%m: reg_rdata loaded without pending or reg_ack"));

endmodule

module acq_ctrl_intent (
  input logic clk,
  input logic rst_n,
  input logic fire,
  input logic fire_hold,
  input logic [7:0] strobe_gate,
  input logic [7:0] strobe_offset
);

  initial gating_intent::attach("acq_ctrl_intent");

  a_strobe_hold: assert property (@(posedge clk) disable iff (!rst_n)
                                  !(fire && !fire_hold) |=> $stable({strobe_gate, strobe_offset}))
    else gating_intent::fail($sformatf("%m: strobe_gate or strobe_offset loaded without an accepted strobe"));

endmodule

// BINDS
bind bomet_tfm gating_intent_summary u_gating_summary (.clk(clk));

bind sram_256x64 sram_read_intent #(.WORDS(256)) u_gating_intent (
  .clk(clk), .en(en), .we(we), .read_q(read_q), .rdata(rdata)
);

bind sram_512x64 sram_read_intent #(.WORDS(512)) u_gating_intent (
  .clk(clk), .en(en), .we(we), .read_q(read_q), .rdata(rdata)
);

bind tfm_part part_intent u_gating_intent (
  .clk(clk), .rst_n(rst_n),
  .smp_valid(smp_valid), .smp_pair_q(smp_pair_q), .smp_data_q(smp_data_q), .smp_store_q(smp_store_q),
  .smp_index_q(smp_index_q),
  .pix_valid(pix_valid), .pix_tx_delay_q(pix_tx_delay_q), .pix_tx_weight_q(pix_tx_weight_q),
  .pix_rx_delay_q(pix_rx_delay_q), .pix_rx_weight_q(pix_rx_weight_q)
);

bind tfm_filter_bank filter_bank_intent u_gating_intent (
  .clk(clk), .rst_n(rst_n),
  .smp_valid(smp_valid), .issue_valid(issue_valid), .issue_done(issue_done), .queue_count(queue_count),
  .first_valid(first_valid), .first_channel(first_channel), .first_sample(first_sample),
  .first_store(first_store), .first_index(first_index),
  .second_valid(second_valid), .second_channel(second_channel), .second_sample(second_sample),
  .second_store(second_store), .second_index(second_index),
  .store_addr(store_addr), .store_word(store_word)
);

bind tfm_filter_band filter_band_intent u_gating_intent (
  .clk(clk), .rst_n(rst_n), .step(step), .scaled_i(scaled_i), .scaled_q(scaled_q)
);

bind tfm_term_pipe term_pipe_intent #(.PHASE_W(SUM_PHASE_W)) u_gating_intent (
  .clk(clk), .rst_n(rst_n),
  .pix_valid(pix_valid), .weight_read(weight_read),
  .window_active(window_active), .sum_phase(sum_phase), .sum_last(sum_last)
);

bind tfm_band_sum band_sum_intent #(.BANDS(BANDS), .WIDTH(SUM_W)) u_gating_intent (
  .clk(clk), .rst_n(rst_n),
  .band_valid(band_valid), .psum_valid(psum_valid), .sum_i(sum_i), .sum_q(sum_q)
);

bind tfm_accumulate accumulate_intent u_gating_intent (
  .clk(clk), .rst_n(rst_n), .psum_valid(psum_valid), .sum_i_q(sum_i_q), .sum_q_q(sum_q_q)
);

bind tfm_readout readout_intent u_gating_intent (
  .clk(clk), .rst_n(rst_n), .issue(issue), .issue_q(issue_q[1:0]), .issue_word_q(issue_word_q)
);

bind tfm_regfile regfile_intent u_gating_intent (
  .clk(clk), .rst_n(rst_n),
  .reg_req(reg_req), .write(write), .address(address), .data(data),
  .pending(pending), .reg_ack(reg_ack), .reg_rdata(reg_rdata)
);

bind tfm_acq_ctrl acq_ctrl_intent u_gating_intent (
  .clk(clk), .rst_n(rst_n),
  .fire(fire), .fire_hold(fire_hold), .strobe_gate(strobe_gate), .strobe_offset(strobe_offset)
);
