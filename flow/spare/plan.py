#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
import tkinter
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_floorplan as floorplan  # noqa: E402

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", re.M)
ROW_HEIGHT = 3.78
BIN = 10.0


class PlanError(Exception):
    pass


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
        "include": [re.compile(p) for p in words("spare_control_include")],
        "exclude": [re.compile(p) for p in words("spare_control_exclude")],
        "clearance": float(tcl.eval("set spare_macro_clearance")),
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

    def free_area_grid(self, shape):
        grid = np.zeros(shape)
        for row in self.rows:
            j = int((row["y"] + ROW_HEIGHT / 2) // BIN)
            for a, b in row["free"]:
                x0, x1 = row["x"] + a * row["step"], row["x"] + b * row["step"]
                i = int(x0 // BIN)
                while x0 < x1 and i < shape[0]:
                    edge = min(x1, (i + 1) * BIN)
                    grid[i, j] += (edge - x0) * ROW_HEIGHT
                    x0, i = edge, i + 1
        return grid

    def place(self, target, cells, widths, span):
        """Puts each cell, widest first, on the free sites nearest the target. Returns None if one does not fit."""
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
                    start = min(max(want, a), b - sites)
                    cx = row["x"] + (start + sites / 2) * row["step"]
                    distance = abs(cx - tx) + abs(cy - ty)
                    if best is None or distance < best[0]:
                        best = (distance, row, start, cx, cy)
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


def plan(args):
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

    cell_area = sum(c[3] for c in cells)
    one_group = group_cells(settings)
    group_area = sum(widths[m] * ROW_HEIGHT for _, m in one_group)
    budget = int(np.floor(cell_area * settings["area_pct"] / 100.0 / group_area + 1e-9))
    limit = int(np.floor(cell_area * settings["area_max_pct"] / 100.0 / group_area + 1e-9))

    points = np.array([c[2] for c in cells])
    die = design["die"]
    shape = (int(np.ceil(die.x1 / BIN)), int(np.ceil(die.y1 / BIN)))
    free = rows.free_area_grid(shape)
    room = convolve(free, np.ones((5, 5))) >= 1.2 * group_area

    def binned(selection):
        grid = np.zeros(shape)
        np.add.at(grid, (np.minimum(selection[:, 0] // BIN, shape[0] - 1).astype(int),
                         np.minimum(selection[:, 1] // BIN, shape[1] - 1).astype(int)), 1)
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

    def add_group(i, j):
        tried[i, j] = True
        target = ((i + 0.5) * BIN, (j + 0.5) * BIN)
        placed = rows.place(target, one_group, widths, settings["span"])
        if placed is None:
            return False
        centre = (np.mean([p[5][0] for p in placed]), np.mean([p[5][1] for p in placed]))
        groups.append({"centre": centre, "cells": placed})
        near = int(settings["span"] // BIN)
        gi, gj = int(centre[0] // BIN), int(centre[1] // BIN)
        tried[max(0, gi - near):gi + near + 1, max(0, gj - near):gj + near + 1] = True
        nearest[:] = np.minimum(nearest, manhattan(points, centre))
        return True

    # Control registers first, then every cell, each by the free place that covers most of those
    # left. A group's centre lands up to half its span from the place chosen, so the places are
    # chosen for a reach that much shorter, and no two groups stand within one span.
    phases = [(control_mask & ~in_channel, settings["control_reach"]),
              (control_mask & in_channel, settings["channel_reach"]),
              (~in_channel, settings["reach"]),
              (in_channel, settings["channel_reach"])]
    for mask, radius in phases:
        while (mask & (nearest > radius)).any():
            if len(groups) >= limit:
                raise PlanError(f"{limit} groups do not bring every cell within {radius} um")
            left = points[mask & (nearest > radius)]
            for reach in (radius - settings["span"] / 2, radius):
                score = convolve(binned(left), diamond(reach))
                score[~room | tried] = -1
                i, j = np.unravel_index(np.argmax(score), shape)
                if score[i, j] > 0:
                    break
            if score[i, j] <= 0:
                raise PlanError(f"no free place within {radius} um of {len(left)} cells")
            add_group(i, j)

    # What the area allows beyond that goes beside the cell farthest from a group.
    covering = len(groups)
    while len(groups) < budget:
        far = points[np.argmax(nearest)]
        free_bins = np.argwhere(room & ~tried)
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
    args = parser.parse_args()
    try:
        settings, groups, figures = plan(args)
    except PlanError as error:
        print(f"FAIL  {error}")
        return 1
    write_plan(args.out, settings, groups, 1000)
    summary = [
        f"cells {figures['cells']}",
        f"standard_cell_area_um2 {figures['cell_area']:.1f}",
        f"group_area_um2 {figures['group_area']:.2f}",
        f"groups {len(groups)}",
        f"groups_of_the_cover {figures['covering']}",
        f"spare_area_um2 {len(groups) * figures['group_area']:.1f}",
        f"spare_area_pct {100.0 * len(groups) * figures['group_area'] / figures['cell_area']:.3f}",
        f"control_registers {figures['control']}",
        f"channel_cells {figures['channel_cells']}",
        f"worst_distance_um {figures['worst']:.1f}",
        f"worst_control_distance_um {figures['worst_control']:.1f}",
        f"worst_channel_distance_um {figures['worst_channel']:.1f}",
    ]
    for number, group in enumerate(groups):
        summary.append(f"group {settings['prefix']}g{number:02d} {group['centre'][0]:.2f} {group['centre'][1]:.2f}")
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:12]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
