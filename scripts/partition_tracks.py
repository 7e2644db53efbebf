#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_shapes import TOKEN, Box, Def, Lef, place  # noqa: E402

VERTICAL = ("Metal2", "Metal4")


def obstructions(path, macro_name):
    """OBS rectangles of one macro: [(layer, box)]."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    words = TOKEN.findall(text)
    found = []
    inside = obs = False
    layer = None
    for i, word in enumerate(words):
        if word == "MACRO":
            inside = words[i + 1] == macro_name
            obs = False
        elif not inside:
            continue
        elif word == "OBS":
            obs = True
        elif word == "END" and obs and (i + 1 >= len(words) or words[i + 1] != macro_name):
            obs = False
        elif obs and word == "LAYER":
            layer = words[i + 1]
        elif obs and word == "RECT":
            found.append((layer, Box(*map(float, words[i + 1:i + 5]))))
    return found


def tracks(design, layer):
    """X positions of the layer's vertical-wire tracks."""
    match = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", design.text, re.M)
    if not match:
        raise ValueError(f"no TRACKS X for {layer}")
    start, count, step = (int(v) for v in match.groups())
    return [(start + k * step) / design.unit for k in range(count)]


def crossing(shapes, y):
    """Shapes that reach across the horizontal line at y."""
    return [(layer, box) for layer, box in shapes if box.y0 < y < box.y1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--abstract", required=True, help="the partition's own LEF, for its pins")
    parser.add_argument("--sram", default="RM_IHPSG13_1P_256x64_c2_bm_bist")
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    sram_lef = next((path for path in args.lef if args.sram in Path(path).read_text()), None)
    if sram_lef is None or args.sram not in lef.macros:
        sys.exit(f"FAIL  no LEF given holds {args.sram}")
    sram_obs = obstructions(sram_lef, args.sram)
    design = Def(args.def_path, lef)

    # PINS
    partition = Lef().read(args.abstract)
    macro = next(iter(partition.macros.values()), None)
    if macro is None:
        sys.exit(f"FAIL  no macro in {args.abstract}")
    directions = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", Path(args.abstract).read_text()))
    groups = {}
    for pin, shapes in macro["pins"].items():
        if macro["use"].get(pin) in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        group = groups.setdefault(base, {"direction": directions.get(pin, "?"), "bits": 0, "layers": set(),
                                         "low": 1e9, "high": -1e9})
        group["bits"] += 1
        for layer, box in shapes:
            group["layers"].add(layer)
            group["low"] = min(group["low"], box.y0)
            group["high"] = max(group["high"], box.y1)
    if not groups:
        sys.exit("FAIL  the abstract has no signal pins")
    print("pins")
    for base, group in sorted(groups.items()):
        print(f"  {base:16s} {group['direction']:6s} {group['bits']:4d} bits  {','.join(sorted(group['layers'])):14s}"
              f"  y {group['low']:.2f} to {group['high']:.2f}")
    for direction in ("INPUT", "OUTPUT"):
        bits = sum(g["bits"] for g in groups.values() if g["direction"] == direction)
        print(f"  {direction.lower()} bits {bits}")
    layers = {}
    for pin, shapes in macro["pins"].items():
        if macro["use"].get(pin) not in ("POWER", "GROUND"):
            for layer, _ in shapes:
                layers[layer] = layers.get(layer, 0) + 1
    print("  pins by layer " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # SRAM STRIPS
    srams = {name: component for name, component in design.components.items() if component["master"] == args.sram}
    if len(srams) != 4:
        sys.exit(f"FAIL  {len(srams)} instances of {args.sram}, expected 4")
    size = lef.macros[args.sram]["size"]
    blocked_shapes = []
    for component in srams.values():
        pin_shapes = [shape for shapes in lef.macros[args.sram]["pins"].values() for shape in shapes]
        for layer, box in sram_obs + pin_shapes:
            blocked_shapes.append((layer, place(box, component["x"], component["y"], component["orient"], size)))
    for shapes in design.special.values():
        blocked_shapes.extend((layer, box) for layer, box, _ in shapes)
    signal = [(net, layer, box) for net, shapes in design.routed.items() for layer, box, _ in shapes]
    if not signal:
        sys.exit("FAIL  the DEF holds no routed signal wires")

    print("cuts across each SRAM strip at its mid-height; tracks free, blocked and used by signal wires")
    for name, component in sorted(srams.items()):
        outline = Box(component["x"], component["y"], component["x"] + size[0], component["y"] + size[1])
        y = (outline.y0 + outline.y1) / 2
        nets = {net for net, layer, box in signal if box.y0 < y < box.y1}
        column_nets = {net for net, layer, box in signal if box.y0 < y < box.y1 and box.x0 >= outline.x1}
        print(f"  {name} y {y:.2f}: {len(nets)} signal nets cross, {len(column_nets)} of them beside the SRAM")
        blocked_here = crossing(blocked_shapes, y)
        used_here = [(layer, box) for net, layer, box in signal if box.y0 < y < box.y1]
        summary = {}
        for layer in VERTICAL:
            half = lef.width.get(layer, 0.2) / 2
            counts = {"over": [0, 0, 0], "beside": [0, 0, 0]}
            for x in tracks(design, layer):
                if not design.die.x0 < x < design.die.x1:
                    continue
                where = "over" if outline.x0 <= x <= outline.x1 else "beside" if x > outline.x1 else None
                if where is None:
                    continue
                line = Box(x - half, y - 0.01, x + half, y + 0.01)
                if any(shape_layer == layer and box.overlaps(line) for shape_layer, box in used_here):
                    counts[where][2] += 1
                elif any(shape_layer == layer and box.overlaps(line) for shape_layer, box in blocked_here):
                    counts[where][1] += 1
                else:
                    counts[where][0] += 1
            for where in ("beside", "over"):
                free, blocked, used = counts[where]
                print(f"    {layer} {where:6s} tracks {free + blocked + used:5d}  blocked {blocked:5d}  "
                      f"used {used:4d}  free {free:5d}")
                totals = summary.setdefault(where, [0, 0, 0])
                for k, value in enumerate((free, blocked, used)):
                    totals[k] += value
        for where, (free, blocked, used) in summary.items():
            print(f"    {'+'.join(VERTICAL)} {where:6s} tracks {free + blocked + used:5d}  blocked {blocked:5d}  "
                  f"used {used:4d}  free {free:5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
