#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The first two-input NAND of the netlist becomes a NOR. Both have pins A, B and Y, so the netlist still reads,
# and the two agree only where A equals B.
NAND = "sg13g2_nand2_1"
NOR = "sg13g2_nor2_1"


def main():
    parser = argparse.ArgumentParser(description="Change one gate of a netlist so that equivalence must fail.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    cell = re.compile(r"^(\s*)" + NAND + r"(\s+)(\S+)", re.M)
    match = cell.search(text)
    if match is None:
        print(f"alter: no {NAND} in {arguments.netlist}", file=sys.stderr)
        return 1
    text = text[:match.start()] + match.group(1) + NOR + match.group(2) + match.group(3) + text[match.end():]
    arguments.output.write_text(text)
    print(f"alter: {match.group(3)} is now {NOR}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
