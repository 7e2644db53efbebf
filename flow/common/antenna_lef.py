#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from layout_shapes import TOKEN, Def, Lef  # noqa: E402

GRID = 1000                            # database units per um, for the area sums


# CELL AND MACRO ANTENNA FIGURES
def pin_antennas(paths):
    """{(macro, pin): {direction, gate, diff, metal: {layer: um2}, cut: {layer: um2}}} from LEF files.

    A pin that states a figure on several layers keeps the largest, since each
    statement describes the same transistors."""
    found = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                body = re.split(r"^\s*PORT\b", pin.group(2), maxsplit=1, flags=re.M)[0]
                entry = {"direction": None, "gate": 0.0, "diff": 0.0, "metal": {}, "cut": {}}
                for statement in body.split(";"):
                    words = statement.split()
                    if not words:
                        continue
                    key = words[0].upper()
                    if key == "DIRECTION":
                        entry["direction"] = words[1].upper()
                    elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                        field = "gate" if key == "ANTENNAGATEAREA" else "diff"
                        entry[field] = max(entry[field], float(words[1]))
                    elif key in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                        if len(words) < 4 or words[2].upper() != "LAYER":
                            raise ValueError(f"{path}: {macro.group(1)} {pin.group(1)}: {key} without a layer")
                        field = "metal" if key == "ANTENNAPARTIALMETALAREA" else "cut"
                        entry[field][words[3]] = entry[field].get(words[3], 0.0) + float(words[1])
                found[(macro.group(1), pin.group(1))] = entry
    return found


# WIRING OF THE PIN NETS
def union_area(boxes):
    """Area in um2 covered by axis-parallel boxes, overlaps counted once."""
    rects = [tuple(round(v * GRID) for v in (b.x0, b.y0, b.x1, b.y1)) for b in boxes]
    rects = [r for r in rects if r[2] > r[0] and r[3] > r[1]]
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area / GRID ** 2


def via_cut_share(layout):
    """For each via, its cut area over the area of the cut boxes that the DEF reader gives it.

    A DEF via made by a via rule comes as one box over its whole cut array, so
    its cut area is taken from CUTSIZE and ROWCOL instead."""
    share = {}
    for entry in layout.section("VIAS").split(";"):
        words = TOKEN.findall(entry)
        if len(words) > 2 and words[0] == "-" and "CUTSIZE" in words:
            via = layout.vias[words[1]]
            at = words.index("CUTSIZE")
            cut_x, cut_y = (int(v) / layout.unit for v in words[at + 1:at + 3])
            drawn = sum((b.x1 - b.x0) * (b.y1 - b.y0) for b in via["shapes"][via["cut_layer"]])
            share[words[1]] = via["cuts"] * cut_x * cut_y / drawn
    return share


