#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# LIBERTY
def cell_block(text, cell):
    start = re.search(rf'cell\s*\(\s*"?{cell}"?\s*\)\s*{{', text)
    if not start:
        raise ValueError(f"no cell {cell} in the Liberty")
    depth, i = 1, start.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[i], 0)
        i += 1
    return text[start.end():i]


def pin_block(cell_text, pin):
    start = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*{{', cell_text)
    if not start:
        raise ValueError(f"no pin {pin}")
    depth, i = 1, start.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(cell_text[i], 0)
        i += 1
    return cell_text[start.end():i]


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


def table(pin_text, related, kind):
    for timing in re.finditer(r"timing\s*\(\s*\)\s*{(.*?)\n\s{6}}", pin_text, re.S):
        body = timing.group(1)
        if not re.search(rf'related_pin\s*:\s*"{related}"', body):
            continue
        match = re.search(rf"{kind}\s*\(\s*\w+\s*\)\s*{{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                          rf"\s*values\s*\((.*?)\);", body, re.S)
        if match:
            slews, loads = numbers(match.group(1)), numbers(match.group(2))
            values = numbers(match.group(3))
            rows = [values[k * len(loads):(k + 1) * len(loads)] for k in range(len(slews))]
            return slews, loads, rows
    raise ValueError(f"no {kind} from {related}")


def lookup(tab, slew, load):
    slews, loads, rows = tab

    def bracket(axis, value):
        k = max(0, min(len(axis) - 2, sum(1 for a in axis if a <= value) - 1))
        return k, (value - axis[k]) / (axis[k + 1] - axis[k])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def input_cap(text, cell, pin):
    match = re.search(r"\bcapacitance\s*:\s*([\d.eE-]+)", pin_block(cell_block(text, cell), pin))
    return float(match.group(1))


# REACH
# Gate delay from the slow corner's tables at the wire's and loads' whole
# capacitance, plus the wire's own Elmore delay to the far loads.
def stage_delay(text, driver, pin, output, length, args):
    cell = cell_block(text, driver)
    out = pin_block(cell, output)
    wire_c = args.wire_c * length
    loads = args.loads * input_cap(text, args.load_cell, "A")
    worst = 0.0
    for kind in ("cell_rise", "cell_fall"):
        gate = lookup(table(out, pin, kind), args.slew, wire_c + loads)
        wire = args.wire_r * length * (wire_c / 2 + loads) / 1000.0
        worst = max(worst, gate + wire)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Wire length that a spare gate can drive within a delay at the slow corner.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--driver", action="append", required=True, help="cell:input:output")
    parser.add_argument("--load-cell", default="sg13g2_nand2_1")
    parser.add_argument("--loads", type=int, default=4)
    parser.add_argument("--slew", type=float, default=0.2, help="input transition, ns")
    parser.add_argument("--rc", required=True, help="the platform's layer and wire RC script")
    parser.add_argument("--budget", type=float, required=True, help="ns")
    parser.add_argument("--lengths", default="0,100,200,250,320,400,500")
    args = parser.parse_args()

    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", Path(args.rc).read_text())
    if not match:
        print(f"FAIL  no signal wire RC in {args.rc}")
        return 1
    args.wire_r, args.wire_c = float(match.group(1)) * 1000.0, float(match.group(2))
    print(f"signal wire {args.wire_r:.3f} ohm/um, {1000 * args.wire_c:.4f} fF/um; {args.loads} loads of "
          f"{args.load_cell}, input slew {args.slew} ns")
    text = Path(args.liberty).read_text()
    lengths = [float(v) for v in args.lengths.split(",")]
    print(f"{'driver':24s}" + "".join(f"{int(v):>7d}" for v in lengths) + "   reach at "
          f"{args.budget:.2f} ns")
    for item in args.driver:
        driver, pin, output = item.split(":")
        delays = [stage_delay(text, driver, pin, output, length, args) for length in lengths]
        reach = 0
        while reach < 5000 and stage_delay(text, driver, pin, output, reach + 10, args) <= args.budget:
            reach += 10
        print(f"{driver:24s}" + "".join(f"{d:7.3f}" for d in delays) + f"   {reach} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
