#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402
from layout_shapes import Def, Lef, macro_box, macro_pins  # noqa: E402

RING = 30.0                            # um of placement keep-out around the macro
PIN_ACCESS = 0.5                       # um around a macro pin that its own net's wires and vias may use
ANALOG_SUPPLIES = ("AVDD", "AVSS")
ANALOG_PINS = "AIN*"


# The DEF written last is taken, because a rerun of an early stage leaves
# stale DEFs of later stages behind.
def latest_def(folder):
    stages = [(p.stat().st_mtime, p.name, p) for p in Path(folder).glob("[0-9]_*.def")]
    return max(stages)[2] if stages else None


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            self.failures.append(text)


def some(items, count=3):
    items = list(items)
    return ", ".join(str(i) for i in items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def check(args):
    report = Report()
    lef = Lef()
    for path in args.lef:
        if not Path(path).is_file():
            print(f"FAIL  LEF {path} is missing")
            return 1
        lef.read(path)
    def_path = Path(args.def_file) if args.def_file else latest_def(args.level_dir)
    if def_path is None or not def_path.is_file():
        print(f"FAIL  no DEF {'in ' + args.level_dir if def_path is None else def_path}")
        return 1
    print(f"      reading {def_path}")
    layout = Def(def_path, lef)

    adc = layout.components.get(args.instance)
    if adc is None or adc["status"] is None or adc["master"] not in lef.macros:
        print(f"FAIL  {args.instance} is not a placed macro of a LEF given")
        return 1
    box = macro_box(adc, lef)
    pins = macro_pins(adc, lef)
    print(f"      {args.instance} ({adc['master']}) at {box}")

    # NETS BY KIND
    pin_nets = {}
    for net, members in layout.connections.items():
        for component, pin in members:
            if component == args.instance:
                pin_nets[pin] = net
    analog = set(ANALOG_SUPPLIES) | {net for pin, net in pin_nets.items() if fnmatch.fnmatch(pin, ANALOG_PINS)}
    access = {}
    for pin, net in pin_nets.items():
        access.setdefault(net, []).extend(shape.grow(PIN_ACCESS) for _, shape in pins.get(pin, []))

    # RING
    ring = box.grow(RING - 0.001)
    intruders = []
    for name, component in layout.components.items():
        if name == args.instance or component["status"] is None or component["master"] not in lef.macros:
            continue
        if macro_box(component, lef).overlaps(ring):
            intruders.append(name)
    unknown = [n for n, c in layout.components.items() if c["master"] not in lef.macros]
    report.check(not unknown, f"every instance's master in a LEF given ({len(unknown)} not" +
                 (f", such as {unknown[0]} of {layout.components[unknown[0]]['master']})" if unknown else ")"))
    report.check(not intruders, f"no cell within {RING:g} um of {args.instance} ({len(intruders)} found"
                 + (f": {some(intruders)})" if intruders else ")"))

    # SIGNAL WIRING OVER THE MACRO
    wires = sum(len(shapes) for shapes in layout.routed.values())
    over = []
    for net, shapes in layout.routed.items():
        if net in analog:
            continue
        for layer, shape, via in shapes:
            if not shape.overlaps(box):
                continue
            part = shape.clip(box)
            if any(part.inside(allowed) for allowed in access.get(net, [])):
                continue
            over.append(f"{net} on {layer}{' (via)' if via else ''} at {shape}")
    print(f"      {wires} signal wire and via shapes in the DEF"
          + ("; it holds no routing yet" if wires == 0 else ""))
    report.check(not over, f"no digital signal wire or via over {args.instance} ({len(over)} found"
                 + (f": {some(over)})" if over else ")"))
    stray = [f"{name} on {layer}" for name, pin in layout.pins.items() if pin["net"] not in analog
             for layer, shape in pin["shapes"] if shape.overlaps(box)]
    report.check(not stray, f"no digital port over {args.instance}" + (f" ({some(stray)})" if stray else ""))

    # GRID OVER THE MACRO
    grid = [f"{net} on {layer} at {shape}" for net, shapes in layout.special.items() if net not in ANALOG_SUPPLIES
            for layer, shape, _ in shapes if shape.overlaps(box)]
    report.check(not grid, f"no grid shape over {args.instance} ({len(grid)} found" + (f": {some(grid)})" if grid else ")"))

    # ANALOG SUPPLIES APART
    for net in ANALOG_SUPPLIES:
        shapes = [(layer, shape) for layer, shape, _ in layout.special.get(net, [])]
        shapes += [(layer, shape) for name, pin in layout.pins.items() if pin["net"] == net for layer, shape in pin["shapes"]]
        report.check(bool(shapes), f"{net} has {len(shapes)} shapes")
        touching = []
        for other, others in layout.special.items():
            if other in ANALOG_SUPPLIES:
                continue
            for layer, shape, _ in others:
                for own_layer, own in shapes:
                    if own_layer == layer and own.touches(shape):
                        touching.append(f"{other} on {layer} at {shape}")
        report.check(not touching, f"{net} touches no digital grid shape" + (f" ({some(touching)})" if touching else ""))
        members = layout.connections.get(net, [])
        header = re.search(rf"^\s*- {net} (.*?)\+ USE", layout.section("SPECIALNETS"), re.M)
        joined = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.group(1)) if header else []
        strangers = [f"{c}/{p}" for c, p in members + joined if c not in ("PIN", "*", args.instance)]
        report.check(header is not None and not strangers,
                     f"{net} is a net of its own that joins only {args.instance} and its port"
                     + (f" (also {some(strangers)})" if strangers else "" if header else " (no such special net)"))
    digital_joins = [f"{net} takes {pin} pins" for net in layout.special if net not in ANALOG_SUPPLIES
                     for pin in ANALOG_SUPPLIES
                     if re.search(rf"^\s*- {re.escape(net)} [^\n]*\(\s*\S+\s+{pin}\s*\)", layout.section("SPECIALNETS"), re.M)]
    report.check(not digital_joins, "no digital supply net takes an AVDD or AVSS pin"
                 + (f" ({some(digital_joins)})" if digital_joins else ""))

    print(f"ADC keep-out check failed, {len(report.failures)} findings" if report.failures else "ADC keep-out check passed")
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Holds the placed or routed top to the ADC macro's ring and keep-outs.")
    parser.add_argument("--def", dest="def_file", help="the DEF to read; default the latest stage in --level-dir")
    parser.add_argument("--level-dir", default="build/bomet_tfm")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--instance", default="u_adc")
    parser.add_argument("--expect-failure", metavar="TEXT", action="append",
                        help="pass only if the check fails with each TEXT in a FAIL line")
    args = parser.parse_args()
    if args.expect_failure:
        return expect_failure.run(lambda: check(args), args.expect_failure)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
