#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS]
         + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])
COUNTED_LAYERS = ["activ_drw", "gatpoly_drw", "metal1_drw"]   # an empty or foreign GDS has none of these

# STRICT COPY OF THE KIT'S DECK
# The kit's deck lets any diffusion on a net protect its gates, even a drain
# that only a higher metal joins. The copy counts a layer's area as zero only
# where diffusion already joins the net at that layer.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]


def strict_deck(kit_deck, out):
    text = Path(kit_deck).read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise ValueError(f"{kit_deck}: '{pattern}' found {count} times, expected once; the kit's deck has changed")
    # The deck finds its rule values beside itself, so it is pointed back at the kit's folder.
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{Path(kit_deck).resolve().parent}'", text, flags=re.M)
    if count != 1:
        raise ValueError(f"{kit_deck}: script_dir is set {count} times, expected once")
    Path(out).write_text(text)


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{report}: not a KLayout report database")
    categories = [node.findtext("name") for node in root.iter("category") if node.findtext("name")]
    counts = dict.fromkeys(categories, 0)
    items = root.find("items")
    if items is None:
        raise ValueError(f"{report}: no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip().strip("'")
        if name not in counts:
            raise ValueError(f"{report}: a marker of unknown rule '{name}'")
        counts[name] += 1
    return counts


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    deck, report, log = work / "antenna_strict.drc", work / "antenna.lyrdb", work / "klayout.log"
    for old in (report, log):
        old.unlink(missing_ok=True)
    if not Path(args.gds).is_file():
        print(f"FAIL  {args.gds} is missing")
        return 1
    try:
        strict_deck(args.kit_deck, deck)
    except (OSError, ValueError) as error:
        print(f"FAIL  strict deck: {error}")
        return 1
    print(f"      deck {deck}, made from {args.kit_deck}")

    # DECK RUN
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout * 60).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL  KLayout did not finish within {args.timeout} minutes (log {log})")
        return 1
    except OSError as error:
        print(f"FAIL  KLayout could not start: {error}")
        return 1
    minutes = (time.monotonic() - start) / 60
    print(f"      KLayout on {args.gds} ({args.top}), {args.threads} threads, {minutes:.1f} min, log {log}")
    if status != 0:
        print(f"FAIL  KLayout ended with exit code {status}")
        return 1

    failures = 0
    text = log.read_text(errors="replace")
    for layer in COUNTED_LAYERS:
        match = re.search(rf"{layer} has (\d+) polygons", text)
        if not match or int(match.group(1)) == 0:
            print(f"FAIL  the deck read no {layer} polygons from {args.gds}")
            failures += 1
    if not report.is_file():
        print(f"FAIL  no report {report}")
        return 1
    try:
        counts = read_markers(report)
    except (ElementTree.ParseError, ValueError) as error:
        print(f"FAIL  unreadable report: {error}")
        return 1
    missing = [rule for rule in RULES if rule not in counts]
    if missing:
        print(f"FAIL  the report lacks {len(missing)} of the {len(RULES)} rules: {', '.join(missing)}")
        failures += 1

    # MARKERS BY RULE
    for rule in RULES + sorted(set(counts) - set(RULES)):
        if rule in counts:
            print(f"{'FAIL' if counts[rule] else 'ok  '}  {rule:<16} {counts[rule]} markers")
    markers = sum(counts.values())
    failures += markers
    print(f"strict antenna check {'failed' if failures else 'passed'}: {markers} markers in {len(counts)} rules")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Runs a stricter copy of the kit's antenna deck on a GDS.")
    parser.add_argument("--kit-deck", required=True, help="the kit's antenna.drc")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the top cell")
    parser.add_argument("--work", required=True, help="folder for the deck copy, report and log")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=180, help="minutes")
    parser.add_argument("--expect-failure", metavar="TEXT", action="append",
                        help="pass only if the check fails with each TEXT in a FAIL line")
    args = parser.parse_args()
    if args.expect_failure:
        return expect_failure.run(lambda: check(args), args.expect_failure)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
