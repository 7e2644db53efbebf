#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402
from netlist import Nets, read_netlists  # noqa: E402

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SHIFT_PERIOD_NS = 20.0
EXTRA_CYCLES = 256                      # bits checked after the longest chain is full

# The library models leave out the integrated clock gates, whose Liberty has
# no function. Their latch is open while the clock is low.
CLOCK_GATES = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


class ChainError(Exception):
    pass


# CHAIN TRACE
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.nets = {}

    def nets_of(self, name):
        if name not in self.nets:
            self.nets[name] = Nets(self.modules[name], self.modules)
        return self.nets[name]

    def ends(self, module, net, parity, seen):
        """The scan elements that a net reaches through buffers and inverters."""
        nets = self.nets_of(module)
        found = []
        for bit in self.modules[module].port_bits("scan_out"):
            if nets.find(bit) == net:
                found.append(("port", bit, parity))
        for master, name, pin in nets.loads.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", name, parity))
            elif master in self.modules and pin.startswith("scan_in["):
                found.append(("block", (master, name, pin), parity))
            elif PASS_THROUGH.match(master) and pin == "A" and name not in seen:
                seen.add(name)
                output = nets.pins.get((name, "X")) or nets.pins.get((name, "Y"))
                if output:
                    found += self.ends(module, output, parity ^ bool(INVERTER.match(master)), seen)
        return found

    def follow(self, module, start, prefix=""):
        """Flops from a net to the scan_out bit it reaches: (flops, parity, port bit)."""
        nets = self.nets_of(module)
        net, parity, flops = nets.find(start), 0, []
        while True:
            found = self.ends(module, net, parity, set())
            if len(found) != 1:
                what = ", ".join(f"{kind} {target}" for kind, target, _ in found) or "nothing"
                raise ChainError(f"{prefix or module}: after {len(flops)} flops the chain reaches {what}")
            kind, target, parity = found[0]
            if kind == "port":
                return flops, parity, target
            if kind == "flop":
                flops.append(prefix + target)
                if len(flops) > 1_000_000:
                    raise ChainError(f"{prefix or module}: the chain loops")
                net = nets.pins.get((target, "Q"))
                if net is None:
                    raise ChainError(f"{prefix}{target}: Q is not connected")
                continue
            master, name, pin = target
            inner, inner_parity, exit_bit = self.follow(master, pin, f"{prefix}{name}/")
            flops += inner
            parity ^= inner_parity
            net = nets.pins.get((name, exit_bit))
            if net is None:
                raise ChainError(f"{prefix}{name}: {exit_bit} is not connected")


def trace_chains(modules, top):
    tracer = Tracer(modules)
    chains = []
    for bit in modules[top].port_bits("scan_in"):
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        flops, parity, end = tracer.follow(top, bit)
        if end != f"scan_out[{index}]":
            raise ChainError(f"{bit} comes out at {end}")
        chains.append((index, flops, parity))
    return sorted(chains)


# BENCH
def width(port):
    _, _, msb, lsb = port
    return 1 if msb is None else abs(msb - lsb) + 1


