#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
import tkinter
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_floorplan as floorplan  # noqa: E402

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", re.M)
ROW_HEIGHT = 3.78
BIN = 10.0
CLEAR_SHARE = 2                        # room clear of wiring wins unless other room covers this many times more


class PlanError(Exception):
    def __init__(self, text, point=None):
        super().__init__(text)
        self.point = point


# SETTINGS
def read_settings(path, level):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def words(name):
        return list(tcl.splitlist(tcl.eval(f"set {name}")))

    group = []
    items = words("spare_group")
    for role, master, count in zip(items[0::3], items[1::3], items[2::3]):
        group.append((role, master, int(count)))
    ties = []
    items = words("spare_ties")
    for name, master, pin, loads in zip(items[0::4], items[1::4], items[2::4], items[3::4]):
        pairs = list(tcl.splitlist(loads))
        ties.append((name, master, pin, list(zip(pairs[0::2], pairs[1::2]))))
    return {
        "prefix": tcl.eval("set spare_prefix"),
        "group": group,
        "ties": ties,
        "reach": float(tcl.eval("set spare_reach")),
        "control_reach": float(tcl.eval("set spare_control_reach")),
        "area_pct": float(tcl.eval("set spare_area_pct")),
        "area_max_pct": float(tcl.eval(f"set spare_area_max_pct({level})")),
        "channel_reach": float(tcl.eval("set spare_channel_reach")),
        "channel_max": float(tcl.eval("set spare_channel_max")),
        "span": float(tcl.eval("set spare_group_span")),
        "close_span": float(tcl.eval("set spare_group_close_span")),
        "include": [re.compile(p) for p in words("spare_control_include")],
        "exclude": [re.compile(p) for p in words("spare_control_exclude")],
        "clearance": float(tcl.eval("set spare_macro_clearance")),
        "wiring_layers": words("spare_wiring_layers"),
        "wiring_margin": float(tcl.eval("set spare_wiring_margin")),
        "tight_margin": float(tcl.eval("set spare_wiring_tight_margin")),
    }


def group_cells(settings):
    """Every cell of one group: (role with index, master)."""
    cells = []
    for role, master, count in settings["group"]:
        cells += [(f"{role}_{k}", master) for k in range(count)]
    cells += [(f"tie_{name}", master) for name, master, _, _ in settings["ties"]]
    return cells


def is_control(name, settings):
    return any(p.search(name) for p in settings["include"]) and not any(p.search(name) for p in settings["exclude"])


