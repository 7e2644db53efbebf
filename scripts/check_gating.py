#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402
from netlist import Nets, read_netlists  # noqa: E402

FLOP = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp)_\d$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BENCH_PASS = "BENCH PASS"
MONITOR_LINE = re.compile(r"^gating: (\S+) (cycles (\d+)|gate (\d+) (\d+) (\d+))$")


class GatingError(Exception):
    pass


# CLOCK TREE
class ClockTree:
    """Clock gates and flops of one flat module, each flop with the gate nearest its clock pin."""

    def __init__(self, modules, top, clock_port):
        module = modules[top]
        for master, name, _ in module.instances:
            if master in modules:
                raise GatingError(f"{top} instantiates {master} ({name}) from the same netlist; "
                                  "only a flat netlist is read")
        nets = Nets(module, modules)
        self.drivers = {}
        self.cells = {}
        for master, name, pins in module.instances:
            self.cells[name] = (master, pins)
            for pin in pins:
                if pin in ("X", "Y", "GCLK", "Q", "Q_N", "L_HI", "L_LO"):
                    net = nets.pins.get((name, pin))
                    if net is not None:
                        self.drivers[net] = (name, pin)
        self.nets = nets
        self.clock = nets.find(clock_port)

        self.gates = sorted(name for name, (master, _) in self.cells.items() if CLOCK_GATE.match(master))
        self.flops = sorted(name for name, (master, _) in self.cells.items() if FLOP.match(master))
        self.gate_source = {gate: self.source(nets.pins.get((gate, "CLK"))) for gate in self.gates}
        self.flop_source = {flop: self.source(nets.pins.get((flop, "CLK"))) for flop in self.flops}

    def source(self, net):
        """What drives a clock pin through buffers and inverters: the clock port, a gate, a tie cell or another cell."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net == self.clock:
                return ("clock", None)
            driver = self.drivers.get(net)
            if driver is None:
                return ("other", f"undriven net {net}")
            name, pin = driver
            master = self.cells[name][0]
            if CLOCK_GATE.match(master) and pin == "GCLK":
                return ("gate", name)
            if TIE.match(master):
                return ("tied", name)
            if not PASS_THROUGH.match(master):
                return ("other", f"{master} {name}")
            net = self.nets.pins.get((name, "A"))
        return ("other", "no driver" if net is None else f"loop at {net}")


# UNITS
def unit_of(name, split):
    """The first scope of an instance path, and the second under a generate scope or a split scope."""
    scopes = name.split(".")[:-1]
    if not scopes:
        return "(top)"
    depth = 2 if scopes[0] in split or scopes[0].endswith("]") else 1
    return ".".join(scopes[:depth])


# SETTINGS
def read_settings(path, level):
    data = tomllib.loads(Path(path).read_text())
    floors = data.get("register_floor", {})
    if level not in floors:
        raise GatingError(f"{path} gives no register floor for {level}")
    split = set(data.get("split_units", {}).get(level, []))
    allowed = {}
    for entry in data.get("always_open", []):
        if entry.get("level") != level:
            continue
        if not entry.get("gate") or not str(entry.get("reason", "")).strip():
            raise GatingError(f"{path}: an always_open entry of {level} lacks its gate or reason")
        allowed[entry["gate"]] = entry["reason"].strip()
    return float(floors[level]), split, allowed


# BENCH FILES
def design_files(args, design, netlist_modules):
    """The design file's sources less those that define a netlist module, with the tree moved where asked."""
    old, _, new = (args.relocate or "=").partition("=")

    def place(path):
        path = os.path.expandvars(path)
        if old and (path == old or path.startswith(old.rstrip("/") + "/")):
            path = new.rstrip("/") + path[len(old.rstrip("/")):]
        return Path(path)

    sources = [place(p) for p in design["files"] + design["bench"]["files"]]
    missing = [str(p) for p in sources if not p.is_file()]
    if missing:
        raise GatingError(f"missing source {missing[0]}")
    kept = []
    for source in sources:
        defined = set(re.findall(r"^\s*module\s+(\w+)", source.read_text(errors="replace"), re.M))
        if not defined & netlist_modules:
            kept.append(source)
    return kept, place