def nondefault_widths(layout, lef):
    """Rules whose width on some layer differs from the layer's default, which the wire reader does not apply."""
    odd = {}
    for entry in layout.section("NONDEFAULTRULES").split(";"):
        words = TOKEN.findall(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        for i, word in enumerate(words):
            if word == "LAYER" and words[i + 2] == "WIDTH":
                width = int(words[i + 3]) / layout.unit
                if abs(width - lef.width.get(words[i + 1], width)) > 1e-6:
                    odd.setdefault(words[1], []).append(words[i + 1])
    return odd


def pin_net_wiring(layout, lef, nets):
    """{net: (metal {layer: um2}, cut {layer: um2})} for the named nets, from their routing and port shapes."""
    share = via_cut_share(layout)
    odd_rules = nondefault_widths(layout, lef)
    shapes = defaultdict(list)
    cuts = defaultdict(lambda: defaultdict(float))
    for entry in re.split(r";\s*\n", layout.section("NETS")):
        words = TOKEN.findall(entry)
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
            used = {words[i + 1] for i, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER", "NEW")}
            if used & set(odd_rules.get(rule, [])):
                raise ValueError(f"net {net}: rule {rule} widens {', '.join(sorted(used & set(odd_rules[rule])))}, "
                                 "which this reader cannot measure")
        found = []
        i = 2
        while i < len(words):
            if words[i] in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and i + 1 < len(words):
                i = layout._route(words, i + 1, False, found)
            else:
                i += 1
        for layer, box, via in found:
            if lef.kind.get(layer) == "CUT":
                cuts[net][layer] += (box.x1 - box.x0) * (box.y1 - box.y0) * share.get(via, 1.0)
            elif lef.kind.get(layer) == "ROUTING":
                shapes[(net, layer)].append(box)
    for pin in layout.pins.values():
        if pin["net"] in nets:
            for layer, box in pin["shapes"]:
                shapes[(pin["net"], layer)].append(box)
    metal = defaultdict(dict)
    for (net, layer), boxes in shapes.items():
        metal[net][layer] = union_area(boxes)
    return {net: (metal.get(net, {}), dict(cuts.get(net, {}))) for net in nets}


# FIGURES OF EACH PIN
def figures(layout, lef, antennas):
    connections = layout._connections()
    pin_nets = {name: pin["net"] for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wiring = pin_net_wiring(layout, lef, set(pin_nets.values()) - {None})
    result, notes = {}, []
    for name, net in sorted(pin_nets.items()):
        if net is None:
            raise ValueError(f"pin {name} is on no net")
        gate = diff = 0.0
        metal, cut = (dict(part) for part in wiring[net])
        for instance, pin in connections.get(net, []):
            if instance == "PIN":
                continue
            master = layout.components[instance]["master"]
            if (master, pin) not in antennas:
                raise ValueError(f"net {net}: {instance} ({master}) pin {pin} is in no LEF that was read")
            entry = antennas[(master, pin)]
            if entry["gate"] == 0.0 and entry["diff"] == 0.0:
                notes.append(f"{name}: {master} {pin} states no gate or diffusion area")
            gate += entry["gate"]
            diff += entry["diff"]
            # A macro's own wiring behind its pin belongs to this net too.
            for layer, area in entry["metal"].items():
                metal[layer] = metal.get(layer, 0.0) + area
            for layer, area in entry["cut"].items():
                cut[layer] = cut.get(layer, 0.0) + area
        result[name] = {"gate": gate, "diff": diff, "metal": metal, "cut": cut}
    return result, notes


# ABSTRACT
def rewrite(abstract, found, layers):
    """The abstract with the tool's antenna lines of every signal pin replaced by the figures found."""
    text = Path(abstract).read_text()
    seen = set()

    def pin_block(match):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            return match.group(0)
        if name not in found:
            raise ValueError(f"{abstract}: pin {name} is not a pin of the DEF")
        seen.add(name)
        entry = found[name]
        lines = [f"    ANTENNAPARTIALMETALAREA {entry['metal'][layer]:.4f} LAYER {layer} ;"
                 for layer in layers if entry["metal"].get(layer)]
        lines += [f"    ANTENNAPARTIALCUTAREA {entry['cut'][layer]:.4f} LAYER {layer} ;"
                  for layer in layers if entry["cut"].get(layer)]
        if entry["diff"]:
            lines.append(f"    ANTENNADIFFAREA {entry['diff']:.4f} ;")
        # Gates inside count only behind an input; behind an output they are the driver's to protect.
        if entry["gate"] and direction and direction.group(1) in ("INPUT", "INOUT"):
            lines += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {entry['gate']:.4f} ;"]
        kept = [line for line in body.split("\n") if not re.match(r"\s*ANTENNA", line)]
        at = max(i for i, line in enumerate(kept) if re.match(r"\s*(DIRECTION|USE)\b", line)) + 1
        return f"  PIN {name}" + "\n".join(kept[:at] + lines + kept[at:]) + "    PORT"

    text = re.sub(r"^  PIN (\S+)(.*?)^    PORT", pin_block, text, flags=re.M | re.S)
    missing = sorted(set(found) - seen)
    if missing:
        raise ValueError(f"{abstract}: {len(missing)} pins of the DEF have no PIN with a PORT, first {missing[0]}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Gives each signal pin of a level's abstract its antenna figures.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF that the abstract was made from")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--abstract", required=True, help="the level's abstract LEF")
    parser.add_argument("--out", help="default: the abstract, rewritten in place")
    parser.add_argument("--table", help="a table of the figures of every pin")
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    antennas = pin_antennas(args.lef)
    layout = Def(args.def_file, lef, nets=False)
    found, notes = figures(layout, lef, antennas)
    layers = [layer for layer in lef.layers if lef.kind.get(layer) in ("ROUTING", "CUT")]
    Path(args.out or args.abstract).write_text(rewrite(args.abstract, found, layers))

    inputs = [name for name in found if found[name]["gate"]]
    diodes = [name for name in found if found[name]["diff"]]
    print(f"antenna_lef: {len(found)} signal pins of {args.def_file}, {len(inputs)} with a gate area, "
          f"{len(diodes)} with a diffusion area, written to {args.out or args.abstract}")
    for note in notes:
        print(f"note: {note}")
    if args.table:
        with open(args.table, "w") as stream:
            stream.write("pin\tgate_um2\tdiff_um2\tmetal_um2\tcut_um2\n")
            for name, entry in sorted(found.items()):
                metal = " ".join(f"{layer}={area:.4f}" for layer, area in entry["metal"].items() if area)
                cut = " ".join(f"{layer}={area:.4f}" for layer, area in entry["cut"].items() if area)
                stream.write(f"{name}\t{entry['gate']:.4f}\t{entry['diff']:.4f}\t{metal}\t{cut}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
