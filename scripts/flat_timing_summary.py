#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CROSSINGS_SHOWN = 3


def check(args):
    failures = []
    rows = {}
    crossings = {}
    sources = set()
    unannotated = {}
    open_outputs = {}
    clocks = set()
    references = {}
    applied = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(args.folder) / f"{mode}_{corner}.txt"
            if not path.is_file():
                failures.append(f"{mode} {corner}: {path} is missing; see {path.with_suffix('.log')}")
                continue
            for line in path.read_text().splitlines():
                words = line.split()
                if len(words) < 4 or words[:2] != [mode, corner]:
                    failures.append(f"{path}: unparsed line '{line}'")
                elif words[2] == "parasitics":
                    sources.add(f"{words[3]} {' '.join(words[4:])}")
                elif words[2] == "clock":
                    clocks.add(words[3])
                elif words[2] == "reference" and (words[3:] == ["none"] or len(words) == 10 and words[4:8:3] == ["top", "all"]):
                    references[(mode, corner)] = words[3:]
                elif words[2] == "applied" and words[3].isdigit() and len(words) == 4 + int(words[3]):
                    applied[(mode, corner)] = words[4:]
                elif words[2] == "missing":
                    failures.append(f"{mode} {corner}: no instance {words[3]}")
                elif words[2] == "unannotated" and len(words) == 6 and words[4] == "open" and words[5].isdigit():
                    unannotated[(mode, corner)] = words[3]
                    open_outputs[(mode, corner)] = int(words[5])
                elif words[3] == "wns":
                    rows[(mode, corner, words[2])] = (float(words[4]), float(words[6]))
                elif words[3] in ("crossing", "adc"):
                    crossings.setdefault((mode, corner, words[2], words[3]), []).append(
                        (float(words[4]), words[5], words[6]))
                else:
                    failures.append(f"{path}: unparsed line '{line}'")

    # SLACK
    print(f"{'mode':6} {'corner':6} {'check':6} {'WNS ns':>9} {'TNS ns':>11}")
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                if (mode, corner, kind) not in rows:
                    failures.append(f"{mode} {corner}: no {kind} slack")
                    continue
                wns, tns = rows[(mode, corner, kind)]
                print(f"{mode:6} {corner:6} {kind:6} {wns:9.3f} {tns:11.3f}")
                if wns < 0:
                    failures.append(f"{mode} {corner} {kind} WNS {wns:.3f} ns")

    # PORT REFERENCE
    print("port budgets' reference, the register nearest the mean clock arrival of the top's registers:")
    for mode in MODES:
        for corner in CORNERS:
            key = (mode, corner)
            if key not in references or key not in applied:
                failures.append(f"{mode} {corner}: the port reference was not reported")
                continue
            words = references[key]
            if words == ["none"]:
                print(f"  {mode} {corner}: none, the clock is ideal")
                expected = []
            else:
                pin, _, mean, count, _, flat_mean, flat_count = words
                print(f"  {mode} {corner}: {pin}, mean {float(mean):.3f} ns over {count} registers of the top "
                      f"({float(flat_mean):.3f} ns over {flat_count} with the partitions')")
                expected = [pin]
            if applied[key] != expected:
                failures.append(f"{mode} {corner}: the constraints took the reference "
                                f"{' '.join(applied[key]) or 'none'}, not {' '.join(expected) or 'none'}")

    # PATHS ACROSS THE BOUNDARY
    for (mode, corner, kind, group), paths in sorted(crossings.items()):
        title = "across the partition boundary" if group == "crossing" else "through the ADC's pins"
        print(f"{mode} {corner} {kind}, worst paths {title}:")
        for slack, start, end in sorted(paths)[:CROSSINGS_SHOWN]:
            print(f"  {slack:8.3f}  {start} -> {end}")
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                for group, what in (("crossing", "across the partition boundary"), ("adc", "through the ADC's pins")):
                    if (mode, corner, kind, group) not in crossings:
                        failures.append(f"{mode} {corner}: no {kind} path {what} was reported")

    # PARASITICS
    print(f"parasitics: {', '.join(sorted(sources)) or 'unknown'}")
    extracted = bool(sources) and all(" extracted" in source for source in sources)
    for key, count in sorted(unannotated.items()):
        if not count.isdigit():
            failures.append(f"{key[0]} {key[1]}: the annotation report was not read")
        elif int(count) and extracted:
            failures.append(f"{key[0]} {key[1]}: {count} drivers without extracted parasitics")
    if open_outputs:
        print(f"output pins on no net, with nothing to annotate: {max(open_outputs.values())}")
    print(f"clock: {', '.join(sorted(clocks)) or 'unknown'}")
    if not extracted or clocks != {"propagated"}:
        print("note: some parasitics are the placer's estimate, or the clock is ideal, so these figures are estimates")
    if not clocks:
        failures.append("the clock's mode was not reported")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"flat timing failed, {len(failures)} findings" if failures else "flat timing passed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Gathers the flat timing runs of every mode and corner.")
    parser.add_argument("--folder", required=True, help="the folder with MODE_CORNER.txt of each run")
    parser.add_argument("--expect-failure", metavar="TEXT", action="append",
                        help="pass only if the check fails with each TEXT in a FAIL line")
    args = parser.parse_args()
    if args.expect_failure:
        return expect_failure.run(lambda: check(args), args.expect_failure)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