def write_monitor(path, module, clock_port, gates):
    ports = ",\n".join([f"  input wire {clock_port}"] + [f"  input wire g{i}" for i in range(len(gates))])
    lines = ["module gating_monitor (", ports, ");", "",
             "  int cycles = 0;",
             f"  int edges [{len(gates)}];",
             f"  int unknown [{len(gates)}];", "",
             f"  initial for (int i = 0; i < {len(gates)}; i++) begin",
             "    edges[i] = 0;",
             "    unknown[i] = 0;",
             "  end", "",
             f"  always @(posedge {clock_port}) if ({clock_port} === 1'b1) cycles++;"]
    lines += [f"  always @(posedge g{i}) if (g{i} === 1'b1) edges[{i}]++; else unknown[{i}]++;"
              for i in range(len(gates))]
    lines += ["",
              "  final begin",
              "    $display(\"gating: %m cycles %0d\", cycles);",
              f"    for (int i = 0; i < {len(gates)}; i++)",
              "      $display(\"gating: %m gate %0d %0d %0d\", i, edges[i], unknown[i]);",
              "  end", "", "endmodule", ""]

    # Each gate's output is taken at its own pin, which every netlist names alike.
    connections = [f"  .{clock_port}({clock_port})"]
    connections += [f"  .g{i}(\\{gate} .GCLK)" for i, gate in enumerate(gates)]
    lines += [f"bind {module} gating_monitor u_gating_monitor (", ",\n".join(connections), ");", ""]
    Path(path).write_text("\n".join(lines))


# SIMULATION
def simulate(args, work, files, bench_top):
    command = []
    for word in shlex.split(args.simulate):
        if word == "{plusargs}":
            command += [f"+{plusarg}" for plusarg in (args.plusargs or "").split()]
        else:
            command.append(word.format(files=files, top=bench_top))
    log = work / "simulation.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise GatingError(f"the simulation ran past {args.timeout} s; see {log}")
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    run_line = next((line for line in lines if re.match(r"^run \S+: \d+ cycles", line)), None)
    monitors = defaultdict(dict)
    cycles = {}
    for line in lines:
        match = MONITOR_LINE.match(line)
        if not match:
            continue
        scope = match.group(1)
        if match.group(3) is not None:
            cycles[scope] = int(match.group(3))
        else:
            monitors[scope][int(match.group(4))] = (int(match.group(5)), int(match.group(6)))
    if result.returncode != 0:
        raise GatingError(f"the simulator exited with {result.returncode}; see {log}")
    # The monitor reports from its final block, after the bench's last line.
    bench_lines = [line for line in lines if not MONITOR_LINE.match(line)]
    if not bench_lines or bench_lines[-1] != BENCH_PASS:
        last = bench_lines[-1] if bench_lines else "nothing"
        raise GatingError(f"the bench did not pass (its last line: {last}); see {log}")
    return cycles, monitors, run_line, seconds, log


# REPORT
def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def natural(name):
    return [int(word) if word.isdigit() else word for word in re.split(r"(\d+)", name)]


