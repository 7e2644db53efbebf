#!/usr/bin/env python3
import argparse
import re
import sys
import tkinter
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402

# TARGETS
PARTITION_UTILIZATION = (56.0, 66.0)   # placed; 62% when routed, after the tree and hold cells
SPINE_UTILIZATION_MAX = 70.0
SRAM_HALO = 10.0
ADC_RING = 30.0
PAIR_CHANNEL_MAX = 40.0
DIE_AREA_MAX = {"bomet_tfm": 7.0, "bomet_tfm_2k": 8.0}   # mm2, macros included
ASPECT_RANGE = (1.25, 1.35)
# The derivative's levels keep the rules of the level that they derive from.
LEVEL_KIND = {"tfm_part_2k": "tfm_part", "bomet_tfm_2k": "bomet_tfm"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PARTITION_PIN_LAYERS = {"Metal3", "Metal5"}
GRID_LAYERS = {
    "tfm_part": {"Metal1", "Metal4", "Metal5", "TopMetal1"},
    "bomet_tfm": {"Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2"},
}
SCAN_CHAINS = {"tfm_part": [0, 1], "bomet_tfm": [8, 9, 10, 11]}
UNSCANNED_FLOPS = {"tfm_part": 0, "bomet_tfm": 2}
CHAIN_SPREAD_MAX = 1.05                # longest chain over shortest
FANOUT_MAX = 8                         # the kit's Liberty limit
PARTITION_ORIENT = {"SW": "R0", "NW": "MX", "NE": "R180", "SE": "MY"}
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d$")
MACRO_CLOCK = re.compile(r"(^|_)clk$", re.I)

# SPARES
SPARE_NAME = re.compile(r"^(g\d+)_(\w+)$")         # group and role, after the prefix
TIE_LEVEL = {"L_HI": "high", "L_LO": "low"}
SPARE_FLOP_TIES = {"RESET_B": "high", "CLK": "low", "D": "low", "SCE": "low", "SCD": "low"}


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    def grow(self, margin):
        return Box(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)

    def clip(self, other):
        return Box(max(self.x0, other.x0), max(self.y0, other.y0), min(self.x1, other.x1), min(self.y1, other.y1))

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    @property
    def area(self):
        return max(0.0, self.x1 - self.x0) * max(0.0, self.y1 - self.y0)

    @property
    def centre(self):
        return (self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2


def union_area(boxes):
    """Area of a union of boxes, by a sweep over their x edges."""
    boxes = [b for b in boxes if b.area > 0]
    xs = sorted({b.x0 for b in boxes} | {b.x1 for b in boxes})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b.y0, b.y1) for b in boxes if b.x0 <= left and b.x1 >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "cls": "", "pins": defaultdict(list), "use": {}, "direction": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["cls"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin:
                macros[name]["use"][pin] = words[1]
            elif words[0] == "DIRECTION" and pin:
                macros[name]["direction"][pin] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                x0, y0, x1, y1 = map(float, words[1:5])
                macros[name]["pins"][pin].append((layer, Box(x0, y0, x1, y1)))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


# DEF
def tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def(path):
    text = Path(path).read_text()
    design = {"units": 1000.0, "components": {}, "pins": {}, "nets": {}, "blockages": [],
              "special": defaultdict(list), "rows": []}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = float(match.group(1))
    unit = design["units"]
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = Box(*(int(v) / unit for v in match.groups()))
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / unit, int(y) / unit, int(count_x), int(step_x) / unit))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        words = tokens(entry)
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component.update(status=word, x=int(words[i + 2]) / unit, y=int(words[i + 3]) / unit, orient=words[i + 5])
        design["components"][words[1]] = component

    for entry in section("PINS").split(";\n"):
        words = tokens(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "use": "SIGNAL", "shapes": []}
        layer, rect, place = None, None, None
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                layer = words[i + 1]
                rect = [int(words[i + 3]), int(words[i + 4]), int(words[i + 7]), int(words[i + 8])]
            elif word in ("PLACED", "FIXED", "FIRM") and rect is not None:
                x, y, orient = int(words[i + 2]), int(words[i + 3]), words[i + 5]
                x0, y0, x1, y1 = rect
                if orient in ("N", "S", "FN", "FS"):
                    shape = Box(x + x0, y + y0, x + x1, y + y1) if orient in ("N", "FN") else Box(x - x1, y - y1, x - x0, y - y0)
                else:
                    shape = Box(x - y1, y + x0, x - y0, y + x1) if orient in ("W", "FW") else Box(x + y0, y - x1, x + y1, y - x0)
                pin["shapes"].append((layer, Box(shape.x0 / unit, shape.y0 / unit, shape.x1 / unit, shape.y1 / unit)))
                rect = None
        design["pins"][words[1]] = pin

    for entry in re.split(r";\s*\n", section("NETS")):
        words = tokens(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        members = []
        i = 2
        while i + 3 < len(words) and words[i] == "(":
            members.append((words[i + 1], words[i + 2]))
            i += 4
        design["nets"][words[1]] = members

    for entry in re.split(r";\s*\n", section("SPECIALNETS")):
        words = tokens(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        starts = [i for i, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER", "NEW")]
        for begin, end in zip(starts, starts[1:] + [len(words)]):
            layer, width = words[begin + 1], int(words[begin + 2])
            points = []
            for i in range(begin + 3, end - 3):
                if words[i] == "(":
                    points.append((words[i + 1], words[i + 2]))
            if len(points) != 2 or width == 0:
                continue
            (xa, ya), (xb, yb) = points
            xa, ya = int(xa), int(ya)
            xb = xa if xb == "*" else int(xb)
            yb = ya if yb == "*" else int(yb)
            half = width / 2
            if xa == xb:
                shape = Box(xa - half, min(ya, yb), xa + half, max(ya, yb))
            else:
                shape = Box(min(xa, xb), ya - half, max(xa, xb), ya + half)
            design["special"][words[1]].append((layer, Box(shape.x0 / unit, shape.y0 / unit, shape.x1 / unit, shape.y1 / unit)))
        for i, word in enumerate(words):
            if word == "RECT":
                layer = words[i - 1] if words[i - 1] != "+" else words[i + 1]
                coordinates = [int(w) for w in words[i:i + 12] if re.fullmatch(r"-?\d+", w)][:4]
                if len(coordinates) == 4:
                    xa, ya, xb, yb = coordinates
                    design["special"][words[1]].append((layer, Box(xa / unit, ya / unit, xb / unit, yb / unit)))

    for entry in section("BLOCKAGES").split(";"):
        words = tokens(entry)
        if "PLACEMENT" in words and "RECT" in words:
            i = words.index("RECT")
            xa, ya, xb, yb = int(words[i + 2]), int(words[i + 3]), int(words[i + 6]), int(words[i + 7])
            design["blockages"].append(Box(xa / unit, ya / unit, xb / unit, yb / unit))
    return design


def outline(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return Box(component["x"], component["y"], component["x"] + width, component["y"] + height)


ORIENT_NAMES = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def pin_edge(macro, orient):
    """The edge (north, south, east, west) on which most signal pins of a macro lie after turning."""
    width, height = macro["size"]
    counts = defaultdict(int)
    for pin, shapes in macro["pins"].items():
        if macro["use"].get(pin, "SIGNAL") in ("POWER", "GROUND"):
            continue
        for _, box in shapes:
            x, y = box.centre
            side = min((y, "south"), (height - y, "north"), (x, "west"), (width - x, "east"))[1]
            counts[side] += 1
    side = max(counts, key=counts.get) if counts else None
    flip = {"R0": {}, "MX": {"north": "south", "south": "north"}, "MY": {"east": "west", "west": "east"},
            "R180": {"north": "south", "south": "north", "east": "west", "west": "east"},
            "R90": {"south": "east", "east": "north", "north": "west", "west": "south"},
            "R270": {"south": "west", "west": "north", "north": "east", "east": "south"}}
    return flip.get(ORIENT_NAMES.get(orient, orient), {}).get(side, side)


def read_settings(root, level):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {root}/common/settings.tcl; source {root}/{level}/settings.tcl")
    return lambda name: interpreter.eval(f"set {name}")


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            self.failures.append(text)

    def figure(self, name, value):
        print(f"      {name}: {value}")


# CHECKS
def check_level(level, design, macros, settings, report, spare=None, used=frozenset(), variant=None):
    die = design["die"]
    rows = [Box(x, y, x + count * step, y + 3.78) for x, y, count, step in design["rows"]]
    core = Box(min(r.x0 for r in rows), min(r.y0 for r in rows), max(r.x1 for r in rows), max(r.y1 for r in rows))
    blocks, cells = {}, {}
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            report.check(False, f"{name}: master {component['master']} is in no LEF given")
            continue
        if component["status"] is None:
            report.check(False, f"{name} is not placed")
            continue
        (blocks if macro["cls"] == "BLOCK" else cells)[name] = (component, outline(component, macro))

    # UTILIZATION
    def is_counted(name):
        return not FILL.match(design["components"][name]["master"])

    cell_area = sum(box.area for name, (_, box) in cells.items() if is_counted(name))
    macro_area = sum(box.area for _, box in blocks.values())
    keepouts = []
    for name, (component, box) in blocks.items():
        margin = ADC_RING if component["master"] == "rxadc16" else SRAM_HALO
        keepouts.append(box.grow(margin).clip(core))
    keepouts += [b.clip(core) for b in design["blockages"]]
    free = core.area - union_area(keepouts)
    plan = 100.0 * cell_area / free
    signoff = 100.0 * (cell_area + macro_area) / core.area
    report.figure("standard-cell area, um2", f"{cell_area:.0f}")
    report.figure("utilisation_pct, cells and macros over the core", f"{signoff:.2f}")
    if level == "tfm_part":
        low, high = PARTITION_UTILIZATION
        report.check(low <= plan <= high, f"utilization by the plan's definition {plan:.2f}% within {low} to {high}%")
    else:
        report.check(plan <= SPINE_UTILIZATION_MAX, f"spine utilization {plan:.2f}% at most {SPINE_UTILIZATION_MAX}%")

    # KEEP-OUTS
    intruders = []
    for name, (component, box) in blocks.items():
        margin = ADC_RING if component["master"] == "rxadc16" else SRAM_HALO
        zone = box.grow(margin - 0.01)
        intruders += [cell for cell, (_, cell_box) in cells.items() if cell_box.overlaps(zone)]
    report.check(not intruders, f"no cell within the halos and the ADC ring ({len(intruders)} found"
                 + (f", such as {intruders[0]})" if intruders else ")"))

    # SETTINGS
    layers = settings("signal_layers").split()
    report.check(layers[-1] in SIGNAL_LAYERS and SIGNAL_LAYERS.index(layers[-1]) <= 4,
                 f"signal routing up to {layers[-1]}, at most Metal5")
    report.check(float(settings("macro_halo")) >= SRAM_HALO, f"flow halo {settings('macro_halo')} um, at least {SRAM_HALO}")
    pin_layers = {layer for pin in design["pins"].values() if pin["use"] == "SIGNAL" for layer, _ in pin["shapes"]}
    report.check(pin_layers <= set(SIGNAL_LAYERS), f"signal pins on {', '.join(sorted(pin_layers))}")
    grid = {layer for shapes in design["special"].values() for layer, _ in shapes}
    report.check(bool(grid) and grid <= GRID_LAYERS[level], f"grid on {', '.join(sorted(grid)) or 'no layer'}")

    if level == "tfm_part":
        check_partition(design, macros, blocks, core, settings, report)
    else:
        check_top(design, macros, blocks, core, settings, report, variant or level)
    spares = {name for name in design["components"] if spare and name.startswith(spare["prefix"])}
    check_scan(level, design, macros, report, leave_out=spares)
    if spare:
        check_spare(level, design, macros, spare, blocks, cells, free, report, used)


def check_partition(design, macros, blocks, core, settings, report):
    die = design["die"]
    signal = {n: p for n, p in design["pins"].items() if p["use"] == "SIGNAL"}
    wrong = [n for n, p in signal.items()
             if not all(abs(b.x1 - die.x1) < 0.01 and b.y0 >= die.y0 + die.y1 * 2 / 3 - 0.01 for _, b in p["shapes"])]
    report.check(bool(signal) and not wrong, f"{len(signal)} signal pins on the east edge, north third"
                 + (f" ({len(wrong)} elsewhere, such as {wrong[0]})" if wrong else ""))
    layers = {layer for p in signal.values() for layer, _ in p["shapes"]}
    report.check(layers <= PARTITION_PIN_LAYERS, f"partition pins on {', '.join(sorted(layers))}")
    report.check(set(settings("pin_layers").split()) <= PARTITION_PIN_LAYERS, "flow pin layers Metal3 and Metal5")

    srams = sorted(blocks.items(), key=lambda item: item[1][1].y0)
    report.check(len(srams) == 4, f"{len(srams)} SRAMs")
    west = [n for n, (_, box) in srams if box.x0 > core.x0 + 1.0]
    report.check(not west, "SRAMs flush with the west edge of the core" + (f" ({west[0]} is not)" if west else ""))
    for (lower, (lc, lbox)), (upper, (uc, ubox)) in zip(srams[0::2], srams[1::2]):
        lower_edge = pin_edge(macros[lc["master"]], lc["orient"])
        upper_edge = pin_edge(macros[uc["master"]], uc["orient"])
        channel = ubox.y0 - lbox.y1
        report.check(lower_edge == "north" and upper_edge == "south" and channel > 2 * SRAM_HALO,
                     f"{lower} and {upper} face a channel of {channel:.1f} um ({lower_edge}, {upper_edge})")


def check_top(design, macros, blocks, core, settings, report, variant):
    die = design["die"]
    width, height = die.x1 - die.x0, die.y1 - die.y0
    aspect = max(width, height) / min(width, height)
    if variant == "bomet_tfm":
        report.figure("aspect ratio", f"{aspect:.3f}")
    else:
        low, high = ASPECT_RANGE
        report.check(low <= aspect <= high, f"aspect ratio {aspect:.3f}, within {low} to {high}")
    report.check(die.area / 1e6 <= DIE_AREA_MAX[variant],
                 f"die {width:.2f} x {height:.2f} um, {die.area / 1e6:.3f} mm2, at most {DIE_AREA_MAX[variant]} mm2")
    cx, cy = die.centre
    partitions = {n: v for n, v in blocks.items() if v[0]["master"] == "tfm_part"}
    report.check(len(partitions) == 4, f"{len(partitions)} partitions")
    for name, (component, box) in sorted(partitions.items()):
        corner = ("N" if box.centre[1] > cy else "S") + ("E" if box.centre[0] > cx else "W")
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        edge = pin_edge(macros["tfm_part"], component["orient"])
        facing = "east" if corner.endswith("W") else "west"
        pins = [b for shapes in macros["tfm_part"]["pins"].values() for _, b in shapes]
        report.check(orient == PARTITION_ORIENT[corner] and edge == facing,
                     f"{name} in the {corner} corner is {orient} with its pins to the {edge}")
        # The upper partitions lie under the north band, which runs the die's whole width.
        north_band = float(settings("north_band"))
        at_corner = (abs(box.x0 - die.x0) < 0.01 or abs(box.x1 - die.x1) < 0.01) and \
                    (abs(box.y0 - die.y0) < 0.01 or abs(box.y1 - (die.y1 - north_band)) < 0.01)
        report.check(at_corner, f"{name} at the die's corner, below the north band of {north_band:.2f} um")
    for side in ("W", "E"):
        pair = sorted((box for _, box in partitions.values() if (box.centre[0] > cx) == (side == "E")), key=lambda b: b.y0)
        if len(pair) == 2:
            channel = pair[1].y0 - pair[0].y1
            report.check(0 < channel <= PAIR_CHANNEL_MAX, f"channel of {channel:.1f} um between the {side} partitions")
    report.check(float(settings("pair_channel")) <= PAIR_CHANNEL_MAX, "flow pair channel at most 40 um")
    report.check(float(settings("adc_ring")) >= ADC_RING, f"flow ADC ring {settings('adc_ring')} um")

    adc = [v for v in blocks.values() if v[0]["master"] == "rxadc16"]
    report.check(len(adc) == 1, "one ADC")
    if not adc:
        return
    component, adc_box = adc[0]
    report.check(abs(adc_box.y0 - die.y0) < 0.01 and abs(adc_box.centre[0] - cx) < 1.0
                 and ORIENT_NAMES[component["orient"]] == "R0", "ADC abuts the south edge at its centre, R0")
    over = [(net, layer) for net, shapes in design["special"].items() if net not in ("AVDD", "AVSS")
            for layer, box in shapes if box.overlaps(adc_box)]
    report.check(not over, "no digital grid over the ADC" + (f" ({over[0]})" if over else ""))
    analog = [box for net in ("AVDD", "AVSS") for _, box in design["special"].get(net, [])]
    report.check(bool(analog) and all(box.x0 >= adc_box.x0 and box.x1 <= adc_box.x1 and box.y0 <= die.y0 + 0.01
                                      for box in analog), "AVDD and AVSS run from the south edge to the ADC")

    # Image SRAMs: upright ones in facing pairs, stacked; turned ones either side
    # by side in facing pairs or one on each side of the ADC, pins towards it
    # and clear of its ring.
    images = [(n, v) for n, v in blocks.items() if v[0]["master"].startswith("RM_IHPSG13")]
    upright = sorted(((n, v) for n, v in images if ORIENT_NAMES.get(v[0]["orient"], v[0]["orient"]) in
                      ("R0", "MX", "MY", "R180")), key=lambda item: item[1][1].y0)
    turned = sorted((item for item in images if item not in upright), key=lambda item: item[1][1].x0)
    for (first, (fc, fbox)), (second, (sc, sbox)) in zip(upright[0::2], upright[1::2]):
        edges = (pin_edge(macros[fc["master"]], fc["orient"]), pin_edge(macros[sc["master"]], sc["orient"]))
        report.check(edges == ("north", "south"), f"{first} and {second} face a channel of {sbox.y0 - fbox.y1:.1f} um")
    beside = [item for item in turned if item[1][1].y0 < adc_box.y1]
    for name, (component, box) in beside:
        edge = pin_edge(macros[component["master"]], component["orient"])
        west = box.centre[0] < adc_box.centre[0]
        gap = adc_box.x0 - box.x1 if west else box.x0 - adc_box.x1
        report.check(edge == ("east" if west else "west") and gap >= ADC_RING + SRAM_HALO,
                     f"{name} beside the ADC with its pins to the {edge}, {gap:.1f} um from it")
    rest = [item for item in turned if item not in beside]
    for (first, (fc, fbox)), (second, (sc, sbox)) in zip(rest[0::2], rest[1::2]):
        edges = (pin_edge(macros[fc["master"]], fc["orient"]), pin_edge(macros[sc["master"]], sc["orient"]))
        report.check(edges == ("east", "west"), f"{first} and {second} face a channel of {sbox.x0 - fbox.x1:.1f} um")

    spine_low = max(box.x1 for _, box in partitions.values() if box.centre[0] < cx)
    spine_high = min(box.x0 for _, box in partitions.values() if box.centre[0] > cx)
    report.figure("spine width, um", f"{spine_high - spine_low:.1f}")
    misplaced = []
    for name, pin in design["pins"].items():
        for layer, box in pin["shapes"]:
            if pin["use"] in ("POWER", "GROUND") and name in ("VDD", "VSS"):
                ok = layer == "TopMetal2" and (abs(box.x0 - die.x0) < 0.01 or abs(box.x1 - die.x1) < 0.01)
            elif name in ("AVDD", "AVSS"):
                ok = abs(box.y0 - die.y0) < 0.01 and adc_box.x0 <= box.x0 and box.x1 <= adc_box.x1
            elif name.startswith("ain"):
                ok = abs(box.y0 - die.y0) < 0.01 and adc_box.x0 <= box.x0 and box.x1 <= adc_box.x1
            else:
                ok = abs(box.y1 - die.y1) < 0.01 and spine_low <= box.x0 and box.x1 <= spine_high
            if not ok:
                misplaced.append(name)
    report.check(not misplaced, f"{len(design['pins'])} pins on their edges"
                 + (f" ({len(misplaced)} not, such as {misplaced[0]})" if misplaced else ""))


def check_scan(level, design, macros, report, leave_out=()):
    components = design["components"]
    flops = [n for n, c in components.items() if FLOP.match(c["master"]) and n not in leave_out]
    plain = [n for n in flops if not SCAN_FLOP.match(components[n]["master"])]
    report.check(len(plain) == UNSCANNED_FLOPS[level],
                 f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops, {len(plain)} left out")
    if level == "bomet_tfm":
        report.check(all(n.startswith("u_reset") for n in plain), "only the reset synchronizer's flops are left out")

    drivers, loads = {}, defaultdict(list)
    pins_of = defaultdict(dict)
    for net, members in design["nets"].items():
        for component, pin in members:
            pins_of[component][pin] = net
            if component == "PIN":
                continue
            master = components.get(component, {}).get("master", "")
            if pin in ("X", "Q", "Q_N", "GCLK") or (pin == "Y" and master.startswith("sg13g2_")):
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))

    def output(component):
        return pins_of[component].get("X") or pins_of[component].get("Y")

    def next_flop(net, seen):
        found = []
        for component, pin in loads.get(net, []):
            master = components[component]["master"]
            if pin == "SCD" and SCAN_FLOP.match(master):
                found.append(component)
            elif PASS_THROUGH.match(master) and component not in seen:
                seen.add(component)
                found += next_flop(output(component), seen)
        return found

    def reaches_port(net, port, seen):
        if any(component == "PIN" and pin == port for component, pin in design["nets"].get(net, [])):
            return True
        for component, pin in loads.get(net, []):
            if PASS_THROUGH.match(components[component]["master"]) and component not in seen:
                seen.add(component)
                if reaches_port(output(component), port, seen):
                    return True
        return False

    on_chain = set()
    lengths = []
    for chain in SCAN_CHAINS[level]:
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        first = next_flop(net, set()) if net else []
        length, flop = 0, first[0] if len(first) == 1 else None
        while flop and flop not in on_chain:
            on_chain.add(flop)
            length += 1
            following = next_flop(pins_of[flop].get("Q"), set())
            if len(following) != 1:
                break
            flop = following[0]
        ends = flop and reaches_port(pins_of[flop].get("Q"), f"scan_out[{chain}]", set())
        report.check(length > 0 and ends, f"chain {chain} runs from scan_in to scan_out through {length} flops")
        lengths.append(length)
    scan_flops = [n for n in flops if SCAN_FLOP.match(components[n]["master"])]
    report.check(len(on_chain) == len(scan_flops), f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain")
    if lengths and min(lengths) > 0:
        report.check(max(lengths) / min(lengths) <= CHAIN_SPREAD_MAX, f"chain lengths {min(lengths)} to {max(lengths)}")

    enable = design["pins"].get("scan_en", {}).get("net")
    fanout = len(loads.get(enable, []))
    report.check(fanout <= FANOUT_MAX, f"scan_en port drives {fanout} loads, a buffer tree below it")
    unbuffered = [n for n in scan_flops if not reaches_enable(pins_of[n].get("SCE"), enable, drivers, pins_of, components)]
    report.check(not unbuffered, "every SCE on the scan_en tree" + (f" ({unbuffered[0]} is not)" if unbuffered else ""))


# The enable may pass buffers and pairs of inverters on its way from the port.
def reaches_enable(net, enable, drivers, pins_of, components):
    inversions = 0
    for _ in range(64):
        if net == enable:
            return inversions % 2 == 0
        driver = drivers.get(net)
        if driver is None or not PASS_THROUGH.match(components[driver[0]]["master"]):
            return False
        inversions += bool(INVERTER.match(components[driver[0]]["master"]))
        net = pins_of[driver[0]].get("A")
    return False


# SPARE PLAN
def read_spare_settings(path, level):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")

    def value(name):
        return interpreter.eval(f"set {name}")

    def items(name):
        return list(interpreter.splitlist(value(name)))

    group, ties = items("spare_group"), items("spare_ties")
    if not group or len(group) % 3 or not ties or len(ties) % 4:
        raise ValueError("spare_group must hold role, cell and count, and spare_ties name, cell, pin and loads")
    tie_loads = []
    for name, master, pin, loads in zip(ties[0::4], ties[1::4], ties[2::4], ties[3::4]):
        loads = list(interpreter.splitlist(loads))
        if not loads or len(loads) % 2:
            raise ValueError(f"tie {name} must list its loads as role and pin")
        tie_loads.append((name, master, pin, list(zip(loads[0::2], loads[1::2]))))
    prefix = value("spare_prefix")
    if not prefix:
        raise ValueError("spare_prefix is empty")
    return {
        "prefix": prefix,
        "group": [(role, master, int(count)) for role, master, count in zip(group[0::3], group[1::3], group[2::3])],
        "ties": tie_loads,
        "reach": float(value("spare_reach")),
        "control_reach": float(value("spare_control_reach")),
        "channel_reach": float(value("spare_channel_reach")),
        "channel_max": float(value("spare_channel_max")),
        "span": float(value("spare_group_span")),
        "area_pct": float(value("spare_area_pct")),
        "area_max_pct": float(value(f"spare_area_max_pct({level})")),
        "clearance": float(value("spare_macro_clearance")),
        "include": [re.compile(p) for p in items("spare_control_include")],
        "exclude": [re.compile(p) for p in items("spare_control_exclude")],
    }


def facing_channels(blocks, limit):
    """Gaps under the limit between two macros whose x-ranges overlap, one above the other."""
    channels = []
    for _, lower in blocks.values():
        for _, upper in blocks.values():
            gap = upper.y0 - lower.y1
            if 0 < gap < limit and min(lower.x1, upper.x1) > max(lower.x0, upper.x0):
                channels.append(Box(max(lower.x0, upper.x0), lower.y1, min(lower.x1, upper.x1), upper.y0))
    return channels


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def listed(found, text="not"):
    return f" ({len(found)} {text}, such as {found[0]})" if found else ""


def check_spare(level, design, macros, spare, blocks, cells, free, report, used=frozenset()):
    components = design["components"]
    prefix = spare["prefix"]

    # SETTINGS AGAINST THE LEFS
    expected = Counter()
    for role, master, count in spare["group"]:
        expected[(role, master)] += count
    for tie, master, _, _ in spare["ties"]:
        expected[(f"tie_{tie}", master)] += 1
    unknown = sorted({master for _, master in expected if master not in macros})
    report.check(not unknown, "spare cells of the settings in the LEFs" + listed(unknown, "missing"))
    if unknown:
        return
    group_area = sum(count * macros[master]["size"][0] * macros[master]["size"][1]
                     for (_, master), count in expected.items())

    def pins(master, direction):
        macro = macros[master]
        return [pin for pin, way in macro["direction"].items()
                if way.startswith(direction) and macro["use"].get(pin, "SIGNAL") not in ("POWER", "GROUND")]

    blind = sorted({master for role, master in expected if not role.startswith("tie_")
                    and not (pins(master, "INPUT") and pins(master, "OUTPUT"))})
    blind += sorted({master for tie, master, pin, _ in spare["ties"] if pin not in pins(master, "OUTPUT")})
    report.check(not blind, "pin directions of every spare cell read from the LEFs" + listed(blind, "unread"))
    if blind:
        return

    # GROUPS
    spares = {n: v for n, v in cells.items() if n.startswith(prefix)}
    stray = sorted(n for n in components if n.startswith(prefix) and n not in spares)
    groups, role_of = defaultdict(dict), {}
    for name in sorted(spares):
        match = SPARE_NAME.match(name[len(prefix):])
        if not match:
            stray.append(name)
            continue
        group, role = match.groups()
        if not role.startswith("tie_"):
            role = re.sub(r"_\d+$", "", role)
        groups[group][name] = role
        role_of[name] = (group, role)
    report.check(not stray, f"{len(spares)} spares, each in a group {prefix}gNN_" + listed(stray))
    wrong = []
    for group, members in sorted(groups.items()):
        found = Counter((role, components[name]["master"]) for name, role in members.items())
        if found != expected:
            missing = expected - found
            extra = found - expected
            what = (f"lacks {', '.join(f'{role} {master}' for role, master in missing)}" if missing else
                    f"has an extra {', '.join(f'{role} {master}' for role, master in extra)}")
            wrong.append(f"{prefix}{group} {what}")
    report.check(not wrong, f"every group holds exactly the settings' {sum(expected.values())} cells, "
                 f"{len(spare['ties'])} of them tie cells" + listed(wrong))

    base_area = sum(box.area for name, (component, box) in cells.items()
                    if name not in spares and not FILL.match(component["master"]))
    spare_area = sum(box.area for _, box in spares.values())
    share = 100.0 * spare_area / base_area if base_area else float("inf")
    fewest = int(base_area * spare["area_pct"] / 100.0 / group_area + 1e-9)
    most = int(base_area * spare["area_max_pct"] / 100.0 / group_area + 1e-9)
    report.figure("spare groups", len(groups))
    report.figure("spare area, um2", f"{spare_area:.1f}, {share:.3f}% of {base_area:.0f} um2 of standard cells without the spares")
    report.figure("utilization by the plan's definition without the spares", f"{100.0 * base_area / free:.2f}%")
    report.figure("utilization by the plan's definition with the spares", f"{100.0 * (base_area + spare_area) / free:.2f}%")
    report.check(fewest <= len(groups) <= most,
                 f"{len(groups)} groups, {fewest} to {most} by {spare['area_pct']}% to {spare['area_max_pct']}% "
                 f"of the standard-cell area ({group_area:.2f} um2 a group)")
    report.check(share <= spare["area_max_pct"], f"spare area {share:.3f}% of the standard-cell area, "
                 f"at most {spare['area_max_pct']}%")

    # SPAN
    centres, widest = {}, (0.0, None)
    loose = []
    for group, members in sorted(groups.items()):
        points = [spares[name][1].centre for name in members]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        centres[group] = centre
        for name in members:
            distance = manhattan(spares[name][1].centre, centre)
            widest = max(widest, (distance, name), key=lambda item: item[0])
            if distance > spare["span"] + 1e-6:
                loose.append(f"{name} {distance:.1f} um")
    report.check(not loose, f"every spare within {spare['span']} um of its group's centre (largest "
                 f"{widest[0]:.1f} um at {widest[1]}" + (f", {len(loose)} beyond)" if loose else ")"))

    # DISTANCES
    channels = facing_channels(blocks, spare["channel_max"])
    report.figure("facing-macro channels under the limit", len(channels))

    def in_channel(point):
        return any(c.x0 <= point[0] <= c.x1 and c.y0 <= point[1] <= c.y1 for c in channels)

    def is_control(name, master):
        return (FLOP.match(master) and any(p.search(name) for p in spare["include"])
                and not any(p.search(name) for p in spare["exclude"]))

    classes = {"cells": [], "control registers": [], "cells in channels": []}
    channel_controls = 0
    for name, (component, box) in cells.items():
        if name in spares or FILL.match(component["master"]):
            continue
        point = box.centre
        if in_channel(point):
            classes["cells in channels"].append((name, point))
            channel_controls += bool(is_control(name, component["master"]))
            continue
        classes["cells"].append((name, point))
        if is_control(name, component["master"]):
            classes["control registers"].append((name, point))
    report.figure("control registers", f"{len(classes['control registers']) + channel_controls}, "
                  f"{channel_controls} of them in channels")
    reaches = {"cells": spare["reach"], "control registers": spare["control_reach"],
               "cells in channels": spare["channel_reach"]}
    targets = list(centres.values())
    for kind, members in classes.items():
        reach = reaches[kind]
        if not targets:
            report.check(not members, f"{len(members)} {kind} within {reach} um of a group, and no group")
            continue
        worst, beyond = (0.0, None), []
        for name, point in members:
            distance = min(manhattan(point, centre) for centre in targets)
            if distance > worst[0]:
                worst = (distance, name)
            if distance > reach + 1e-6:
                beyond.append(name)
        report.check(not beyond, f"{len(members)} {kind} within {reach} um of a group's centre ("
                     + (f"worst {worst[0]:.1f} um at {worst[1]}" if members else "none")
                     + (f", {len(beyond)} beyond)" if beyond else ")"))
    if level != "tfm_part":
        report.check(bool(classes["control registers"]), "the settings' patterns find control registers")

    # PLACES
    over, halo, blocked = [], [], []
    for name, (_, box) in sorted(spares.items()):
        for component, block in blocks.values():
            margin = ADC_RING if component["master"] == "rxadc16" else SRAM_HALO
            if box.overlaps(block):
                over.append(name)
            elif box.overlaps(block.grow(margin + spare["clearance"] - 0.01)):
                halo.append(name)
        if any(box.overlaps(b) for b in design["blockages"]):
            blocked.append(name)
    report.check(not over, "no spare over a macro" + listed(over, "over"))
    report.check(not halo, f"no spare within a macro's halo or the ADC's ring, with {spare['clearance']} um "
                 "clearance" + listed(halo, "within"))
    report.check(not blocked, f"no spare in the {len(design['blockages'])} placement blockages" + listed(blocked, "in one"))

    # TIE NETS
    net_of = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            net_of[(component, pin)] = net

    def direction(component, pin):
        if component == "PIN":
            return "PORT"
        master = components.get(component, {}).get("master")
        return macros.get(master, {}).get("direction", {}).get(pin, "UNKNOWN")

    tie_of = {}                  # group, level and driver of each tie net
    for name, (group, role) in role_of.items():
        if not role.startswith("tie_"):
            continue
        for pin in pins(components[name]["master"], "OUTPUT"):
            net = net_of.get((name, pin))
            if net:
                tie_of[net] = (group, TIE_LEVEL.get(pin), (name, pin))

    opened, untied, foreign, mixed, levels, outputs = [], [], [], [], [], []
    for name, (group, role) in sorted(role_of.items()):
        master = components[name]["master"]
        if role.startswith("tie_") or name in used:
            continue
        for pin in pins(master, "INPUT"):
            net = net_of.get((name, pin))
            if net is None:
                opened.append(f"{name}/{pin}")
                continue
            drivers = [f"{c}/{p}" for c, p in design["nets"][net] if direction(c, p) != "INPUT"]
            owner = tie_of.get(net)
            if len(drivers) != 1 or owner is None:
                untied.append(f"{name}/{pin} from {', '.join(drivers) or 'no driver'}")
            elif owner[0] != group:
                foreign.append(f"{name}/{pin} from {drivers[0]}")
            if FLOP.match(master) and pin in SPARE_FLOP_TIES and (owner is None or owner[1] != SPARE_FLOP_TIES[pin]):
                levels.append(f"{name}/{pin}")
        for pin in pins(master, "OUTPUT"):
            if (name, pin) in net_of:
                outputs.append(f"{name}/{pin} on {net_of[(name, pin)]}")
    for net, (group, _, driver) in sorted(tie_of.items()):
        others = [f"{c}/{p}" for c, p in design["nets"][net] if (c, p) != driver
                  and (role_of.get(c, (None,))[0] != group or direction(c, p) != "INPUT")]
        if others:
            mixed.append(f"{net} holds {others[0]}")

    # Tie loads by role, as the settings list them
    listing = []
    for group, members in sorted(groups.items()):
        by_role = defaultdict(list)
        for name, role in members.items():
            by_role[role].append(name)
        for tie, _, pin, loads in spare["ties"]:
            for driver in by_role.get(f"tie_{tie}", []):
                net = net_of.get((driver, pin))
                want = {(cell, load_pin) for role, load_pin in loads for cell in by_role.get(role, []) if cell not in used}
                have = {(c, p) for c, p in design["nets"].get(net, []) if (c, p) != (driver, pin) and c not in used}
                if (not net and want) or have != want:
                    listing.append(f"{net or driver + '/' + pin}")
    fanout = {net: len(design["nets"][net]) - 1 for net in tie_of}
    heavy = sorted(net for net, loads in fanout.items() if loads > FANOUT_MAX)

    inputs = sum(len(pins(components[n]["master"], "INPUT")) for n, (_, r) in role_of.items()
                 if not r.startswith("tie_") and n not in used)
    report.figure("tie nets", f"{len(tie_of)}, {inputs} spare inputs")
    report.check(not opened, "every spare input on a net" + listed(opened, "open"))
    report.check(not untied, "every spare input driven by a tie cell alone" + listed(untied))
    report.check(not foreign, "every spare input tied within its own group" + listed(foreign))
    report.check(not mixed, "tie nets hold only their own group's spare inputs" + listed(mixed))
    report.check(not listing, "tie nets load as the settings list them" + listed(listing, "do not"))
    report.check(not levels, "spare flops' RESET_B tied high, and CLK, D, SCE and SCD low" + listed(levels))
    report.check(not outputs, "no spare output on a net" + listed(outputs, "on one"))
    report.check(bool(fanout) and not heavy, f"tie nets drive at most {FANOUT_MAX} loads (largest "
                 f"{max(fanout.values(), default=0)}" + (f", {len(heavy)} over, such as {heavy[0]})" if heavy else ")"))

    # CLOCK TREE AND SCAN
    flops = [n for n, c in components.items() if FLOP.match(c["master"]) and n not in spares]
    clocks = clock_nets(design, macros, flops)
    report.figure("clock nets traced from the registers", len(clocks))
    clocked = sorted(f"{c}/{p} on {net}" for net in clocks for c, p in design["nets"].get(net, [])
                     if c in spares and c not in used)
    report.check(bool(clocks) and not clocked, "no spare pin on a clock net" + listed(clocked, "on one"))
    unclocked = [name for name, (group, role) in sorted(role_of.items()) if FLOP.match(components[name]["master"])
                 and name not in used and tie_of.get(net_of.get((name, "CLK")), (None,))[0] != group]
    report.check(not unclocked, "every spare flop's CLK on its group's tie net" + listed(unclocked))
    scan_nets = {net_of.get((n, pin)) for n in flops for pin in ("CLK", "SCD", "SCE")} - {None}
    shared = sorted(f"{c}/{p}" for net in scan_nets for c, p in design["nets"].get(net, []) if c in spares and c not in used)
    report.check(not shared, "no base register's CLK, SCD or SCE net holds a spare pin" + listed(shared, "found"))
    if used:
        check_used_spares(design, spares, role_of, used, pins, net_of, direction, tie_of, clocks, cells, report)


# USED SPARES
# A metal-only change wires some spares into the logic: each must stand in the
# layout, every input driven once, and a used flop must be clocked from the
# tree and keep its scan enable tied low. The reach of the spares still free
# is given for each role.
def check_used_spares(design, spares, role_of, used, pins, net_of, direction, tie_of, clocks, cells, report):
    components = design["components"]
    unknown = sorted(n for n in used if n not in spares)
    report.check(not unknown, f"{len(used)} used spares of the map stand in the layout" + listed(unknown, "missing"))
    report.figure("spares used and free", f"{len(used)} used, {len(spares) - len(used)} free")
    undriven = []
    for name in sorted(n for n in used if n in spares):
        for pin in pins(components[name]["master"], "INPUT"):
            net = net_of.get((name, pin))
            drivers = [f"{c}/{p}" for c, p in design["nets"].get(net, []) if direction(c, p) != "INPUT"] if net else []
            if len(drivers) != 1:
                undriven.append(f"{name}/{pin}")
    report.check(not undriven, "every input of a used spare driven once" + listed(undriven, "not"))
    flops = sorted(n for n in used if n in spares and FLOP.match(components[n]["master"]))
    unclocked = [n for n in flops if net_of.get((n, "CLK")) not in clocks]
    on_chain = [n for n in flops if tie_of.get(net_of.get((n, "SCE")), (None, None))[1] != "low"]
    report.check(not unclocked, f"{len(flops)} used spare flops clocked from the tree" + listed(unclocked, "not"))
    report.check(not on_chain, "used spare flops keep SCE tied low, off the chains" + listed(on_chain, "not"))

    # reach of the free spares of each role
    free = defaultdict(list)
    for name, (group, role) in role_of.items():
        if name not in used and not role.startswith("tie_"):
            free[role].append(cells[name][1].centre)
    points = [box.centre for name, (component, box) in cells.items()
              if name not in spares and not FILL.match(component["master"])]
    for role in sorted(free):
        worst = max(min(manhattan(point, target) for target in free[role]) for point in points) if points else 0.0
        report.figure(f"reach of the free spare {role} cells, worst cell", f"{worst:.1f} um, {len(free[role])} free")


def clock_nets(design, macros, flops):
    """Nets from every register's clock pin, and each macro's, back through buffers, inverters and clock gates."""
    components = design["components"]
    drivers, pins_of = {}, defaultdict(dict)
    for net, members in design["nets"].items():
        for component, pin in members:
            pins_of[component][pin] = net
            master = components.get(component, {}).get("master")
            if macros.get(master, {}).get("direction", {}).get(pin, "").startswith("OUTPUT"):
                drivers[net] = component
    sinks = [pins_of[n].get("CLK") for n in flops]
    for name, component in components.items():
        if CLOCK_GATE.match(component["master"]):
            sinks.append(pins_of[name].get("CLK"))
        elif macros.get(component["master"], {}).get("cls") == "BLOCK":
            sinks += [net for pin, net in pins_of[name].items() if MACRO_CLOCK.search(pin)]
    found = set()
    for net in sinks:
        while net and net not in found:
            found.add(net)
            driver = drivers.get(net)
            master = components[driver]["master"] if driver else ""
            if PASS_THROUGH.match(master):
                net = pins_of[driver].get("A")
            elif CLOCK_GATE.match(master):
                net = pins_of[driver].get("CLK")
            else:
                net = None
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", choices=["tfm_part", "bomet_tfm", "tfm_part_2k", "bomet_tfm_2k"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", help="folder that holds common/ and LEVEL/ settings, default flow")
    parser.add_argument("--spare", metavar="SETTINGS", help="also holds the layout to this spare plan")
    parser.add_argument("--used", metavar="SPARE_MAP", help="spare map whose state column marks the spares in use")
    parser.add_argument("--self-test", metavar="CASE", help="a case folder whose check must fail as its expected.txt says")
    args = parser.parse_args()

    if args.self_test:
        return self_test(Path(args.self_test), args.lef, args.spare)
    report = Report()
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(Path(args.settings or "flow"), args.level)
    kind = LEVEL_KIND.get(args.level, args.level)
    spare = spare_settings(args.spare, kind, report) if args.spare else None
    used = read_used(Path(args.used), report) if args.used else frozenset()
    check_level(kind, design, macros, settings, report, spare, used, variant=args.level)
    print(f"{len(report.failures)} failed" if report.failures else "floorplan check passed")
    return 1 if report.failures else 0


def spare_settings(path, level, report):
    try:
        return read_spare_settings(path, level)
    except (tkinter.TclError, ValueError, re.error) as error:
        report.check(False, f"spare settings {path} unread: {error}")
        return None


def read_used(path, report):
    used, columns = set(), None
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("# name"):
            columns = [field.strip("# ") for field in fields]
            continue
        if not line.strip() or line.startswith("#"):
            continue
        if not columns or "state" not in columns or len(fields) != len(columns) or \
                fields[columns.index("state")] not in ("used", "free"):
            report.check(False, f"spare map {path} line unread: {line}")
            continue
        if fields[columns.index("state")] == "used":
            used.add(fields[columns.index("name")])
    report.check(bool(used), f"spare map {path} marks spares in use")
    return frozenset(used)


# SELF TEST
# The bad case must fail, and on every line of its expected.txt. A case with
# its own flow/spare/settings.tcl is held to that plan too.
def self_test(case, lefs, spare_path=None):
    def check():
        level = (case / "level").read_text().strip()
        kind = LEVEL_KIND.get(level, level)
        report = Report()
        macros = read_lef(lefs + [str(p) for p in sorted(case.glob("*.lef"))])
        design = read_def(case / "case.def")
        path = spare_path or (case / "flow" / "spare" / "settings.tcl")
        spare = spare_settings(path, kind, report) if spare_path or path.exists() else None
        used = read_used(case / "used.tsv", report) if (case / "used.tsv").exists() else frozenset()
        check_level(kind, design, macros, read_settings(case / "flow", level), report, spare, used, variant=level)
        return 1 if report.failures else 0

    return expect_failure.run(check, expect_failure.case_texts(case), str(case))


if __name__ == "__main__":
    sys.exit(main())
