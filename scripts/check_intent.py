#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402

BENCH_PASS = "BENCH PASS"
INTENT = "gating intent:"
FAILURE = re.compile(r"gating intent: (\S+)\.(\w+): (.+) in cycle (-?\d+)\s*$")
ATTACHED = re.compile(r"^gating intent: (\d+) of (\w+)$")
FAILURES = re.compile(r"^gating intent: (\d+) failures$")
RUN_LINE = re.compile(r"^run (\S+): (\d+) cycles, (\d+) beats, (\d+) errors$")
BENCH_ERROR = re.compile(r"^ERROR cycle \d+: ")
ATTACH_CALL = re.compile(r'attach\("(\w+)"\)')
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


class IntentError(Exception):
    pass


# FILES
def relocations(args):
    pairs = []
    for item in args.relocate:
        old, sign, new = item.partition("=")
        if not sign or not old or not new:
            raise IntentError(f"--relocate takes OLD=NEW, not {item}")
        pairs.append((old.rstrip("/"), new.rstrip("/")))
    return pairs


def place(path, pairs):
    path = os.path.expandvars(path)
    for old, new in pairs:
        if path == old or path.startswith(old + "/"):
            return new + path[len(old):]
    return path


def list_file(path):
    lines = [line.split("//")[0].strip() for line in Path(path).read_text().splitlines()]
    return [Path(line) for line in lines if line]


def bench_files(args, design, pairs, work):
    """The design file's sources, with the stand-in's modules taken from the added files."""
    added = [Path(p) for p in args.add]
    for file_list in args.files:
        added += list_file(file_list)
    missing = [str(p) for p in added if not p.is_file()]
    if missing:
        raise IntentError(f"missing file {missing[0]}")
    added_modules = set()
    kinds = set()
    for path in added:
        text = path.read_text(errors="replace")
        added_modules |= set(MODULE.findall(text))
        kinds |= set(ATTACH_CALL.findall(text))
    if not kinds:
        raise IntentError("no checker in the added files")

    sources = [Path(place(p, pairs)) for p in design["bench"]["files"] + design["files"]]
    missing = [str(p) for p in sources if not p.is_file()]
    if missing:
        raise IntentError(f"missing source {missing[0]}")
    kept = []
    replaced = []
    for source in sources:
        if set(MODULE.findall(source.read_text(errors="replace"))) & added_modules:
            replaced.append(source)
        else:
            kept.append(source)
    if not replaced:
        raise IntentError("the added files replace no source of the design file")

    defines = [f"+define+{name}" for name in design.get("defines", [])]
    files = work / "bench.f"
    files.write_text("\n".join(defines + [str(p.resolve()) for p in kept + added]) + "\n")
    return files, kinds, replaced


def plusargs_of(design, run, pairs):
    for entry in design["bench"].get("plusargs", []):
        words = entry.split()
        if f"+test={run}" in words:
            return [word.split("=", 1)[0] + "=" + place(word.split("=", 1)[1], pairs) if word.startswith("+cases=")
                    else word for word in words]
    raise IntentError(f"the design file has no run {run}")


