#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import generate                       # noqa: E402
from model import tfm                  # noqa: E402
from model.block import READOUT_TAIL   # noqa: E402

CHECKED = (0, 7, 15)                   # firings whose partition ports are compared
RETURN_DELAY = 6
PORT_DELAY = RETURN_DELAY - 1          # term register to the partition's output register

# PROBE
# A second top around the bench, for this script only: it reads the ports of
# the four partitions, which the bench itself must not reach.
PROBE = r"""
module lanes_probe;
  bomet_tfm_tb bench ();

  localparam int LANES = %(lanes)d;
  localparam int WINDOWS = %(windows)d;
  localparam int SLOTS = %(slots)d;
  logic [105:0] terms [4 * SLOTS * 1024];
  logic [147:0] sums [4 * SLOTS * WINDOWS];
  logic [63:0]  words [4 * SLOTS * 512];   // image word of each band after the checked firing
  int  read_cycle [512];
  int  write_cycle [512];
  int  reads_done [4];
  int  writes_done [4];
  int  image_slot = -1;
  bit  image_last;
  int  selected [16];
  int  start_cycle [16];
  int  cycle = -1;
  int  errors = 0;
  int  pixels [4];
  int  windows [4];
  int  firing [4];
  int  first_pixel [4];
  int  first_window [4];
  int  worst_tail = -1000000;
  int  last_window_cycle;

  initial begin
    $readmemh("%(folder)s/probe_terms.hex", terms);
    $readmemh("%(folder)s/probe_sums.hex", sums);
    $readmemh("%(folder)s/probe_words.hex", words);
    for (int i = 0; i < 16; i++) selected[i] = -1;
%(selected)s
%(starts)s
    for (int p = 0; p < 4; p++) begin pixels[p] = 0; windows[p] = 0; firing[p] = 0; end
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 20) $display("PROBE ERROR cycle %%0d: %%s", cycle, message);
  endfunction

  task automatic partition(int p, logic valid, logic [9:0] tx_delay, logic [9:0] tx_weight,
                           logic [35:0] rx_delay, logic [39:0] rx_weight,
                           logic [3:0] sum_valid, logic [71:0] sum_i, logic [71:0] sum_q);
    int slot;
    if (valid === 1'b1) begin
      if (pixels[p] == 0) begin
        first_pixel[p] = cycle;
        if (p == 0)
          image_schedule(firing[p], cycle);
        if (p == 0)
          $display("PROBE firing %%0d c0 - cs %%0d", firing[p], cycle - start_cycle[firing[p]]);
        if (cycle - start_cycle[firing[p]] > 30 || cycle < start_cycle[firing[p]])
          report($sformatf("partition %%0d firing %%0d: first pixel %%0d cycles after the compute start", p, firing[p], cycle - start_cycle[firing[p]]));
      end
      else if (cycle - first_pixel[p] != (16 * pixels[p]) / LANES) begin
        report($sformatf("partition %%0d pixel %%0d presented %%0d cycles after pixel 0", p, pixels[p], cycle - first_pixel[p]));
      end
      slot = selected[firing[p]];
      if (slot >= 0 && {tx_delay, tx_weight, rx_delay, rx_weight} !== terms[(p * SLOTS + slot) * 1024 + pixels[p]])
        report($sformatf("partition %%0d firing %%0d pixel %%0d terms %%h, expected %%h", p, firing[p], pixels[p],
                         {tx_delay, tx_weight, rx_delay, rx_weight}, terms[(p * SLOTS + slot) * 1024 + pixels[p]]));
      pixels[p]++;
    end
    if (sum_valid !== 4'd0) begin
      if (windows[p] == 0) begin
        first_window[p] = cycle;
        if (p == 0)
          $display("PROBE firing %%0d return delay %%0d", firing[p], cycle - first_pixel[p] + 1);
        if (cycle - first_pixel[p] != %(port_delay)d)
          report($sformatf("partition %%0d: window 0 %%0d cycles after pixel 0", p, cycle - first_pixel[p]));
      end
      else if (cycle - first_window[p] != windows[p]) begin
        report($sformatf("partition %%0d window %%0d not back to back", p, windows[p]));
      end
      slot = selected[firing[p]];
      if (slot >= 0 && {sum_valid, sum_i, sum_q} !== sums[(p * SLOTS + slot) * WINDOWS + windows[p]])
        report($sformatf("partition %%0d firing %%0d window %%0d sums %%h, expected %%h", p, firing[p], windows[p],
                         {sum_valid, sum_i, sum_q}, sums[(p * SLOTS + slot) * WINDOWS + windows[p]]));
      windows[p]++;
      if (windows[p] == WINDOWS) begin
        if (p == 0) last_window_cycle = cycle + 1;
        windows[p] = 0;
        pixels[p] = 0;
        firing[p]++;
      end
    end
  endtask

  // Accumulator slots: read of word w in E(2w) + 1, write in E(2w + 1) + 2.
  function automatic void image_schedule(int number, int first);
    image_slot = selected[number];
    image_last = (number == 15);
    for (int w = 0; w < 512; w++) begin
      read_cycle[w] = first + %(port_delay)d + 1 + (32 * w + 15) / LANES + 1;
      write_cycle[w] = first + %(port_delay)d + 1 + (32 * w + 31) / LANES + 2;
    end
    for (int b = 0; b < 4; b++) begin reads_done[b] = 0; writes_done[b] = 0; end
  endfunction

  task automatic image_port(int band, logic enable, logic write, logic [8:0] address, logic [63:0] data);
    int r;
    int w;
    if (image_slot < 0)
      return;
    r = reads_done[band];
    w = writes_done[band];
    if (r < 512 && cycle == read_cycle[r]) begin
      if (enable !== 1'b1 || write !== 1'b0 || address !== 9'(r))
        report($sformatf("image SRAM %%0d: no accumulator read of word %%0d", band, r));
      reads_done[band]++;
    end
    else if (w < 512 && cycle == write_cycle[w]) begin
      if (enable !== 1'b1 || write !== 1'b1 || address !== 9'(w))
        report($sformatf("image SRAM %%0d: no accumulator write of word %%0d", band, w));
      else if (data !== words[(band * SLOTS + image_slot) * 512 + w])
        report($sformatf("image SRAM %%0d word %%0d: wrote %%h, expected %%h", band, w, data,
                         words[(band * SLOTS + image_slot) * 512 + w]));
      writes_done[band]++;
    end
    else if (enable === 1'b1) begin
      if (write !== 1'b0 || !image_last)
        report($sformatf("image SRAM %%0d: access outside the accumulator's slots", band));
      else if (int'(address) >= w)
        report($sformatf("image SRAM %%0d: readout read of word %%0d before its write", band, address));
    end
    if (band == 3 && writes_done[3] == 512 && cycle > write_cycle[511] + 64)
      image_slot = -1;
  endtask

  always @(posedge bench.clk) begin
    if (cycle >= 0) begin
    image_port(0, bench.dut.u_img0.en, bench.dut.u_img0.we, bench.dut.u_img0.addr, bench.dut.u_img0.wdata);
    image_port(1, bench.dut.u_img1.en, bench.dut.u_img1.we, bench.dut.u_img1.addr, bench.dut.u_img1.wdata);
    image_port(2, bench.dut.u_img2.en, bench.dut.u_img2.we, bench.dut.u_img2.addr, bench.dut.u_img2.wdata);
    image_port(3, bench.dut.u_img3.en, bench.dut.u_img3.we, bench.dut.u_img3.addr, bench.dut.u_img3.wdata);
    partition(0, bench.dut.u_part0.pix_valid, bench.dut.u_part0.pix_tx_delay, bench.dut.u_part0.pix_tx_weight,
              bench.dut.u_part0.pix_rx_delay, bench.dut.u_part0.pix_rx_weight,
              bench.dut.u_part0.psum_valid, bench.dut.u_part0.psum_i, bench.dut.u_part0.psum_q);
    partition(1, bench.dut.u_part1.pix_valid, bench.dut.u_part1.pix_tx_delay, bench.dut.u_part1.pix_tx_weight,
              bench.dut.u_part1.pix_rx_delay, bench.dut.u_part1.pix_rx_weight,
              bench.dut.u_part1.psum_valid, bench.dut.u_part1.psum_i, bench.dut.u_part1.psum_q);
    partition(2, bench.dut.u_part2.pix_valid, bench.dut.u_part2.pix_tx_delay, bench.dut.u_part2.pix_tx_weight,
              bench.dut.u_part2.pix_rx_delay, bench.dut.u_part2.pix_rx_weight,
              bench.dut.u_part2.psum_valid, bench.dut.u_part2.psum_i, bench.dut.u_part2.psum_q);
    partition(3, bench.dut.u_part3.pix_valid, bench.dut.u_part3.pix_tx_delay, bench.dut.u_part3.pix_tx_weight,
              bench.dut.u_part3.pix_rx_delay, bench.dut.u_part3.pix_rx_weight,
              bench.dut.u_part3.psum_valid, bench.dut.u_part3.psum_i, bench.dut.u_part3.psum_q);
    if (bench.img_valid === 1'b1 && bench.img_ready === 1'b1 && bench.img_last === 1'b1) begin
      $display("PROBE readout tail %%0d", cycle - last_window_cycle);
    end
    end
    cycle++;
  end

  final $display("PROBE %%0d errors, %%0d firings seen", errors, firing[0]);
endmodule
"""


