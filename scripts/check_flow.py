#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402

ROUTED_STAGE = "5_3_eco"
SLOW_CORNER = "slow_1p08V_125C"
FAST_CORNER = "fast_1p32V_m40C"
MACRO_CLOCK = re.compile(r"^(\S+)\s+clock (\S+) ns, read registers (\S+) to (\S+) ns")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|names nothing|lists is empty)")

# ANALOG PORT MARKERS
# Levels whose stage draws the analog input wires after routing. The router
# then flags each analog port once, a Short on Metal4 against the ADC's
# obstruction, and these must be the report's only markers.
LATE_ANALOG_WIRES = ("bomet_tfm_eco", "bomet_tfm_spare", "bomet_tfm_metal")
ANALOG_PORTS = [f"ain[{k}]" for k in range(16)]
ANALOG_MARKERS = {("Short", "Metal4", tuple(sorted((f"net:{port}", "inst:u_adc")))): port for port in ANALOG_PORTS}
NUMBER = r"(-?\d+(?:\.\d+)?)"
MARKER_LINES = [
    re.compile(r"violation type: (\S.*?)\s*"),
    re.compile(r"\s+srcs:(.*)"),
    re.compile(rf"\s+bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)\s*"),
]


def read_pending(path):
    rows = []
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                rows.append(words[0].split(":", 2))
    return rows


def pending(rows, level, check, item):
    for row in rows:
        name, row_check = row[0], row[1] if len(row) > 1 else ""
        row_item = row[2] if len(row) > 2 else "*"
        if (fnmatch.fnmatch(level, name) or level.startswith(name + "-")) and row_check == check \
                and fnmatch.fnmatch(item, row_item):
            return True
    return False


# The router writes each marker as three lines: type, sources and box.
def read_markers(path):
    markers = []
    unparsed = []
    fields = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        match = MARKER_LINES[len(fields)].fullmatch(line)
        if match is None:
            unparsed.append(f"line {number} '{line.strip()}'")
            fields = []
            continue
        fields.append(match)
        if len(fields) == len(MARKER_LINES):
            kind, sources, box = fields
            corners = [float(box[k]) for k in range(1, 5)]
            markers.append((kind[1], box[5], tuple(sources[1].split()), corners))
            fields = []
    if fields:
        unparsed.append("the last marker, cut short")
    return markers, unparsed


def check_analog_markers(report, reported, check):
    if not report.exists():
        check(False, f"{report} exists")
        return
    found, unparsed = read_markers(report)
    check(not unparsed, f"{len(unparsed)} unparsed lines in {report.name}" + (f" ({unparsed[0]})" if unparsed else ""))
    check(len(found) == reported, f"{len(found)} markers in {report.name}, {reported} in router_violations")

    on_port = {port: 0 for port in ANALOG_PORTS}
    others = []
    for kind, layer, sources, box in found:
        port = ANALOG_MARKERS.get((kind, layer, tuple(sorted(sources))))
        if port:
            on_port[port] += 1
        else:
            corners = "({:g}, {:g}) - ({:g}, {:g})".format(*box)
            others.append(f"{kind} on {layer}, {' '.join(sources) or 'no sources'}, at {corners}")
    for port, count in on_port.items():
        if count != 1:
            check(False, f"{port}: {count} markers of type Short on Metal4 with u_adc, not 1")
    check(all(count == 1 for count in on_port.values()),
          f"{sum(on_port.values())} analog-port markers, one on each of {ANALOG_PORTS[0]} to {ANALOG_PORTS[-1]}")
    check(not others, f"{len(others)} other router markers" + (f" ({others[0]})" if others else ""))


