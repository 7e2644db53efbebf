#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CELL_OUTPUTS, Nets, read_netlists  # noqa: E402

SRAM = re.compile(r"^RM_IHPSG13_")
FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
GATE = re.compile(r"^sg13g2_(slgcp|lgcp)")
# Only these inputs carry data into a stage: scan, reset and clock pins do not.
FLOP_DATA = {"D"}
SRAM_SKIP = re.compile(r"^A_CLK$|^A_BIST_CLK$")


class Graph:
    """Cells of one module with the nets that each pin reaches, from its Nets."""

    def __init__(self, module, modules):
        self.nets = Nets(module, modules)
        self.module = module
        self.modules = modules
        self.drivers = {}
        self.cells = {}
        for master, name, pins in module.instances:
            inputs, outputs = [], []
            for pin, bits in pins.items():
                child = modules.get(master)
                names = child.port_bits(pin) if child else [pin] if len(bits) == 1 else \
                    [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for pin_bit in names:
                    root = self.nets.pins[(name, pin_bit)]
                    output = (child.direction(pin) == "output") if child else \
                        (pin.startswith("A_DOUT") if SRAM.match(master) else pin in CELL_OUTPUTS)
                    (outputs if output else inputs).append((pin_bit, root))
                    if output:
                        self.drivers.setdefault(root, []).append(name)
            self.cells[name] = (master, inputs, outputs)

    def kind(self, master):
        if master in self.modules:
            return "block"
        if SRAM.match(master):
            return "sram"
        if FLOP.match(master):
            return "flop"
        if GATE.match(master):
            return "gate"
        return "logic"

    def port_net(self, bit):
        return self.nets.find(bit)


def stages_inside(graph, sources):
    """Fewest sequential elements from each source net to every net, by 0-1 breadth-first search."""
    distance = {net: 0 for net in sources}
    queue = deque(sources)
    while queue:
        net = queue.popleft()
        here = distance[net]
        for master, name, pin in graph.nets.loads.get(net, []):
            if name not in graph.cells:
                continue
            kind = graph.kind(master)
            if kind in ("gate", "block"):
                continue
            if kind == "flop" and pin not in FLOP_DATA:
                continue
            if kind == "sram" and SRAM_SKIP.match(pin):
                continue
            step = 0 if kind == "logic" else 1
            for _, out in graph.cells[name][2]:
                if distance.get(out, 1 << 30) > here + step:
                    distance[out] = here + step
                    if step:
                        queue.append(out)
                    else:
                        queue.appendleft(out)
    return distance


def cone(graph, net, forward):
    """Sequential elements and ports reached from a net through logic alone."""
    found, seen, stack = set(), set(), [net]
    ports = {graph.port_net(bit) for port, *_ in graph.module.ports for bit in graph.module.port_bits(port)}
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.add(("port", net))
        if forward:
            for master, name, pin in graph.nets.loads.get(net, []):
                kind = graph.kind(master)
                if kind == "logic":
                    stack.extend(out for _, out in graph.cells[name][2])
                elif pin in FLOP_DATA or kind in ("sram", "block"):
                    found.add((kind, name))
        else:
            for name in graph.drivers.get(net, []):
                master, inputs, _ = graph.cells[name]
                kind = graph.kind(master)
                if kind == "logic":
                    stack.extend(root for _, root in inputs)
                else:
                    found.add((kind, name))
    return found


def unit(name):
    """The register's module path and bus, without bit indices."""
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top", default="bomet_tfm")
    parser.add_argument("--part", default="tfm_part")
    parser.add_argument("--inputs", default="pix_")
    parser.add_argument("--outputs", default="psum_")
    args = parser.parse_args()

    modules = read_netlists([args.part_netlist, args.top_netlist])
    for name in (args.top, args.part):
        if name not in modules:
            sys.exit(f"FAIL  no module {name} in the netlists")
    part = Graph(modules[args.part], modules)
    top = Graph(modules[args.top], modules)

    # INSIDE THE PARTITION
    inputs = [(port, bit) for port, direction, _, _ in part.module.ports if direction == "input"
              and port.startswith(args.inputs) for bit in part.module.port_bits(port)]
    outputs = [(port, bit) for port, direction, _, _ in part.module.ports if direction == "output"
               and port.startswith(args.outputs) for bit in part.module.port_bits(port)]
    if not inputs or not outputs:
        sys.exit("FAIL  no partition ports match the given prefixes")
    print(f"inside {args.part}: fewest sequential elements from each input bus to each output bus")
    results = {}
    for port in sorted({port for port, _ in inputs}):
        distance = stages_inside(part, [part.port_net(bit) for name, bit in inputs if name == port])
        for out_port in sorted({name for name, _ in outputs}):
            values = [distance.get(part.port_net(bit)) for name, bit in outputs if name == out_port]
            reached = [value for value in values if value is not None]
            results[(port, out_port)] = (min(reached), max(reached), len(reached), len(values)) if reached else None
            if reached:
                print(f"  {port:14s} -> {out_port:11s} {min(reached)} to {max(reached)} "
                      f"({len(reached)} of {len(values)} bits reached)")
            else:
                print(f"  {port:14s} -> {out_port:11s} not reached")
    if not any(results.values()):
        sys.exit("FAIL  no output of the partition is reached from its inputs")

    # AT THE TOP
    instances = [name for master, name, _ in top.module.instances if master == args.part]
    if not instances:
        sys.exit(f"FAIL  no instance of {args.part} in {args.top}")
    print(f"at {args.top}: what drives each partition input and what each output reaches, through logic alone")
    for direction, prefix in (("input", args.inputs), ("output", args.outputs)):
        found = {}
        for instance in instances:
            for port, port_direction, _, _ in part.module.ports:
                if port_direction != direction or not port.startswith(prefix):
                    continue
                for bit in part.module.port_bits(port):
                    net = top.nets.pins.get((instance, bit))
                    if net is None:
                        continue
                    for kind, name in cone(top, net, forward=direction == "output"):
                        key = (kind, unit(name) if kind in ("flop", "sram") else name)
                        found[key] = found.get(key, 0) + 1
        for (kind, name), count in sorted(found.items()):
            print(f"  {direction:6s} {kind:5s} {name} ({count})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
