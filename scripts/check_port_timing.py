#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402

# Largest difference between the top's timing view and flat timing on a port
# path; doc/handoff.rst derives it.
TOLERANCE_NS = 0.010
KINDS = ("setup", "hold", "late", "early")


def read_report(path, corner, model, failures):
    figures = {}
    if not path.is_file():
        failures.append(f"{corner}: {path} is missing; see {path.with_suffix('.log')}")
        return figures
    lines = path.read_text().splitlines()
    if lines[:2] != [f"corner {corner}", f"model {model}"]:
        failures.append(f"{path}: the header does not name corner {corner} and model {model}")
        return figures
    if not lines or lines[-1] != "end":
        failures.append(f"{path}: the report ends early")
    for line in lines[2:-1]:
        words = line.split()
        if len(words) != 4 or words[1] not in KINDS or words[2] not in ("rise", "fall"):
            failures.append(f"{path}: unparsed line '{line}'")
            continue
        name, kind, edge, value = words
        if value == "none":
            failures.append(f"{corner} {model}: no {kind} path at {name} ({edge})")
            continue
        try:
            figures[(name, kind, edge)] = float(value)
        except ValueError:
            failures.append(f"{path}: unparsed line '{line}'")
    if not figures:
        failures.append(f"{path}: no port figures")
    return figures


def check(args):
    failures = []
    folder = Path(args.folder)
    print(f"tolerance {TOLERANCE_NS:.3f} ns")
    print(f"{'corner':7} {'figure':7} {'ports':>5} {'view - flat, ns':>16}  worst port")
    for corner in args.corner:
        view = read_report(folder / f"view_{corner}.txt", corner, "view", failures)
        flat = read_report(folder / f"flat_{corner}.txt", corner, "flat", failures)
        for key in sorted(set(view) ^ set(flat)):
            where = "view" if key in view else "flat"
            failures.append(f"{corner}: {key[0]} {key[1]} {key[2]} is only in the {where} report")

        # DIFFERENCES
        for kind in KINDS:
            keys = sorted(key for key in set(view) & set(flat) if key[1] == kind)
            if not keys:
                failures.append(f"{corner}: no {kind} figures in both reports")
                continue
            worst = max(keys, key=lambda key: abs(view[key] - flat[key]))
            difference = view[worst] - flat[worst]
            ports = len({key[0] for key in keys})
            print(f"{corner:7} {kind:7} {ports:5} {difference:+16.4f}  {worst[0]} {worst[2]}")
            for key in keys:
                difference = view[key] - flat[key]
                if abs(difference) > TOLERANCE_NS:
                    failures.append(f"{corner} {key[0]} {key[1]} {key[2]}: view {view[key]:.4f} ns, "
                                    f"flat {flat[key]:.4f} ns, {difference:+.4f} ns")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"port timing failed, {len(failures)} findings" if failures else "port timing passed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compares the top's timing view with flat timing on its port paths.")
    parser.add_argument("--folder", required=True, help="the folder with view_CORNER.txt and flat_CORNER.txt")
    parser.add_argument("--corner", action="append", required=True, help="a corner to compare; repeat for each")
    parser.add_argument("--expect-failure", metavar="TEXT", action="append",
                        help="pass only if the check fails with each TEXT in a FAIL line")
    args = parser.parse_args()
    if args.expect_failure:
        return expect_failure.run(lambda: check(args), args.expect_failure)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