# CHECKS
def check_level(level, results, rows, stage=ROUTED_STAGE):
    failures = []

    def check(ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    path = results / f"{stage}.json"
    if not path.exists():
        check(False, f"{path} exists")
        return failures
    figures = json.loads(path.read_text())

    def count(key):
        if key not in figures:
            check(False, f"{key} is reported")
        return figures.get(key, 0)

    unconstrained = count("unconstrained_endpoints")
    check(unconstrained == 0, f"{unconstrained} unconstrained endpoints")
    # Ports without a delay (an analog input, an asynchronous reset under a bound) are named, not failed.
    warnings = count("constraint_warnings")
    if warnings:
        print(f"note  {warnings} other warnings of the constraint check, in {stage}_constraints.rpt")
    unmatched = []
    for log in sorted((results / "logs").glob("*.log")):
        unmatched += [f"{log.name}: {line.strip()}" for line in log.read_text(errors="replace").splitlines()
                      if UNMATCHED.search(line)]
    check(not unmatched, f"{len(unmatched)} constraints that match nothing" + (f" ({unmatched[0]})" if unmatched else ""))
    macros = count("illegal_macros")
    check(macros == 0, f"{macros} illegal macros")
    supply = count("open_supply_pins")
    check(supply == 0, f"{supply} supply pins on no net")
    grid = count("grid_faults")
    check(grid == 0, f"{grid} supply nets with grid faults")
    unrouted = count("unrouted_nets")
    check(unrouted == 0, f"{unrouted} unrouted nets")

    # Misses that signoff/pending lists pass here, and are named. On a level
    # that draws its analog input wires after routing, every router marker is
    # held one by one and none is pending.
    markers = count("router_violations")
    if level in LATE_ANALOG_WIRES:
        check_analog_markers(results / f"{stage}_drc.rpt", markers, check)
    else:
        listed = markers > 0 and pending(rows, level, "routing", "rules/*")
        check(markers == 0 or listed, f"{markers} router markers" + (" (pending)" if listed else ""))
    setup = float(figures.get("setup_wns_ns", "nan"))
    listed = setup < 0 and pending(rows, level, "slack", f"setup/func/{SLOW_CORNER}")
    check(setup >= 0 or listed, f"setup slack {setup:.3f} ns at the slow corner" + (" (pending)" if listed else ""))
    hold = float(figures.get("hold_wns_ns", "nan"))
    listed = hold < 0 and pending(rows, level, "slack", f"hold/func/{FAST_CORNER}")
    check(hold >= 0 or listed, f"hold slack {hold:.3f} ns at the fast corner" + (" (pending)" if listed else ""))

    # The image SRAMs' read paths leave under 1 ns, so no image SRAM may be clocked after its first read register.
    clocks = results / f"{stage}_macro_clocks.rpt"
    if level in ("bomet_tfm", "bomet_tfm_eco", "bomet_tfm_spare", "bomet_tfm_metal"):
        lines = clocks.read_text().splitlines() if clocks.exists() else []
        images = [MACRO_CLOCK.match(line) for line in lines if line.startswith("u_img")]
        late = [f"{m.group(1)} by {1000 * (float(m.group(2)) - float(m.group(3))):.0f} ps" for m in images
                if m and float(m.group(2)) > float(m.group(3))]
        check(len(images) == 4 and not late,
              f"image SRAMs clocked no later than their read registers ({len(images)} read"
              + (f", {late[0]} late)" if late else ")"))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Holds a routed level's reports to the gate of CI.")
    parser.add_argument("--level")
    parser.add_argument("--results", type=Path, help="the level's build folder")
    parser.add_argument("--pending", help="signoff/pending, for misses that stand")
    parser.add_argument("--stage", default=ROUTED_STAGE, help="the routed stage whose reports are read")
    parser.add_argument("--self-test", metavar="CASE", type=Path,
                        help="a case folder whose check must fail as its expected.txt says")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.self_test)
    failures = check_level(args.level, args.results, read_pending(args.pending), args.stage)
    print(f"{len(failures)} failed" if failures else "flow gate passed")
    return 1 if failures else 0


# SELF TEST
# The bad case must fail, and on every line of its expected.txt. Its one JSON
# names the stage.
def self_test(case):
    def check():
        level = (case / "level").read_text().strip()
        (stage,) = [path.stem for path in case.glob("*.json")]
        failures = check_level(level, case, read_pending(case / "pending"), stage)
        return 1 if failures else 0

    return expect_failure.run(check, expect_failure.case_texts(case), str(case))


if __name__ == "__main__":
    sys.exit(main())
