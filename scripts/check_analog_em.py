#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402
from layout_shapes import Def, Lef, macro_pins  # noqa: E402

NETS = {"AVDD": 1.2, "AVSS": 0.0}      # nominal volts
SUPPLY = 1.2
DROP_LIMIT_PCT = 2.0                   # of the 1.2 V supply, for each of AVDD and AVSS
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SLACK = 0.001                          # um, for a node on a shape's edge


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            self.failures.append(text)


def read_rows(path, header):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [cell.strip() for cell in rows[0]] != header:
        raise ValueError(f"{path}: the header is not {','.join(header)}")
    body = [row for row in rows[1:] if any(cell.strip() for cell in row)]
    for number, row in enumerate(body, 2):
        if len(row) != len(header):
            raise ValueError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
    return body


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{where}: '{text}' is not a number") from None


def net_shapes(layout, lef, net):
    """Wires and vias of a net from the DEF, with its port and macro pin shapes, and its macro pins."""
    shapes = [(layer, box, via) for layer, box, via in layout.special.get(net, [])]
    shapes += [(layer, box, None) for pin in layout.pins.values() if pin["net"] == net for layer, box in pin["shapes"]]
    header = re.search(rf"^\s*- {net} (.*?)\+ USE", layout.section("SPECIALNETS"), re.M)
    members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.group(1)) if header else []
    macro_pin_list = []
    for instance, component in layout.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None or component["status"] is None:
            continue
        for pin in macro["pins"]:
            if (instance, pin) in members or ("*", pin) in members:
                placed = macro_pins(component, lef)[pin]
                shapes += [(layer, box, None) for layer, box in placed]
                macro_pin_list.append((instance, pin, macro["properties"].get(pin, {}), placed))
    return shapes, macro_pin_list