def probe_data(case, folder):
    """Expected pixel terms and band sums at the partitions' ports for the checked firings."""
    block = case.block
    firings = block.frames[0].firings
    windows = block.compute
    term_lines = []
    sum_lines = []
    per_partition_terms = [[] for _ in range(tfm.PARTITIONS)]
    per_partition_sums = [[] for _ in range(tfm.PARTITIONS)]
    for ordinal in CHECKED:
        firing = firings[ordinal]
        delay, weight, tx_delay, address, pair_weight = block.firing_terms(firing, firing.registers)
        products = tfm.lane_products(block.window(firing), address, pair_weight)
        valid, sums = tfm.lane_windows(products, block.lanes)
        tx_weight = weight[:, firing.index]
        for part in range(tfm.PARTITIONS):
            for pixel in range(tfm.PIXELS):
                word = int(tx_delay[pixel]) & 0x3FF
                word = (word << 10) | int(tx_weight[pixel])
                rx_delay = 0
                rx_weight = 0
                for lane in range(3, -1, -1):
                    rx_delay = (rx_delay << 9) | int(delay[pixel, 4 * part + lane])
                    rx_weight = (rx_weight << 10) | int(weight[pixel, 4 * part + lane])
                word = (word << 36) | rx_delay
                word = (word << 40) | rx_weight
                per_partition_terms[part].append("%027x" % word)
            for k in range(windows):
                word = 0
                for band in range(3, -1, -1):
                    word = (word << 1) | int(valid[part, k, band])
                for half in range(2):
                    for band in range(3, -1, -1):
                        word = (word << 18) | (int(sums[part, k, band, half]) & 0x3FFFF)
                per_partition_sums[part].append("%037x" % word)
    for part in range(tfm.PARTITIONS):
        term_lines.extend(per_partition_terms[part])
        sum_lines.extend(per_partition_sums[part])
    image = np.zeros((tfm.PIXELS, tfm.BANDS, 2), dtype=np.int64)
    snapshots = {}
    for ordinal, firing in enumerate(firings):
        image = tfm.accumulate(image, block.firing_contribution(firing, firing.registers), firing.first)
        if ordinal in CHECKED:
            snapshots[ordinal] = tfm.image_words(image)
    word_lines = []
    for band in range(tfm.BANDS):
        for ordinal in CHECKED:
            word_lines.extend("%016x" % int(value) for value in snapshots[ordinal][band])
    with open(os.path.join(folder, "probe_words.hex"), "w") as handle:
        handle.write("\n".join(word_lines) + "\n")
    with open(os.path.join(folder, "probe_terms.hex"), "w") as handle:
        handle.write("\n".join(term_lines) + "\n")
    with open(os.path.join(folder, "probe_sums.hex"), "w") as handle:
        handle.write("\n".join(sum_lines) + "\n")
    return [firing.compute_start.lo for firing in firings]


