#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402

# Slack in the fresh session may differ from the writing session by the
# written figures' rounding alone.
SLACK_TOLERANCE_NS = 0.001
FOREIGN = re.compile(r"^\s*(source|package)\b|/opt/|\$::env|at_mean_arrival|mean_clock_arrival|clock_tree_built")
FIGURES = ("setup_wns_slow", "hold_wns_fast", "clocks", "unconstrained")


def read_summary(path, action, failures):
    figures = {}
    if not path.is_file():
        failures.append(f"{path} is missing")
        return figures
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"action {action}" or lines[-1] != "end":
        failures.append(f"{path}: not a complete summary of the {action} session")
        return figures
    for line in lines[1:-1]:
        words = line.split()
        try:
            figures[words[0]] = float(words[1])
        except (IndexError, ValueError):
            failures.append(f"{path}: unparsed line '{line}'")
    for name in FIGURES:
        if name not in figures:
            failures.append(f"{path}: no {name}")
    return figures


def check(args):
    failures = []
    for mode in args.mode:
        folder = Path(args.folder)
        written = folder / f"bomet_tfm_{mode}.sdc"

        # STANDING ALONE
        if not written.is_file():
            failures.append(f"{mode}: {written} is missing")
        else:
            lines = written.read_text().splitlines()
            if not any(line.startswith("create_clock ") for line in lines):
                failures.append(f"{mode}: {written} creates no clock")
            for number, line in enumerate(lines, 1):
                if FOREIGN.search(line) and not line.startswith("#"):
                    failures.append(f"{mode}: {written}:{number} leans on a file or variable of the writing session: {line.strip()}")

        # CLEAN READ
        log = folder / f"read_{mode}.log"
        if not log.is_file():
            failures.append(f"{mode}: {log} is missing")
        else:
            text = log.read_text()
            section = re.search(r"^sdc: begin$(.*?)^sdc: end$", text, re.S | re.M)
            if not section:
                failures.append(f"{mode}: {log} holds no complete reading of the constraints")
            else:
                for line in section.group(1).splitlines():
                    if re.search(r"warning|error", line, re.I):
                        failures.append(f"{mode}: reading the constraints: {line.strip()}")

        # SAME TIMING
        write = read_summary(folder / f"write_{mode}.txt", "write", failures)
        read = read_summary(folder / f"read_{mode}.txt", "read", failures)
        for name in FIGURES:
            if name in write and name in read:
                print(f"{mode:6} {name:15} written {write[name]:9.4f}  read {read[name]:9.4f}")
                if abs(write[name] - read[name]) > SLACK_TOLERANCE_NS:
                    failures.append(f"{mode}: {name} {write[name]:.4f} when written, {read[name]:.4f} when read")
        if read.get("unconstrained", 0) > 0:
            failures.append(f"{mode}: {read['unconstrained']:.0f} unconstrained endpoints when read")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"mode constraints failed, {len(failures)} findings" if failures else "mode constraints passed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Checks that each written mode SDC stands alone and times as written.")
    parser.add_argument("--folder", required=True,
                        help="the folder with bomet_tfm_MODE.sdc, write_MODE.txt, read_MODE.txt and read_MODE.log")
    parser.add_argument("--mode", action="append", required=True, help="a mode; repeat for each")
    parser.add_argument("--expect-failure", metavar="TEXT", action="append",
                        help="pass only if the check fails with each TEXT in a FAIL line")
    args = parser.parse_args()
    if args.expect_failure:
        return expect_failure.run(lambda: check(args), args.expect_failure)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