def check_net(net, ir_dir, layout, lef, report):
    current_file, voltage_file = ir_dir / f"{net}.current.csv", ir_dir / f"{net}.voltage.csv"
    for path in (current_file, voltage_file):
        if not path.is_file():
            report.check(False, f"{net}: {path} is missing")
            return
    try:
        segments = read_rows(current_file, CURRENT_HEADER)
        voltages = read_rows(voltage_file, VOLTAGE_HEADER)
    except ValueError as error:
        report.check(False, f"{net}: {error}")
        return
    report.check(bool(segments) and bool(voltages), f"{net}: {len(segments)} segments and {len(voltages)} pin voltages read")
    if not segments or not voltages:
        return
    shapes, pins = net_shapes(layout, lef, net)
    if not shapes:
        report.check(False, f"{net}: no shapes in the DEF")
        return

    # SEGMENTS AND VIAS
    worst = {"wire": (0.0, ""), "via": (0.0, "")}
    unmatched = []
    counts = {"wire": 0, "via": 0}
    over = []
    for row_number, row in enumerate(segments, 2):
        where = f"{current_file.name}:{row_number}"
        layer_a, layer_b = row[0].strip(), row[3].strip()
        xa, ya, xb, yb = (number(row[k], where) for k in (1, 2, 4, 5))
        milliamps = abs(number(row[6], where)) * 1e3
        if layer_a == layer_b:
            kind = "wire"
            if layer_a not in lef.current:
                unmatched.append(f"{where} on {layer_a}, which has no current limit")
                continue
            widths = []
            for layer, box, via in shapes:
                if layer == layer_a and box.holds(xa, ya, SLACK) and box.holds(xb, yb, SLACK):
                    if abs(ya - yb) < SLACK and abs(xa - xb) >= SLACK:
                        widths.append(box.y1 - box.y0)
                    elif abs(xa - xb) < SLACK and abs(ya - yb) >= SLACK:
                        widths.append(box.x1 - box.x0)
                    else:
                        widths.append(min(box.x1 - box.x0, box.y1 - box.y0))
            if not widths:
                unmatched.append(f"{where} on {layer_a} from ({xa:g}, {ya:g}) to ({xb:g}, {yb:g}) lies on no shape")
                continue
            limit = lef.current[layer_a] * max(widths)
            text = f"{layer_a} at ({xa:g}, {ya:g}) to ({xb:g}, {yb:g}), {max(widths):g} um wide"
        else:
            kind = "via"
            if layer_a not in lef.layers or layer_b not in lef.layers:
                unmatched.append(f"{where}: unknown layer {layer_a} or {layer_b}")
                continue
            cuts = lef.cut_between(layer_a, layer_b)
            limits = []
            for cut in cuts:
                found = [layout.vias[via]["cuts"] for layer, box, via in shapes
                         if via and layer == cut and box.holds(xa, ya, SLACK)]
                if not found or cut not in lef.current:
                    unmatched.append(f"{where}: no {cut} via of {net} in the DEF at ({xa:g}, {ya:g})"
                                     if not found else f"{where}: {cut} has no current limit")
                    continue
                limits.append((lef.current[cut] * sum(found), cut, sum(found)))
            if len(limits) != len(cuts) or not cuts:
                continue
            limit, cut, cut_count = min(limits)
            text = f"{cut} at ({xa:g}, {ya:g}), {cut_count} cuts"
        counts[kind] += 1
        ratio = milliamps / limit if limit > 0 else float("inf")
        if ratio > worst[kind][0]:
            worst[kind] = (ratio, f"{milliamps:.3g} mA against {limit:.3g} mA on {text}")
        if ratio > 1.0:
            over.append(f"{milliamps:.3g} mA against {limit:.3g} mA on {text}")
    report.check(not unmatched, f"{net}: every segment and via matched to the layout and its limit"
                 + (f" ({len(unmatched)} not, such as {unmatched[0]})" if unmatched else ""))
    for kind in ("wire", "via"):
        ratio, text = worst[kind]
        print(f"      {net}: {counts[kind]} {kind} segments, worst {100 * ratio:.1f}% of its limit" + (f" ({text})" if text else ""))
    report.check(not over, f"{net}: every segment and via within its DC current density limit"
                 + (f" ({len(over)} over, such as {over[0]})" if over else ""))

    # MACRO PINS
    # The pin's current is what crosses its outline in the solved grid, or the
    # LEF's own estimate where that is larger (a pin that the feed covers whole).
    for instance, pin, properties, placed in pins:
        limit_text = properties.get("DCCURRENTDENSITY", "")
        match = re.fullmatch(r"AVERAGE\s+([\d.eE+-]+)", limit_text.strip())
        if not match:
            report.check(False, f"{net}: {instance}/{pin} has no DCCURRENTDENSITY property in its LEF")
            continue
        width = max(max(box.x1 - box.x0, box.y1 - box.y0) for _, box in placed)
        limit = float(match.group(1)) * width
        crossing = 0.0
        for row in segments:
            ends = [(row[0].strip(), number(row[1], pin), number(row[2], pin)), (row[3].strip(), number(row[4], pin), number(row[5], pin))]
            inside = [any(layer == on and box.holds(x, y, SLACK) for on, box in placed) for layer, x, y in ends]
            if inside[0] != inside[1]:
                crossing += abs(number(row[6], pin)) * 1e3
        estimate = float(properties.get("DCCURRENT", 0.0))
        milliamps = max(crossing, estimate)
        report.check(milliamps <= limit, f"{net}: {instance}/{pin} carries {milliamps:.3g} mA (grid {crossing:.3g}, "
                     f"LEF {estimate:.3g}) against {limit:.3g} mA over {width:g} um")

    # DROP
    nominal = NETS[net]
    drops = []
    for row_number, row in enumerate(voltages, 2):
        volts = number(row[5], f"{voltage_file.name}:{row_number}")
        drops.append((abs(volts - nominal), f"{row[0].strip()}/{row[1].strip()}"))
    drop, where = max(drops)
    limit = SUPPLY * DROP_LIMIT_PCT / 100
    report.check(drop <= limit, f"{net}: drop {drop * 1e3:.3g} mV at {where}, limit {limit * 1e3:.3g} mV "
                 f"({DROP_LIMIT_PCT:g}% of {SUPPLY:g} V)")


def check(args):
    report = Report()
    lef = Lef()
    for path in args.lef:
        if not Path(path).is_file():
            print(f"FAIL  LEF {path} is missing")
            return 1
        lef.read(path)
    ir_dir = Path(args.ir_dir)
    def_path = Path(args.def_file) if args.def_file else ir_dir.parent / "layout" / "final.def"
    missing = [path for net in NETS for path in (ir_dir / f"{net}.current.csv", ir_dir / f"{net}.voltage.csv")
               if not path.is_file()] + ([def_path] if not def_path.is_file() else [])
    for path in missing:
        print(f"FAIL  {path} is missing")
    if missing:
        print("analog supply check failed: no sign-off run of the top has written its supply files yet")
        return 1
    print(f"      reading {ir_dir} and {def_path}")
    layout = Def(def_path, lef, nets=False)
    for net in NETS:
        check_net(net, ir_dir, layout, lef, report)
    print(f"analog supply check failed, {len(report.failures)} findings" if report.failures else "analog supply check passed")
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Holds AVDD and AVSS to the current density limits and to their drop limit.")
    parser.add_argument("--ir-dir", required=True, help="the ir folder of a sign-off run of the top")
    parser.add_argument("--def", dest="def_file", help="the layout that run read; default its layout/final.def")
    parser.add_argument("--lef", action="append", default=[], help="the technology LEF and the macros' LEFs")
    parser.add_argument("--expect-failure", metavar="TEXT", action="append",
                        help="pass only if the check fails with each TEXT in a FAIL line")
    args = parser.parse_args()
    if args.expect_failure:
        return expect_failure.run(lambda: check(args), args.expect_failure)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
