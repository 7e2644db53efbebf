"""Draws the global router's congestion report over the die as a picture."""

import argparse
import re
import subprocess
import sys
import tempfile

import numpy

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
USAGE = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")


def read_die_and_blocks(def_path, block_masters):
    units, die, blocks = 1000, None, []
    sizes = {}
    with open(def_path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("congestion map: no DIEAREA in " + def_path)
    die = [int(value) / units for value in match.groups()]
    for name, width, height in block_masters:
        sizes[name] = (width, height)
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((int(x) / units, int(y) / units, width, height))
    return die, blocks


def read_lef_sizes(lef_paths):
    sizes = []
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            if re.search(r"CLASS BLOCK", body):
                match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                if match:
                    sizes.append((name, float(match.group(1)), float(match.group(2))))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bin", type=float, default=10.0, help="um")
    parser.add_argument("--image", required=True)
    arguments = parser.parse_args()

    die, blocks = read_die_and_blocks(arguments.def_path, read_lef_sizes(arguments.lef))
    columns = int((die[2] - die[0]) / arguments.bin) + 1
    rows = int((die[3] - die[1]) / arguments.bin) + 1
    overflow = numpy.zeros((rows, columns))

    entries = 0
    with open(arguments.report) as handle:
        usage = None
        for line in handle:
            match = USAGE.search(line)
            if match:
                usage = int(match.group(3))
                continue
            match = BOX.search(line)
            if match:
                if usage is None:
                    sys.exit("congestion map: a box without its usage line")
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                column = int(((x0 + x1) / 2 - die[0]) / arguments.bin)
                row = int(((y0 + y1) / 2 - die[1]) / arguments.bin)
                overflow[row, column] += usage
                usage = None
                entries += 1

    # PICTURE
    # White die, grey macros, overflow from yellow to red; north is up.
    image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
    for x, y, width, height in blocks:
        c0, c1 = int((x - die[0]) / arguments.bin), int((x + width - die[0]) / arguments.bin)
        r0, r1 = int((y - die[1]) / arguments.bin), int((y + height - die[1]) / arguments.bin)
        image[r0:r1, c0:c1] = (200, 200, 200)
    peak = overflow.max() if entries else 1.0
    hot = overflow > 0
    level = numpy.clip(overflow / peak, 0, 1)
    image[hot, 0] = 255
    image[hot, 1] = (230 * (1 - level[hot])).astype(numpy.uint8)
    image[hot, 2] = 0
    image = image[::-1]

    with tempfile.NamedTemporaryFile(suffix=".ppm") as handle:
        handle.write(b"P6 %d %d 255\n" % (columns, rows))
        handle.write(image.tobytes())
        handle.flush()
        subprocess.run(["magick", handle.name, "-filter", "point", "-resize", "200%", arguments.image], check=True)
    print(f"congestion map: {entries} gcells over capacity, peak {peak:.0f} tracks over in a {arguments.bin:.0f} um bin,"
          f" total {overflow.sum():.0f}")


if __name__ == "__main__":
    main()
