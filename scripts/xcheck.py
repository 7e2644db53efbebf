#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402

# Control outputs of the top and the partitions, by their net in bomet_tfm.
WATCHED = {
    "reg_ack": "reg_ack",
    "img_valid": "img_valid",
    "img_last": "img_last",
    "adc_en": "u_adc.EN",
    "adc_sync": "u_adc.SYNC",
    "pix_valid": "pix_valid (to u_part0..3)",
    "psum_valid": "psum_valid (from u_part0..3)",
}

# The monitor is bound into the top, so it runs under any bench. A cycle is
# sampled at the falling edge, once the synchronized reset has released.
MONITOR = """module xcheck_monitor #(parameter int CYCLES = 5000) (
  input logic clk,
  input logic rst_n_sync,
  input logic fire,
  input logic reg_ack,
  input logic img_valid,
  input logic img_last,
  input logic adc_en,
  input logic adc_sync,
  input logic [3:0] pix_valid,
  input logic [15:0] psum_valid
);

  int checked = 0;
  int unknown = 0;
  int strobes = 0;
  int acks = 0;
  int reported = 0;

  task automatic look(string name, logic [15:0] value, int width);
    logic [15:0] used;
    used = value & ((17'h1 << width) - 1);
    if ($isunknown(used)) begin
      unknown++;
      if (reported < 20) begin
        reported++;
        $display("xcheck: unknown %s = %b in cycle %0d after reset", name, used, checked);
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n_sync === 1'b1 && checked < CYCLES) begin
      look("reg_ack", reg_ack, 1);
      look("img_valid", img_valid, 1);
      look("img_last", img_last, 1);
      look("adc_en", adc_en, 1);
      look("adc_sync", adc_sync, 1);
      look("pix_valid", pix_valid, 4);
      look("psum_valid", psum_valid, 16);
      strobes += (fire === 1'b1);
      acks += (reg_ack === 1'b1);
      checked++;
      if (checked == CYCLES) begin
        $display("xcheck: %0d cycles checked, %0d unknown, %0d strobes, %0d acknowledges", checked, unknown, strobes, acks);
        $finish;
      end
    end
  end

  final
    if (checked < CYCLES)
      $display("xcheck: %0d cycles checked, %0d unknown, %0d strobes, %0d acknowledges", checked, unknown, strobes, acks);

endmodule

bind bomet_tfm xcheck_monitor #(.CYCLES(@CYCLES@)) u_xcheck (
  .clk(clk),
  .rst_n_sync(rst_n_sync),
  .fire(fire),
  .reg_ack(reg_ack),
  .img_valid(img_valid),
  .img_last(img_last),
  .adc_en(adc_en),
  .adc_sync(adc_sync),
  .pix_valid(pix_valid),
  .psum_valid(psum_valid)
);
"""


def expand(path):
    return os.path.expandvars(path)


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    root = Path.cwd()
    sources = [root / expand(p) for p in design["files"]]
    bench = [Path(expand(p)) if os.path.isabs(expand(p)) else root / expand(p) for p in design["bench"]["files"]]

    # A bad case swaps one line of the RTL in a copy of its file.
    if args.edit:
        edit = json.loads(Path(args.edit).read_text())
        target = root / edit["file"]
        text = target.read_text()
        if edit["old"] not in text:
            print(f"FAIL  the edit's text is not in {edit['file']}")
            return 1
        copy = work / target.name
        copy.write_text(text.replace(edit["old"], edit["new"], 1))
        sources = [copy if p == target else p for p in sources]

    bench += [Path(expand(p)) for p in args.cell_model]
    missing = [str(p) for p in sources + bench if not p.is_file()]
    if missing:
        print(f"FAIL  missing source {missing[0]}")
        return 1
    monitor = work / "xcheck_monitor.sv"
    monitor.write_text(MONITOR.replace("@CYCLES@", str(args.cycles)))
    files = work / "files.f"
    defines = [f"+define+{name}" for name in design.get("defines", [])]
    files.write_text("\n".join(defines + [str(p) for p in sources + bench] + [str(monitor)]) + "\n")

    failed = 0
    for test in args.test:
        command = []
        for word in shlex.split(args.simulate):
            if word == "{plusargs}":
                command += [f"+{plusarg}" for plusarg in test.split()]
            else:
                command.append(word.format(files=files, top=design["bench"]["top"]))
        log = work / f"{re.sub(r'[^A-Za-z0-9]+', '_', test).strip('_')}.log"
        with open(log, "w") as stream:
            try:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=root, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                print(f"FAIL  {test}: the simulation ran past {args.timeout} s; see {log}")
                failed += 1
                continue
        text = log.read_text()
        match = re.search(r"^xcheck: (\d+) cycles checked, (\d+) unknown, (\d+) strobes, (\d+) acknowledges", text, re.M)
        if not match:
            print(f"FAIL  {test}: no monitor summary, the simulator exited with {result.returncode}; see {log}")
            failed += 1
            continue
        cycles, unknown, strobes, acks = map(int, match.groups())
        names = sorted(set(re.findall(r"^xcheck: unknown (\S+)", text, re.M)))
        problems = []
        if unknown:
            problems.append(f"{unknown} unknown values ({', '.join(WATCHED[n] for n in names)})")
        if cycles < args.cycles:
            problems.append(f"the bench ended after {cycles} of {args.cycles} cycles")
        if strobes == 0 or acks == 0:
            problems.append(f"traffic missing ({strobes} strobes, {acks} register acknowledges)")
        if "BENCH FAIL" in text or re.search(r"^ERROR", text, re.M):
            problems.append("the bench reported an error")
        status = "FAIL " if problems else "ok   "
        print(f"{status} {test}: {cycles} cycles after reset, {unknown} unknown, {strobes} strobes, {acks} acknowledges"
              + (f"; {'; '.join(problems)}" if problems else ""))
        failed += bool(problems)
    watched = ", ".join(WATCHED.values())
    print(f"xcheck failed on {failed} runs" if failed else f"xcheck passed: {watched} known in every cycle")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Runs the top's bench in four states and watches the control outputs for unknowns after reset.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--test", action="append", required=True, help="plusargs of one run, such as 'test=early'")
    parser.add_argument("--cell-model", action="append", default=[], help="the kit's model of a cell that the RTL instantiates")
    parser.add_argument("--cycles", type=int, default=5000)
    parser.add_argument("--simulate", required=True, help="command with {files}, {top} and {plusargs} as a word of its own")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--edit", help="JSON with file, old and new: a line of the RTL to change")
    parser.add_argument("--expect-failure", metavar="TEXT", action="append",
                        help="pass only if the check fails with each TEXT in a FAIL line")
    args = parser.parse_args()
    if shutil.which(shlex.split(args.simulate)[0]) is None:
        print(f"FAIL  no simulator {shlex.split(args.simulate)[0]}")
        return 1
    if args.expect_failure:
        return expect_failure.run(lambda: check(args), args.expect_failure)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