# MUTANT
def mutant_tree(case, design, pairs, work):
    """A copy of the RTL with the case's patch applied, read in place of the tree's own."""
    patch = case / "rtl.patch"
    if not patch.is_file():
        raise IntentError(f"{case} has no rtl.patch")
    rtl_old = os.path.commonpath(design["files"])
    rtl = Path(place(rtl_old, pairs))
    if not rtl.is_dir():
        raise IntentError(f"no RTL at {rtl}")
    tree = work / "tree"
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(rtl, tree / "rtl")
    result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(tree), "-i",
                             str(patch.resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        raise IntentError(f"{patch} does not apply: {(result.stdout + result.stderr).strip()}")
    return [(rtl_old, str(tree / "rtl"))] + pairs


# SIMULATION
def simulate(args, files, top, plusargs, log):
    command = []
    for word in shlex.split(args.simulate):
        if word == "{plusargs}":
            command += plusargs
        else:
            command.append(word.format(files=files, top=top))
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise IntentError(f"the simulation ran past {args.timeout} s; see {log}")
    return result.returncode, time.monotonic() - start


def judge(log, status, kinds):
    """FAIL lines of one run, and its figures."""
    lines = [line.rstrip() for line in Path(log).read_text(errors="replace").splitlines() if line.strip()]
    findings = []

    # Summary of the checkers, which follows the bench's last line
    attached = {}
    failures = None
    for line in lines:
        match = ATTACHED.match(line)
        if match:
            attached[match.group(2)] = int(match.group(1))
        match = FAILURES.match(line)
        if match:
            failures = int(match.group(1))
    if failures is None:
        findings.append(f"no summary of the gating checks; see {log}")
    missing = sorted(kinds - set(attached))
    if missing:
        more = f" ({len(missing)} in all)" if len(missing) > 1 else ""
        findings.append(f"checker {missing[0]} is bound nowhere{more}")

    # Failed checks, the first of each
    first = {}
    unparsed = []
    for line in lines:
        match = FAILURE.search(line)
        if match:
            scope, label, message, cycle = match.groups()
            first.setdefault((label, message), (int(cycle), scope))
        elif INTENT in line and not (ATTACHED.match(line) or FAILURES.match(line)):
            unparsed.append(line)
    if unparsed:
        findings.append(f"{len(unparsed)} lines of the gating checks not understood, the first: {unparsed[0]}")
    if failures:
        findings.append(f"{failures:,} gating intent failures; see {log}")
    elif first:
        findings.append(f"{len(first)} gating intent failures printed but none counted; see {log}")
    for (label, message), (cycle, scope) in sorted(first.items(), key=lambda item: item[1]):
        findings.append(f"{label}: {message}, first in cycle {cycle} ({scope})")

    # The bench's own verdict
    bench = [line for line in lines if not line.startswith(INTENT)]
    last = bench[-1] if bench else "nothing"
    figures = next((RUN_LINE.match(line) for line in reversed(bench) if RUN_LINE.match(line)), None)
    if last != BENCH_PASS:
        errors = f", {int(figures.group(4)):,} errors" if figures else ""
        first_error = next((line for line in bench if BENCH_ERROR.match(line)), None)
        first_error = f", the first: {first_error}" if first_error else ""
        findings.append(f"the bench's last line is {last}{errors}{first_error}")
    if status != 0 and not findings:
        findings.append(f"the simulator exited with {status}; see {log}")
    return findings, attached, figures


def check(args, case=None):
    simulator = shlex.split(args.simulate)[0]
    if shutil.which(simulator) is None:
        print(f"FAIL  no simulator {simulator}")
        return 1
    if not args.run:
        print("FAIL  no run named")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        pairs = relocations(args)
        design = json.loads(Path(args.design).read_text())
        if case is not None:
            pairs = mutant_tree(case, design, pairs, work)
        files, kinds, replaced = bench_files(args, design, pairs, work)
        runs = [(run, plusargs_of(design, run, pairs)) for run in args.run]
    except (IntentError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1

    print(f"{len(replaced)} sources replaced by the stand-in: {', '.join(p.name for p in replaced)}")
    failed = 0
    for run, plusargs in runs:
        log = work / f"{run}.log"
        try:
            status, seconds = simulate(args, files, design["bench"]["top"], plusargs, log)
        except IntentError as error:
            print(f"FAIL  {run}: {error}")
            failed += 1
            continue
        findings, attached, figures = judge(log, status, kinds)
        if findings:
            failed += 1
            for finding in findings:
                print(f"FAIL  {run}: {finding}")
            print(f"      {run} took {seconds:.1f} s")
        else:
            cycles = f"{int(figures.group(2)):,} cycles, " if figures else ""
            print(f"{run}: passed ({cycles}{sum(attached.values())} checkers, {seconds:.1f} s)")
    print(f"gating intent bench failed in {failed} of {len(runs)} runs" if failed
          else f"gating intent bench passed in {len(runs)} runs")
    return 1 if failed else 0


def self_test(args, folder):
    cases = sorted(path.parent for path in Path(folder).glob("*/expected.txt"))
    if not cases:
        print(f"self-test: {folder} holds no case with an expected.txt")
        return 1
    status = 0
    work = Path(args.work)
    for case in cases:
        case_args = argparse.Namespace(**vars(args))
        case_args.work = str(work / case.name)
        status |= expect_failure.run(lambda: check(case_args, case), expect_failure.case_texts(case), str(case))
    print(f"self-test of {len(cases)} cases {'failed' if status else 'passed'}")
    return status


def main():
    parser = argparse.ArgumentParser(description="Runs the locked bench with the gating assertions bound in and the "
                                                 "SRAM stand-in, and judges each run.")
    parser.add_argument("--design", required=True, help="design file: sources, bench files and the runs' plusargs")
    parser.add_argument("--relocate", metavar="OLD=NEW", action="append", default=[],
                        help="read the design file's paths under OLD from NEW")
    parser.add_argument("--files", metavar="LIST", action="append", default=[],
                        help="a list of files to add, one a line; their modules replace the design's")
    parser.add_argument("--add", metavar="FILE", action="append", default=[], help="one more file to add")
    parser.add_argument("--run", metavar="TEST", action="append", default=[],
                        help="a run of the design file's bench, with its plusargs")
    parser.add_argument("--simulate", required=True, help="command with {files}, {top} and {plusargs} as a word of its own")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    parser.add_argument("--self-test", metavar="FOLDER", help="a folder of cases, each an rtl.patch that must fail "
                        "as its expected.txt says")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args, args.self_test)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