# FREE SITES
class Rows:
    """Free intervals of every row, in sites, once cells, macros and keep-outs are taken out."""

    def __init__(self, text, unit, occupied, keepouts):
        self.rows = []
        for match in ROW.finditer(text):
            x, y, orient, count, step = match.groups()
            self.rows.append({"x": int(x) / unit, "y": int(y) / unit, "orient": orient,
                              "count": int(count), "step": int(step) / unit})
        self.rows.sort(key=lambda r: r["y"])
        for index, row in enumerate(self.rows):
            row["index"] = index
        self.ys = [r["y"] for r in self.rows]
        for row in self.rows:
            row["free"] = [(0, row["count"])]
        for box in occupied + keepouts:
            for row in self.overlapping(box):
                first = int(np.floor((box.x0 - row["x"]) / row["step"] + 1e-6))
                last = int(np.ceil((box.x1 - row["x"]) / row["step"] - 1e-6))
                self.take(row, first, last)

    def overlapping(self, box):
        k = bisect.bisect_left(self.ys, box.y0 - ROW_HEIGHT + 1e-6)
        while k < len(self.rows) and self.rows[k]["y"] < box.y1 - 1e-6:
            yield self.rows[k]
            k += 1

    @staticmethod
    def take(row, first, last):
        kept = []
        for a, b in row["free"]:
            if b <= first or a >= last:
                kept.append((a, b))
            else:
                if a < first:
                    kept.append((a, first))
                if last < b:
                    kept.append((last, b))
        row["free"] = kept

    def free_area_grid(self, shape, clear=False):
        """Free area in each bin; with clear, only what no noted wire crosses."""
        grid = np.zeros(shape)
        for row in self.rows:
            j = int((row["y"] + ROW_HEIGHT / 2) // BIN)
            spans = [(row["x"] + a * row["step"], row["x"] + b * row["step"]) for a, b in row["free"]]
            if clear:
                cut = []
                for x0, x1 in spans:
                    for w0, w1 in row["wires"]:
                        if w1 <= x0 or w0 >= x1:
                            continue
                        if w0 > x0:
                            cut.append((x0, w0))
                        x0 = max(x0, w1)
                        if x0 >= x1:
                            break
                    if x0 < x1:
                        cut.append((x0, x1))
                spans = cut
            for x0, x1 in spans:
                i = int(x0 // BIN)
                while x0 < x1 and i < shape[0]:
                    edge = min(x1, (i + 1) * BIN)
                    grid[i, j] += (edge - x0) * ROW_HEIGHT
                    x0, i = edge, i + 1
        return grid

    def wire(self, boxes):
        """Notes the x-extent of every lower-layer wire in each row that it crosses."""
        for row in self.rows:
            row["wires"] = []
        for box in boxes:
            for row in self.overlapping(box):
                row["wires"].append((box.x0, box.x1))
        for row in self.rows:
            row["wires"].sort()
            row["wire_starts"] = [w[0] for w in row["wires"]]
            row["wire_reach"] = max((w[1] - w[0] for w in row["wires"]), default=0.0)

    def pins_clear(self, row, x, spans, slack=0.0):
        """True if no noted wire, less the slack on each side, crosses a pin that the router must reach."""
        for low, high, _, _ in spans:
            left, right = x + low - slack, x + high + slack
            k = bisect.bisect_left(row["wire_starts"], left - row["wire_reach"])
            while k < len(row["wires"]) and row["wires"][k][0] <= right:
                if row["wires"][k][1] >= left:
                    return False
                k += 1
        return True

    def place(self, target, cells, widths, span, pins=None, slack=0.0):
        """Puts each cell, widest first, on the free sites nearest the target. Returns None if one
        does not fit. With pins (the x-spans of the pins that a cell's ties reach), only places
        whose pins no wire crosses are taken."""
        tx, ty = target
        placed = []
        for role, master in sorted(cells, key=lambda c: -widths[c[1]]):
            sites = int(round(widths[master] / self.rows[0]["step"]))
            best = None
            low = bisect.bisect_left(self.ys, ty - span - ROW_HEIGHT)
            high = bisect.bisect_right(self.ys, ty + span)
            for row in self.rows[low:high]:
                cy = row["y"] + ROW_HEIGHT / 2
                for a, b in row["free"]:
                    if b - a < sites:
                        continue
                    want = int(round((tx - widths[master] / 2 - row["x"]) / row["step"]))
                    starts = [min(max(want, a), b - sites)]
                    if pins is not None:
                        starts = sorted(range(a, b - sites + 1), key=lambda k: abs(k - starts[0]))
                    for start in starts:
                        cx = row["x"] + (start + sites / 2) * row["step"]
                        distance = abs(cx - tx) + abs(cy - ty)
                        if best is not None and distance >= best[0]:
                            break
                        if pins is None or self.pins_clear(row, row["x"] + start * row["step"], pins[master], slack):
                            best = (distance, row, start, cx, cy)
                            break
            if best is None or best[0] > span:
                for row, start, sites_taken in [(p[5], p[6], p[7]) for p in placed]:
                    self.give_back(row, start, start + sites_taken)
                return None
            _, row, start, cx, cy = best
            self.take(row, start, start + sites)
            placed.append((role, master, row["x"] + start * row["step"], row["y"], row["orient"], row, start, sites))
        # The span counts from the group's own centre, which lands off the target.
        centres = [(x + widths[master] / 2, y + ROW_HEIGHT / 2) for _, master, x, y, _, _, _, _ in placed]
        mx, my = np.mean([c[0] for c in centres]), np.mean([c[1] for c in centres])
        if max(abs(cx - mx) + abs(cy - my) for cx, cy in centres) > span:
            for _, _, _, _, _, row, start, sites_taken in placed:
                self.give_back(row, start, start + sites_taken)
            return None
        return [(role, master, x, y, orient, centre)
                for (role, master, x, y, orient, _, _, _), centre in zip(placed, centres)]

    @staticmethod
    def give_back(row, first, last):
        row["free"] = sorted(row["free"] + [(first, last)])

    def remove(self, placed, widths):
        """Gives back the sites of a group."""
        for _, master, x, y, _, _ in placed:
            row = self.rows[bisect.bisect_left(self.ys, y - 1e-6)]
            first = int(round((x - row["x"]) / row["step"]))
            self.give_back(row, first, first + int(round(widths[master] / row["step"])))


# WIRING
# A spare whose pins lie under a signal wire of the base makes the router move
# that wire to reach them, so the groups take only sites that no wire on the
# lowest layers crosses.
WIRE_PATH = re.compile(r"(?:ROUTED|NEW)\s+(\w+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)(?:\s+(\w+))?")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


def lower_wiring(text, unit, layers, margin):
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise PlanError("no NETS section in the base DEF")
    boxes = []
    for match in WIRE_PATH.finditer(text, start, end):
        layer, points, via = match.groups()
        coordinates, last = [], (None, None)
        for x, y in POINT.findall(points):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            coordinates.append((x / unit, y / unit))
            last = (x, y)
        via_layers = set()
        if via and re.match(r"Via\d", via):
            number = int(via[3])
            via_layers = {f"Metal{number}", f"Metal{number + 1}"}
        if layer not in layers and not via_layers & set(layers):
            continue
        xs, ys = [c[0] for c in coordinates], [c[1] for c in coordinates]
        boxes.append(floorplan.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
    return boxes


def tie_pins(macros, settings):
    """The x-spans, from each cell's origin, of the pins that its group's tie nets join."""
    tied = defaultdict(set)
    roles = {role: master for role, master, _ in settings["group"]}
    for _, master, pin, loads in settings["ties"]:
        tied[master].add(pin)
        for role, load_pin in loads:
            tied[roles[role]].add(load_pin)
    spans = {}
    for master in set(roles.values()) | {m for _, m, _, _ in settings["ties"]}:
        shapes = [box for pin in tied[master] for _, box in macros[master]["pins"].get(pin, [])]
        if not shapes:
            raise PlanError(f"no pin shapes of {master} in the LEFs")
        spans[master] = [(box.x0, box.x1, box.y0, box.y1) for box in shapes]
    return spans


# COVER
def diamond(radius):
    r = int(radius // BIN)
    kernel = np.zeros((2 * r + 1, 2 * r + 1))
    for i in range(-r, r + 1):
        for j in range(-r, r + 1):
            if abs(i) + abs(j) <= r:
                kernel[i + r, j + r] = 1
    return kernel


def convolve(grid, kernel):
    r = kernel.shape[0] // 2
    shape = (grid.shape[0] + 2 * r, grid.shape[1] + 2 * r)
    size = [1 << int(np.ceil(np.log2(s))) for s in shape]
    product = np.fft.irfft2(np.fft.rfft2(grid, size) * np.fft.rfft2(kernel, size), size)
    return np.round(product[r:r + grid.shape[0], r:r + grid.shape[1]])


def manhattan(points, centre):
    return np.abs(points[:, 0] - centre[0]) + np.abs(points[:, 1] - centre[1])


def plan(args, seeds=()):
    settings = read_settings(args.settings, args.level)
    text = Path(args.def_file).read_text()
    design = floorplan.read_def(args.def_file)
    macros = floorplan.read_lef(args.lef)
    widths = {name: macro["size"][0] for name, macro in macros.items()}
    prefix = settings["prefix"]

    cells, occupied, keepouts, occupied_blocks = [], [], [], []
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        box = floorplan.outline(component, macro)
        if name.startswith(prefix):
            raise PlanError(f"{name} exists already in {args.def_file}")
        if macro["cls"] == "BLOCK":
            occupied.append(box)
            occupied_blocks.append(box)
            margin = (floorplan.ADC_RING if component["master"] == "rxadc16" else floorplan.SRAM_HALO)
            keepouts.append(box.grow(margin + settings["clearance"]))
        elif not floorplan.FILL.match(component["master"]):
            occupied.append(box)
            cells.append((name, component["master"], box.centre, box.area))
    keepouts += design["blockages"]
    rows = Rows(text, design["units"], occupied, keepouts)
    rows.wire(lower_wiring(text, design["units"], settings["wiring_layers"], settings["wiring_margin"]))
    pins = tie_pins(macros, settings)

    cell_area = sum(c[3] for c in cells)
    one_group = group_cells(settings)
    group_area = sum(widths[m] * ROW_HEIGHT for _, m in one_group)
    # A plan ahead of the repairs sizes the spares for the area that the level will end with.
    final_area = cell_area * args.area_scale
    budget = int(np.floor(final_area * settings["area_pct"] / 100.0 / group_area + 1e-9))
    limit = int(np.floor(final_area * settings["area_max_pct"] / 100.0 / group_area + 1e-9))

    points = np.array([c[2] for c in cells])
    die = design["die"]
    shape = (int(np.ceil(die.x1 / BIN)), int(np.ceil(die.y1 / BIN)))
    free = convolve(rows.free_area_grid(shape), np.ones((5, 5)))
    room = free >= 1.2 * group_area
    clear_room = convolve(rows.free_area_grid(shape, clear=True), np.ones((5, 5))) >= 1.2 * group_area

    def bins(selection):
        return (np.minimum(selection[:, 0] // BIN, shape[0] - 1).astype(int),
                np.minimum(selection[:, 1] // BIN, shape[1] - 1).astype(int))

    def binned(selection):
        grid = np.zeros(shape)
        np.add.at(grid, bins(selection), 1)
        return grid

    # Cells between facing macros closer than the channel limit (the image SRAMs' pairs) have no
    # free site near them, so they are held to the longer channel reach.
    channels = facing_channels([b for b in occupied_blocks], settings["channel_max"])
    in_channel = np.array([any(c.x0 <= x <= c.x1 and c.y0 <= y <= c.y1 for c in channels) for x, y in points],
                          dtype=bool).reshape(-1)
    control_mask = np.array([bool(floorplan.FLOP.match(c[1]) and is_control(c[0], settings)) for c in cells],
                            dtype=bool).reshape(-1)

    groups = []
    nearest = np.full(len(points), np.inf)
    tried = np.zeros(shape, bool)
    crowded = np.zeros(shape, bool)

    # Places that no wire crosses come first, then places whose tied pins no wire crosses, and
    # any free place last.
    footprints = {master: [(0.0, width, 0.0, ROW_HEIGHT)] for master, width in widths.items()}

    def add_group(i, j):
        tried[i, j] = True
        target = ((i + 0.5) * BIN, (j + 0.5) * BIN)
        close = settings["close_span"]
        # The last tries with pins clear take wires up to the tight margin from the pins.
        tight = settings["tight_margin"] - settings["wiring_margin"]
        for over_wiring, clear, span, slack in ((0, footprints, close, 0.0), (1, pins, close, 0.0),
                                                (1, pins, settings["span"], 0.0), (1, pins, close, tight),
                                                (1, pins, settings["span"], tight),
                                                (2, None, close, 0.0), (2, None, settings["span"], 0.0)):
            placed = rows.place(target, one_group, widths, span, clear, slack)
            if placed is not None:
                break
        if placed is None:
            return False
        centre = (np.mean([p[5][0] for p in placed]), np.mean([p[5][1] for p in placed]))
        groups.append({"centre": centre, "cells": placed, "over_wiring": over_wiring})
        near = int(settings["close_span"] // BIN)
        gi, gj = int(centre[0] // BIN), int(centre[1] // BIN)
        crowded[max(0, gi - near):gi + near + 1, max(0, gj - near):gj + near + 1] = True
        nearest[:] = np.minimum(nearest, manhattan(points, centre))
        return True

    # Control registers first, then every cell, each by the free place that covers most of those
    # left. A group's centre lands up to half its span from the place chosen, so the places are
    # chosen for a reach that much shorter, and no two groups stand within one span.
    # A cell that an earlier attempt left out of reach gets its group first.
    for (sx, sy), radius in seeds:
        near = np.zeros(shape, bool)
        r = int(radius // BIN)
        si, sj = int(sx // BIN), int(sy // BIN)
        for di in range(-r, r + 1):
            for dj in range(-(r - abs(di)), r - abs(di) + 1):
                if 0 <= si + di < shape[0] and 0 <= sj + dj < shape[1]:
                    near[si + di, sj + dj] = True
        while True:
            candidates = np.argwhere(near & (free >= group_area) & ~tried)
            if not len(candidates):
                raise PlanError(f"no free place within {radius} um of the cell at {sx:.1f} {sy:.1f} um")
            k = np.argmin(np.abs(candidates[:, 0] - si) + np.abs(candidates[:, 1] - sj))
            if not add_group(*candidates[k]):
                continue
            cx, cy = groups[-1]["centre"]
            if abs(cx - sx) + abs(cy - sy) <= radius:
                break
            rows.remove(groups.pop()["cells"], widths)
            nearest[:] = np.inf
            for group in groups:
                nearest[:] = np.minimum(nearest, manhattan(points, group["centre"]))

    # A plan ahead of the last repairs covers the cells outside the channels within a margin less, for the
    # buffers that those repairs add.
    phases = [(control_mask & ~in_channel, settings["control_reach"]),
              (control_mask & in_channel, settings["channel_reach"]),
              (~in_channel, settings["reach"] - args.reach_margin),
              (in_channel, settings["channel_reach"])]
    for mask, radius in phases:
        while (mask & (nearest > radius)).any():
            if len(groups) >= limit:
                raise PlanError(f"{limit} groups do not bring every cell within {radius} um")
            left = points[mask & (nearest > radius)]
            # Room clear of the lower wiring wins unless other room brings twice as many cells within
            # reach. A place within one span of a group, or with little more room than a group
            # needs, is taken last.
            best = []
            for reach, spread, enough in ((radius - settings["close_span"] / 2, True, clear_room),
                                          (radius - settings["close_span"] / 2, True, room), (radius, True, room),
                                          (radius, False, free >= group_area)):
                score = convolve(binned(left), diamond(reach))
                score[~enough | tried | (crowded & spread)] = -1
                i, j = np.unravel_index(np.argmax(score), shape)
                best.append((score[i, j], i, j))
            if best[0][0] > 0 and CLEAR_SHARE * best[0][0] >= best[1][0]:
                score, i, j = best[0]
            else:
                score, i, j = next((b for b in best[1:] if b[0] > 0), best[-1])
            if score <= 0:
                raise PlanError(f"no free place within {radius} um of {len(left)} cells, such as one at "
                                f"{left[0][0]:.1f} {left[0][1]:.1f} um, "
                                f"{float(nearest[mask & (nearest > radius)].min()):.1f} um from a group",
                                (tuple(left[0]), radius))
            add_group(i, j)

    # What the area allows beyond that goes beside the cell farthest from a group.
    covering = len(groups)
    while len(groups) < budget:
        far = points[np.argmax(nearest)]
        free_bins = np.argwhere(room & ~tried & ~crowded)
        if not len(free_bins):
            raise PlanError(f"no free place left for group {len(groups) + 1} of {budget}")
        k = np.argmin(np.abs(free_bins[:, 0] * BIN + BIN / 2 - far[0]) + np.abs(free_bins[:, 1] * BIN + BIN / 2 - far[1]))
        add_group(*free_bins[k])

    groups.sort(key=lambda g: (round(g["centre"][1], 1), g["centre"][0]))
    def worst(mask):
        return float(nearest[mask].max()) if mask.any() else 0.0

    return settings, groups, {
        "cells": len(cells), "cell_area": cell_area, "group_area": group_area, "budget": budget,
        "control": int(control_mask.sum()), "channel_cells": int(in_channel.sum()), "covering": covering,
        "pins_under_wiring": sum(g["over_wiring"] == 1 for g in groups),
        "over_wiring": sum(g["over_wiring"] == 2 for g in groups),
        "worst": worst(~in_channel), "worst_control": worst(control_mask & ~in_channel),
        "worst_channel": worst(in_channel),
    }


def facing_channels(blocks, limit):
    """Gaps under the limit between two macros that face each other across it."""
    channels = []
    for lower in blocks:
        for upper in blocks:
            gap = upper.y0 - lower.y1
            if 0 < gap < limit and min(lower.x1, upper.x1) - max(lower.x0, upper.x0) > 0:
                channels.append(floorplan.Box(max(lower.x0, upper.x0), lower.y1, min(lower.x1, upper.x1), upper.y0))
    return channels


# OUTPUT
def write_plan(path, settings, groups, unit):
    prefix = settings["prefix"]
    lines = []
    for number, group in enumerate(groups):
        name = f"{prefix}g{number:02d}"
        for role, master, x, y, orient, _ in sorted(group["cells"]):
            lines.append(f"spare_cell {name}_{role} {master} {int(round(x * unit))} {int(round(y * unit))} "
                         f"{'R0' if orient == 'N' else 'MX'}")
        counts = {role: count for role, _, count in settings["group"]}
        for tie, master, pin, loads in settings["ties"]:
            members = [f"{name}_{role}_{k} {load_pin}" for role, load_pin in loads for k in range(counts[role])]
            lines.append(f"spare_tie {name}_{tie} {name}_tie_{tie} {pin} {{{' '.join(members)}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Places spare groups in a routed level's free sites.")
    parser.add_argument("--level", required=True, choices=["tfm_part", "bomet_tfm"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", default="flow/spare/settings.tcl")
    parser.add_argument("--out", required=True, help="the stage's plan, in Tcl")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--area-scale", type=float, default=1.0,
                        help="the level's final standard-cell area over the area in the DEF")
    parser.add_argument("--reach-margin", type=float, default=0.0,
                        help="um by which the plan covers cells outside the channels closer than the settings' reach")
    args = parser.parse_args()
    seeds = []
    while True:
        try:
            settings, groups, figures = plan(args, seeds)
            break
        except PlanError as error:
            if error.point is None or len(seeds) >= 5:
                print(f"FAIL  {error}")
                return 1
            seeds.append(error.point)
            print(f"note  {error}; planned again with a group there first")
    write_plan(args.out, settings, groups, 1000)
    summary = [
        f"cells {figures['cells']}",
        f"standard_cell_area_um2 {figures['cell_area']:.1f}",
        f"group_area_um2 {figures['group_area']:.2f}",
        f"groups {len(groups)}",
        f"groups_of_the_cover {figures['covering']}",
        f"groups_clear_of_lower_wiring {len(groups) - figures['pins_under_wiring'] - figures['over_wiring']}",
        f"groups_with_tied_pins_clear {figures['pins_under_wiring']}",
        f"groups_over_lower_wiring {figures['over_wiring']}",
        f"groups_placed_first {len(seeds)}",
        f"spare_area_um2 {len(groups) * figures['group_area']:.1f}",
        f"spare_area_pct {100.0 * len(groups) * figures['group_area'] / figures['cell_area']:.3f}",
        f"control_registers {figures['control']}",
        f"channel_cells {figures['channel_cells']}",
        f"worst_distance_um {figures['worst']:.1f}",
        f"worst_control_distance_um {figures['worst_control']:.1f}",
        f"worst_channel_distance_um {figures['worst_channel']:.1f}",
    ]
    for number, group in enumerate(groups):
        summary.append(f"group {settings['prefix']}g{number:02d} {group['centre'][0]:.2f} {group['centre'][1]:.2f} "
                       f"{('clear', 'pins_clear', 'over_wiring')[group['over_wiring']]}")
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:16]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