def build(lanes, folder, jobs):
    package = open(os.path.join(ROOT, "rtl", "tfm_pkg.sv")).read()
    changed, count = re.subn(r"parameter int LANES = \d+;", "parameter int LANES = %d;" % lanes, package)
    if count != 1:
        raise SystemExit("LANES not found in rtl/tfm_pkg.sv")
    with open(os.path.join(folder, "tfm_pkg.sv"), "w") as handle:
        handle.write(changed)
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [os.path.join(folder, "tfm_pkg.sv")]
    files += sorted(os.path.join(ROOT, "rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl"))
                    if name.endswith(".sv") and name != "tfm_pkg.sv")
    files += [os.path.join(sram, name) for name in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                                                    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
                                                    "RM_IHPSG13_1P_512x64_c2_bm_bist.v")]
    files += [os.path.join(folder, "clock_gate_cell.sv"),
              os.path.join(ROOT, "tb", "rxadc16.sv"), os.path.join(ROOT, "tb", "bomet_tfm_tb.sv"),
              os.path.join(folder, "lanes_probe.sv")]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "--no-assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "lanes_probe",
               "-Mdir", os.path.join(folder, "obj")] + files
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


CLOCK_GATE_CELL = """module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def sweep_one(lanes, base, jobs):
    folder = os.path.join(base, str(lanes))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    case = generate.Case("single_frame", lanes, seed=0x5EED1000 + lanes)
    generate.run_single_frame(case)
    case.build()
    case.write(folder)
    starts = probe_data(case, folder)
    limit = case.block.frame_limit()
    selected = "\n".join("    selected[%d] = %d;" % (ordinal, slot) for slot, ordinal in enumerate(CHECKED))
    start_lines = "\n".join("    start_cycle[%d] = %d;" % (ordinal, cycle) for ordinal, cycle in enumerate(starts))
    with open(os.path.join(folder, "lanes_probe.sv"), "w") as handle:
        handle.write(PROBE % {"lanes": lanes, "windows": case.block.compute, "slots": len(CHECKED),
                              "folder": folder, "selected": selected, "starts": start_lines,
                              "port_delay": PORT_DELAY})
    with open(os.path.join(folder, "clock_gate_cell.sv"), "w") as handle:
        handle.write(CLOCK_GATE_CELL)
    row = {"lanes": lanes, "limit": limit, "bound": case.block.frame_bound(case.block.frames[0])}
    if not build(lanes, folder, jobs):
        row["result"] = "build failed"
        return row
    run = subprocess.run([os.path.join(folder, "obj", "Vlanes_probe"), "+test=single_frame", "+cases=" + folder,
                          "+period_ns=8"], cwd=ROOT, capture_output=True, text=True, timeout=3600)
    output = run.stdout + run.stderr
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(output)
    frame = re.search(r"FIGURE frame_cycles (\d+)", output)
    delays = set(int(value) for value in re.findall(r"PROBE firing \d+ return delay (\d+)", output))
    offsets = [int(value) for value in re.findall(r"PROBE firing \d+ c0 - cs (\d+)", output)]
    tails = [int(value) for value in re.findall(r"PROBE readout tail (-?\d+)", output)]
    probe = re.search(r"PROBE (\d+) errors, (\d+) firings", output)
    row["frame"] = int(frame.group(1)) if frame else None
    row["delay"] = sorted(delays)
    row["c0"] = (min(offsets), max(offsets)) if offsets else None
    row["tail"] = max(tails) if tails else None
    row["probe_errors"] = int(probe.group(1)) if probe else None
    row["firings"] = int(probe.group(2)) if probe else None
    passed = "BENCH PASS" in output
    good = (passed and row["frame"] is not None and row["frame"] <= limit and row["delay"] == [RETURN_DELAY]
            and row["probe_errors"] == 0 and row["firings"] == 16 and row["tail"] is not None
            and row["tail"] <= READOUT_TAIL)
    row["result"] = "pass" if good else "FAIL"
    return row


def main():
    parser = argparse.ArgumentParser(description="Build and run the RTL at every LANES against the model.")
    parser.add_argument("--lanes", type=int, nargs="*", default=list(range(1, 9)))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "verif", "lanes"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    rows = [sweep_one(lanes, arguments.out, arguments.jobs) for lanes in arguments.lanes]
    print("%5s %8s %8s %8s %6s %8s %5s %6s %s" % ("LANES", "frame", "limit", "bound", "delay", "c0-cs", "tail",
                                                 "probe", "result"))
    for row in rows:
        print("%5d %8s %8d %8d %6s %8s %5s %6s %s" % (
            row["lanes"], row.get("frame"), row["limit"], row["bound"], row.get("delay"), row.get("c0"),
            row.get("tail"), row.get("probe_errors"), row["result"]))
    failed = [row for row in rows if row["result"] != "pass"]
    print("%d passed, %d failed" % (len(rows) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