def check(args):
    for path in [args.netlist, args.design, args.settings]:
        if not Path(path).is_file():
            print(f"FAIL  {path} is missing")
            return 1
    simulator = shlex.split(args.simulate)[0]
    if shutil.which(simulator) is None:
        print(f"FAIL  no simulator {simulator}")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        design = json.loads(Path(args.design).read_text())
        top = design["top"]
        clock_port = design["clocks"][0]["port"]
        floor, split, allowed = read_settings(args.settings, args.level)
        modules = read_netlists([args.netlist])
        if top not in modules:
            raise GatingError(f"no module {top} in {args.netlist}")
        tree = ClockTree(modules, top, clock_port)
        if not tree.gates:
            raise GatingError(f"no clock gate in {top}")
        if all(kind != "clock" for kind, _ in list(tree.gate_source.values()) + list(tree.flop_source.values())):
            raise GatingError(f"no gate or register of {top} takes its clock from the port {clock_port}")

        sources, place = design_files(args, design, set(modules))
        monitor = work / "gating_monitor.sv"
        write_monitor(monitor, top, clock_port, tree.gates)
        cell_models = [place(p) for p in args.cell_model]
        missing = [str(p) for p in cell_models if not p.is_file()]
        if missing:
            raise GatingError(f"missing cell model {missing[0]}")
        files = work / "files.f"
        defines = [f"+define+{name}" for name in design.get("defines", [])]
        files.write_text("\n".join(defines + [str(p.resolve()) for p in cell_models]
                                   + [str(Path(args.netlist).resolve())]
                                   + [str(p.resolve()) for p in sources] + [str(monitor)]) + "\n")
        cycles, monitors, run_line, seconds, log = simulate(args, work, files, design["bench"]["top"])
    except (GatingError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {args.level}: {error}")
        return 1

    # Every bound copy of the level must report every gate.
    if not monitors:
        print(f"FAIL  {args.level}: the monitor reported nothing; see {log}")
        return 1
    for scope, counts in sorted(monitors.items()):
        if sorted(counts) != list(range(len(tree.gates))) or cycles.get(scope, 0) <= 0:
            print(f"FAIL  {args.level}: {scope} reported {len(counts)} of {len(tree.gates)} gates "
                  f"and {cycles.get(scope, 0)} cycles; see {log}")
            return 1
    scopes = sorted(monitors)
    total_cycles = sum(cycles[s] for s in scopes)

    # GATES
    behind = defaultdict(list)
    other = []
    tied = []
    for flop, (kind, what) in tree.flop_source.items():
        if kind == "gate":
            behind[what].append(flop)
        elif kind == "other":
            other.append((flop, what))
        elif kind == "tied":
            tied.append(flop)
    closed = {}
    unknown = {}
    for index, gate in enumerate(tree.gates):
        edges = sum(monitors[s][index][0] for s in scopes)
        unknown[gate] = sum(monitors[s][index][1] for s in scopes)
        closed[gate] = total_cycles - edges - unknown[gate]

    print(f"clock gating of {args.level} ({top}), netlist {args.netlist}")
    print(f"      bench run: {run_line or 'no run line'}; {BENCH_PASS}; {seconds:.0f} s in the simulator")
    for scope in scopes:
        print(f"      monitor {scope}: {cycles[scope]:,} clock cycles")
    print()
    print(f"      {'gate':<48} {'cell':<15} {'regs':>5}  {'unit':<28} {'closed':>7}")
    for gate in sorted(tree.gates, key=lambda g: (-closed[g], natural(g))):
        units = sorted({unit_of(f, split) for f in behind[gate]}) or [unit_of(gate, split)]
        unit = units[0] if len(units) == 1 else f"{units[0]} and {len(units) - 1} more"
        master = tree.cells[gate][0]
        print(f"      {gate:<48} {master:<15} {len(behind[gate]):>5}  {unit:<28} "
              f"{percent(closed[gate], total_cycles):>6.1f}%")
    print()

    # UNITS
    unit_flops = defaultdict(int)
    unit_gated = defaultdict(int)
    unit_removed = defaultdict(int)
    # Flops whose clock is tied, the spares, never switch and are left out.
    for flop in tree.flops:
        if tree.flop_source[flop][0] == "tied":
            continue
        unit = unit_of(flop, split)
        unit_flops[unit] += 1
        kind, what = tree.flop_source[flop]
        if kind == "gate":
            unit_gated[unit] += 1
            unit_removed[unit] += closed[what]
    print(f"      {'unit':<32} {'gated':>6} {'regs':>6} {'share':>7} {'edges removed':>14}")
    for unit in sorted(unit_flops):
        edges = unit_flops[unit] * total_cycles
        print(f"      {unit:<32} {unit_gated[unit]:>6} {unit_flops[unit]:>6} "
              f"{percent(unit_gated[unit], unit_flops[unit]):>6.1f}% {percent(unit_removed[unit], edges):>13.1f}%")
    gated = sum(unit_gated.values())
    flops = len(tree.flops) - len(tied)
    removed = sum(unit_removed.values())
    print(f"      {'level ' + top:<32} {gated:>6} {flops:>6} {percent(gated, flops):>6.1f}% "
          f"{percent(removed, flops * total_cycles):>13.1f}%")
    print()
    print(f"      {len(tree.gates)} gates, {gated} of {flops} registers behind them; "
          f"{sum(1 for k, _ in tree.flop_source.values() if k == 'clock')} on the clock port alone")
    shut = [g for g in tree.gates if closed[g] == total_cycles]
    if shut:
        print(f"      {len(shut)} gates never open in the run, with {sum(len(behind[g]) for g in shut)} registers "
              f"behind them, such as {min(shut, key=natural)}")
    if tied:
        print(f"      {len(tied)} registers with a tied clock, such as {min(tied, key=natural)}, left out")
    if other:
        flop, what = other[0]
        print(f"      {len(other)} registers on another clock, such as {flop} from {what}; counted as not gated")
    feeding = [g for g in tree.gates if tree.gate_source[g][0] != "clock"]
    if feeding:
        print(f"      {len(feeding)} gates take their clock from another gate or cell, such as {feeding[0]}")

    # RULES
    failed = 0
    share = gated / flops if flops else 0.0
    if share < floor:
        print(f"FAIL  {args.level}: {gated} of {flops} registers behind clock gates ({100 * share:.1f}%), "
              f"floor {100 * floor:.1f}%")
        failed += 1
    else:
        print(f"ok    {args.level}: {gated} of {flops} registers behind clock gates ({100 * share:.1f}%), "
              f"floor {100 * floor:.1f}%")
    for gate in tree.gates:
        if closed[gate] > 0:
            continue
        if gate in allowed:
            print(f"ok    {args.level}: {gate} never closes, as listed: {allowed[gate]}")
        else:
            print(f"FAIL  {args.level}: {gate} never closes in {total_cycles:,} cycles "
                  f"({len(behind[gate])} registers behind it)")
            failed += 1
    stale = sorted(set(allowed) - set(tree.gates))
    for gate in stale:
        print(f"FAIL  {args.level}: {gate} is listed as always open, but the netlist has no such gate")
        failed += 1
    for gate in sorted(set(allowed) & set(tree.gates)):
        if closed[gate] > 0:
            print(f"FAIL  {args.level}: {gate} is listed as always open, but it closed in "
                  f"{closed[gate]:,} cycles; take it off the list")
            failed += 1
    with_unknown = [g for g in tree.gates if unknown[g]]
    if with_unknown:
        print(f"      {len(with_unknown)} gates gave unknown edges, counted as open, such as {with_unknown[0]} "
              f"({unknown[with_unknown[0]]})")
    print(f"clock gating of {args.level} failed, {failed} findings" if failed else f"clock gating of {args.level} passed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Counts each clock gate's closed cycles in a gate-level run of a bench "
                                                 "and judges a level's gating against its settings.")
    parser.add_argument("--level", required=True, help="the level's name in the settings")
    parser.add_argument("--netlist", required=True, help="the level's flat gate-level netlist")
    parser.add_argument("--design", required=True, help="design file: top, clock, sources and bench")
    parser.add_argument("--settings", required=True, help="floors and the gates allowed to stay open")
    parser.add_argument("--cell-model", action="append", default=[], help="a Verilog model file of the cells")
    parser.add_argument("--relocate", metavar="OLD=NEW", help="read the design file's paths under OLD from NEW")
    parser.add_argument("--plusargs", help="plusargs of the bench run, such as 'test=workload cases=DIR'")
    parser.add_argument("--simulate", required=True, help="command with {files}, {top} and {plusargs} as a word of its own")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect-failure", metavar="TEXT", action="append",
                        help="pass only if the check fails with each TEXT in a FAIL line")
    args = parser.parse_args()
    if args.expect_failure:
        return expect_failure.run(lambda: check(args), args.expect_failure)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
