#!/usr/bin/env python3
import argparse
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

from eco_picture import cell_sizes, components

BACKGROUND = (255, 255, 255)
BASE_CELL = (190, 190, 190)
FILL_CELL = (240, 240, 240)
MACRO_CELL = (150, 170, 200)
GROUP = (210, 30, 30)
REACH = (250, 200, 200)
USED = (30, 60, 210)
WIRE = (240, 130, 0)


def main():
    parser = argparse.ArgumentParser(description="Draws a level with its spare groups marked.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spare-map", required=True)
    parser.add_argument("--pixel", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--mark", type=float, default=12.0, help="um round each group's cells")
    parser.add_argument("--reach", type=float, default=0.0, help="outline of each group's reach, um, 0 for none")
    parser.add_argument("--changes", help="the metal-only stage's list of used spares; they are drawn in blue")
    parser.add_argument("--wires", help="the metal-only stage's new wire shapes, drawn in orange")
    parser.add_argument("--margin", type=float, help="crop to the changes and this many um round them")
    parser.add_argument("--out", required=True, help="PNG")
    args = parser.parse_args()

    groups = defaultdict(list)
    for line in Path(args.spare_map).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) not in (6, 7):
            continue
        groups[fields[5]].append(fields[0])
    spares = {name for names in groups.values() for name in names}
    sizes = cell_sizes(args.lef)
    cells = components(args.def_path)
    found = {cell[0]: cell for cell in cells if cell[0] in spares}
    if not spares or len(found) != len(spares):
        print(f"FAIL  {len(found)} of {len(spares)} spares of the map found in {args.def_path}")
        return 1

    used = set()
    if args.changes:
        used = {line.split()[1] for line in Path(args.changes).read_text().splitlines() if line.startswith("spare ")}
        if not used or not used <= spares:
            print(f"FAIL  {len(used)} used spares in {args.changes}, {len(used - spares)} of them not in the map")
            return 1
    wires = []
    if args.wires:
        for line in Path(args.wires).read_text().splitlines():
            fields = line.split("\t")
            if line.startswith("#"):
                continue
            if len(fields) != 6:
                print(f"FAIL  {args.wires}: line unread: {line}")
                return 1
            wires.append([int(v) / 1000.0 for v in fields[2:]])

    # AREA
    # The whole level, or the changes and a margin round them.
    left, bottom = 0.0, 0.0
    right = max(cell[2] + sizes.get(cell[1], (0, 0))[0] for cell in cells)
    top = max(cell[3] + sizes.get(cell[1], (0, 0))[1] for cell in cells)
    if args.margin is not None:
        marked = [found[n] for n in used] if used else list(found.values())
        xs = [c[2] for c in marked] + [w[0] for w in wires] + [w[2] for w in wires]
        ys = [c[3] for c in marked] + [w[1] for w in wires] + [w[3] for w in wires]
        left, bottom = max(0.0, min(xs) - args.margin), max(0.0, min(ys) - args.margin)
        right, top = min(right, max(xs) + args.margin), min(top, max(ys) + args.margin)
    width, height = int((right - left) / args.pixel) + 1, int((top - bottom) / args.pixel) + 1
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)

    def draw(x0, y0, x1, y1, colour, outline=False):
        x0, x1 = x0 - left, x1 - left
        y0, y1 = y0 - bottom, y1 - bottom
        a, b = max(0, int(x0 / args.pixel)), min(width, int(x1 / args.pixel) + 1)
        c, d = max(0, int((top - bottom - y1) / args.pixel)), min(height, int((top - bottom - y0) / args.pixel) + 1)
        if a >= b or c >= d:
            return
        if outline:
            image[c:d, a] = image[c:d, b - 1] = colour
            image[c, a:b] = image[d - 1, a:b] = colour
        else:
            image[c:d, a:b] = colour

    # CELLS
    for name, master, x, y, orient in cells:
        if name in spares or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        colour = FILL_CELL if master.startswith(("sg13g2_fill", "sg13g2_decap")) else MACRO_CELL if h > 10 else BASE_CELL
        draw(x, y, x + w, y + h, colour)

    # GROUPS
    # Each group as a red box round its cells (an outline beside a change), and its reach as a diamond.
    for names in groups.values():
        boxes = [(found[n][2], found[n][3], found[n][2] + sizes[found[n][1]][0], found[n][3] + sizes[found[n][1]][1])
                 for n in names]
        x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        if args.reach > 0:
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            for step in range(int(4 * args.reach / args.pixel)):
                t = step * args.pixel
                for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
                    px, py = cx + sx * min(t, args.reach), cy + sy * max(0.0, args.reach - t)
                    draw(px, py, px + args.pixel, py + args.pixel, REACH)
        draw(x0 - args.mark, y0 - args.mark, x1 + args.mark, y1 + args.mark, GROUP, outline=bool(used))

    # CHANGE
    # Used spares in blue, the new wiring in orange over them.
    for name in used:
        _, master, x, y, _ = found[name]
        w, h = sizes[master]
        draw(x - 1.0, y - 1.0, x + w + 1.0, y + h + 1.0, USED)
    for x0, y0, x1, y1 in wires:
        draw(x0, y0, x1, y1, WIRE)

    ppm = Path(args.out).with_suffix(".ppm")
    with open(ppm, "wb") as out:
        out.write(f"P6 {width} {height} 255\n".encode())
        out.write(image.tobytes())
    subprocess.run(["magick", str(ppm), "-colors", "32", args.out], check=True)
    ppm.unlink()
    print(f"picture: {len(groups)} groups, {len(found)} spares, {len(used)} used, {len(wires)} new wire shapes, "
          f"{width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