def write_bench(path, module, chains):
    longest = max(len(flops) for _, flops, _ in chains)
    cycles = longest + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines += [f"  localparam int CHAINS = {len(chains)};",
              f"  localparam int CYCLES = {cycles};",
              "  localparam int PORT [CHAINS] = '{" + ", ".join(str(i) for i, _, _ in chains) + "};",
              "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(f)) for _, f, _ in chains) + "};",
              "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(int(p)) for _, _, p in chains) + "};",
              ""]

    # DUT
    lines.append("  // DUT")
    for port in module.ports:
        name, direction, msb, lsb = port
        bits = f" [{msb}:{lsb}]" if msb is not None else ""
        if direction == "input":
            value = {"scan_en": "'1", "rst_n": "'1"}.get(name, "'0")
            lines.append(f"  logic{bits} {name} = {value};")
        else:
            lines.append(f"  wire{bits} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _, _ in module.ports)
    lines += ["", f"  {module.name} dut (", connections, "  );", ""]

    # SHIFT
    lines += [
        "  // SHIFT",
        "  // Every chain gets its own pseudo-random stream from the first cycle.",
        "  // A flop starts unknown, so a chain's output must stay unknown for",
        "  // exactly LENGTH cycles and then repeat the stream.",
        "  bit stream [CHAINS][CYCLES];",
        "  int unsigned state [CHAINS];",
        "  int first_known [CHAINS];",
        "  int checked [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int failures;",
        "",
        "  initial begin",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      state[c] = 32'h9e3779b9 * (c + 1);",
        "      first_known[c] = -1;",
        "      checked[c] = 0;",
        "      mismatches[c] = 0;",
        "    end",
        "    failures = 0;",
        "    clk = 1'b0;",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        state[c] ^= state[c] << 13;",
        "        state[c] ^= state[c] >> 17;",
        "        state[c] ^= state[c] << 5;",
        "        stream[c][t] = state[c][0];",
        "        scan_in[PORT[c]] = state[c][0];",
        "      end",
        f"      #{SHIFT_PERIOD_NS / 2} clk = 1'b1;",
        f"      #{SHIFT_PERIOD_NS / 2} clk = 1'b0;",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        logic out;",
        "        int edges;",
        "        out = scan_out[PORT[c]];",
        "        edges = t + 1;",
        "        if (first_known[c] < 0 && !$isunknown(out))",
        "          first_known[c] = edges;",
        "        if (edges >= LENGTH[c]) begin",
        "          checked[c]++;",
        "          if (out !== (stream[c][edges - LENGTH[c]] ^ INVERT[c]))",
        "            mismatches[c]++;",
        "        end",
        "      end",
        "    end",
        "",
        "    // REPORT",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (first_known[c] != LENGTH[c] || mismatches[c] != 0 || checked[c] < 1)",
        "        failures++;",
        "      $display(\"chain %0d: length %0d, first known output after %0d edges, %0d bits checked, %0d mismatches\",",
        "               PORT[c], LENGTH[c], first_known[c], checked[c], mismatches[c]);",
        "    end",
        "    if (failures != 0)",
        "      $error(\"scan shift: %0d chains failed\", failures);",
        "    else",
        "      $display(\"scan shift: all %0d chains passed\", CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# MODELS
def write_models(work, liberty, modules):
    cells = work / "cells.v"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                   check=True, stdout=subprocess.DEVNULL)
    defined = set(re.findall(r"^module (\S+)\(", cells.read_text(), re.M)) | {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
    (work / "clock_gates.v").write_text(CLOCK_GATES)

    # Macros sit on no chain, so they stand as empty shells with inout pins.
    shells = {}
    for module in modules.values():
        for master, _, pins in module.instances:
            if master in modules or master in defined:
                continue
            shell = shells.setdefault(master, {})
            for pin, bits in pins.items():
                shell[pin] = max(shell.get(pin, 1), len(bits))
    text = []
    for master, pins in sorted(shells.items()):
        text.append(f"module {master} ({', '.join(pins)});")
        text += [f"  inout {f'[{size - 1}:0] ' if size > 1 else ''}{pin};" for pin, size in pins.items()]
        text.append("endmodule\n")
    (work / "shells.v").write_text("\n".join(text))
    return [cells, work / "clock_gates.v", work / "shells.v"], sorted(shells)


# RUN
def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlist:
        if not Path(path).is_file():
            print(f"FAIL  netlist {path} is missing")
            return 1
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        print(f"FAIL  no module {args.top} in {', '.join(args.netlist)}")
        return 1
    try:
        chains = trace_chains(modules, args.top)
    except ChainError as error:
        print(f"FAIL  chain trace: {error}")
        return 1
    if len(chains) != args.chains:
        print(f"FAIL  {len(chains)} chains at {args.top}'s scan_in, expected {args.chains}")
        return 1
    for index, flops, parity in chains:
        print(f"      chain {index}: {len(flops)} flops by the netlist{', inverting' if parity else ''}")
    # A release that must not change the chains names their lengths, in port order.
    if args.lengths:
        expected = [int(v) for v in args.lengths.split(",")]
        found = [len(flops) for _, flops, _ in chains]
        if expected != found:
            print(f"FAIL  chain lengths {','.join(map(str, found))}, not {args.lengths}")
            return 1
        print(f"ok    chain lengths {args.lengths}, as given")

    models, shells = write_models(work, args.liberty, modules)
    if shells:
        print(f"      macros as empty shells: {', '.join(shells)}")
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, modules[args.top], chains)
    files = work / "files.f"
    files.write_text("\n".join(str(Path(p).resolve()) for p in [*models, *args.netlist, bench]) + "\n")
    command = [word.format(files=files, top="scan_shift_tb") for word in shlex.split(args.simulate)]
    log = work / "simulation.log"
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL  the simulation ran past {args.timeout} s; see {log}")
            return 1
    text = log.read_text()

    # VERDICT
    failed = 0
    reported = dict(re.findall(r"^chain (\d+): (.*)$", text, re.M))
    for index, flops, _ in chains:
        line = reported.get(str(index))
        match = line and re.match(r"length (\d+), first known output after (-?\d+) edges, (\d+) bits checked, (\d+) mismatches", line)
        if not match:
            print(f"FAIL  chain {index}: no result in {log}")
            failed += 1
            continue
        length, first, checked, mismatches = map(int, match.groups())
        ok = length == len(flops) and first == length and mismatches == 0 and checked > 0
        print(f"{'ok   ' if ok else 'FAIL '} chain {index}: {length} flops, output known after {first} edges, "
              f"{checked} bits checked, {mismatches} mismatches")
        failed += not ok
    if result.returncode != 0 and not failed:
        print(f"FAIL  the simulator exited with {result.returncode}; see {log}")
        failed += 1
    if not failed and "scan shift: all" not in text:
        print(f"FAIL  the bench did not close; see {log}")
        failed += 1
    print(f"scan shift failed, {failed} findings" if failed else f"scan shift passed on {len(chains)} chains")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Shifts a stream through every scan chain of a netlist in simulation.")
    parser.add_argument("--netlist", action="append", required=True, help="a structural netlist; the top's and each block's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="the number of chains expected at the top's ports")
    parser.add_argument("--liberty", required=True, help="the cell library whose functions model the cells")
    parser.add_argument("--simulate", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--lengths", help="the chains' lengths that the netlist must hold, comma-separated, in port order")
    parser.add_argument("--expect-failure", metavar="TEXT", action="append",
                        help="pass only if the check fails with each TEXT in a FAIL line")
    args = parser.parse_args()
    if args.expect_failure:
        return expect_failure.run(lambda: check(args), args.expect_failure)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
