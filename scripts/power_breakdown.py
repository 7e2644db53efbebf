#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOTAL_TOLERANCE = 0.005
LINES_SHOWN = 5

# CELL KINDS
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
REGISTER = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)$")
SRAM = re.compile(r"^RM_IHPSG13_\w+$")
ADC = re.compile(r"^rxadc16$")
PARTITION = re.compile(r"^tfm_part$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)\w*$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clknet)")

# UNITS
# These instances' sub-units get rows of their own, and what is left of the instance is its control.
SPLIT_UNITS = {"u_compute": ("u_geometry", "u_term_issue", "u_accumulate", "u_readout")}

OUTSIDE_UNITS = (
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^eco_"), "ECO cells"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(rebuffer|fanout|load_slew|max_cap|split|wire)\d+$"), "repair buffers"),
    (re.compile(r"^remap\d+$"), "logic remapped in repair"),
    (re.compile(r"^scan_en_buffer\d*$"), "scan enable buffers"),
)

# PHASES
# By the units that work in each phase. Sign-off averages the activity over the whole run, so
# this is no split in time.
PHASE_OF_UNIT = (
    (re.compile(r"^(u_acq|u_capture|u_dist|u_adc|u_filter_bank)$"), "acquisition"),
    (re.compile(r"^(u_compute(\.u_geometry|\.u_term_issue|\.u_accumulate)?|u_term_pipe|g_lane\[\d+\]|u_lane_gate"
                r"|u_band_sum)$"), "compute"),
    (re.compile(r"^u_compute\.u_readout$"), "readout"),
    (re.compile(r"^u_mem\d+$"), "acquisition and compute"),
    (re.compile(r"^u_img\d+$"), "compute and readout"),
)
PHASE_OF_BOUNDARY = ((re.compile(r"^smp_"), "acquisition"), (re.compile(r"^pix_"), "compute"))
PHASES = ("acquisition", "compute", "readout", "acquisition and compute", "compute and readout", "every phase")


class BreakdownError(Exception):
    pass


class Cell:
    __slots__ = ("name", "cell", "power", "kind", "unit", "phase")

    def __init__(self, name, cell, power):
        self.name = name
        self.cell = cell
        self.power = power


class Level:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.name = self.folder.name
        self.cells = []
        self.listed = set()
        self.figures = {}
        self.notes = []
        self.clock_tree = set()
        self.clock_method = ""


def counted(number, noun):
    return f"{number:,} {noun}{'' if number == 1 else 's'}"


# INPUTS
def read_instances(path, level, failures):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise BreakdownError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise BreakdownError(f"{path}: no column {', '.join(missing)} in the header")
    index = [header.index(column) for column in COLUMNS]

    cells = []
    names = set()
    bad = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        level.listed.add(fields[index[0]] if len(fields) > index[0] else fields[0])
        if len(fields) != len(header):
            bad.append(f"line {number} has {len(fields)} fields, not {len(header)}")
            continue
        name, cell = fields[index[0]], fields[index[1]]
        try:
            power = [float(fields[i]) for i in index[2:]]
        except ValueError:
            bad.append(f"line {number}: a power of {name} is not a number")
            continue
        if not all(math.isfinite(value) for value in power):
            bad.append(f"line {number}: a power of {name} is not finite")
            continue
        if abs(sum(power[:3]) - power[3]) > 1e-12 + 1e-6 * abs(power[3]):
            bad.append(f"line {number}: total_w of {name} is not the sum of its parts")
            continue
        if name in names:
            bad.append(f"line {number}: {name} is listed twice")
            continue
        names.add(name)
        cells.append(Cell(name, cell, power))
    for text in bad[:LINES_SHOWN]:
        failures.append(f"{path}: {text}")
    if len(bad) > LINES_SHOWN:
        failures.append(f"{path}: {counted(len(bad) - LINES_SHOWN, 'more unparsed line')}")
    if not cells:
        raise BreakdownError(f"{path} lists no instance")
    return cells


def read_report(path, level):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    try:
        power = json.loads(path.read_text())["checks"]["power"]
        figures = power["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path}: no power check with figures ({error})")
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        value = figures.get(name, {}).get("value") if isinstance(figures.get(name), dict) else None
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BreakdownError(f"{path}: the power check has no figure {name}")
        level.figures[name] = float(value)
    level.notes = [note for note in power.get("notes", []) if isinstance(note, str)]


def read_clock_nets(path, level, failures):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing, so the clock tree can't be found from its clock nets")
    components = set()
    pins = defaultdict(int)
    section = None
    net_pins = []
    net_clock = False
    in_wiring = False
    for line in path.open():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS":
            if words[0] == "-":
                components.add(words[1].replace("\\", ""))
            continue
        if words[0] == "-":
            net_pins, net_clock, in_wiring = [], False, False
            words = words[2:]
        for position, word in enumerate(words):
            if word == "+":
                in_wiring = True
                if words[position + 1:position + 3] == ["USE", "CLOCK"]:
                    net_clock = True
            elif word == "(" and not in_wiring and position + 2 < len(words):
                if words[position + 1] != "PIN":
                    net_pins.append(words[position + 1].replace("\\", ""))
        if words and words[-1] == ";":
            if net_clock:
                for name in net_pins:
                    pins[name] += 1
            net_pins = []

    if not components:
        raise BreakdownError(f"{path}: no COMPONENTS section")
    if components != level.listed:
        only_def = sorted(components - level.listed)
        only_power = sorted(level.listed - components)
        example = (only_def or only_power)[0]
        failures.append(f"{path} is not the layout of the power run: {counted(len(only_def), 'component')} not in "
                        f"instances.tsv and {counted(len(only_power), 'instance')} not in the DEF, such as {example}")
    if not pins:
        raise BreakdownError(f"{path}: no net has USE CLOCK")
    tree = {cell.name for cell in level.cells if BUFFER.match(cell.cell) and pins.get(cell.name, 0) >= 2}
    named = {cell.name for cell in level.cells if BUFFER.match(cell.cell) and CLOCK_TREE_NAME.match(cell.name)}
    level.clock_tree = tree
    level.clock_method = (f"clock tree: the {len(tree):,} buffers and inverters with input and output on clock nets "
                          f"(``USE CLOCK``) of {path.name}; the names ``clkbuf_``, ``clkload`` and ``clknet`` give "
                          f"{len(named):,}, {len(tree & named):,} of them the same")


def name_clock_tree(level):
    level.clock_tree = {cell.name for cell in level.cells
                        if BUFFER.match(cell.cell) and CLOCK_TREE_NAME.match(cell.name)}
    level.clock_method = (f"clock tree: the {len(level.clock_tree):,} buffers and inverters named ``clkbuf_``, "
                          f"``clkload`` or ``clknet``")


def read_level(folder, clock_source, failures):
    level = Level(folder)
    level.cells = read_instances(level.folder / "power" / "instances.tsv", level, failures)
    read_report(level.folder / "report.json", level)
    if clock_source == "def":
        read_clock_nets(level.folder / "layout" / "final.def", level, failures)
    else:
        name_clock_tree(level)
    return level


# CLASSES
def kind_of(cell, clock_tree):
    if cell.name in clock_tree:
        return "clock tree"
    if CLOCK_GATE.match(cell.cell):
        return "clock gates"
    if REGISTER.match(cell.cell):
        return "registers"
    if SRAM.match(cell.cell):
        return "SRAMs"
    if ADC.match(cell.cell):
        return "ADC"
    if PARTITION.match(cell.cell):
        return "partitions"
    if PHYSICAL.match(cell.cell):
        return "fill, decap and diodes"
    return "logic"


def unit_of(cell, kind):
    if "." in cell.name:
        parts = cell.name.split(".")
        if len(parts) > 2 and parts[1] in SPLIT_UNITS.get(parts[0], ()):
            return f"{parts[0]}.{parts[1]}"
        return parts[0]
    if kind == "clock tree":
        return "clock tree"
    if kind == "fill, decap and diodes":
        return kind
    if cell.name.startswith("u_"):
        return cell.name
    for pattern, unit in OUTSIDE_UNITS:
        if pattern.match(cell.name):
            return unit
    if kind == "registers":
        return "boundary registers"
    return "own logic"


def phase_of(cell):
    for pattern, phase in PHASE_OF_UNIT:
        if pattern.match(cell.unit):
            return phase
    if cell.unit == "boundary registers":
        for pattern, phase in PHASE_OF_BOUNDARY:
            if pattern.match(cell.name):
                return phase
    return "every phase"


def classify(level):
    for cell in level.cells:
        cell.kind = kind_of(cell, level.clock_tree)
        cell.unit = unit_of(cell, cell.kind)
        cell.phase = phase_of(cell)


# CHECKS
def check_partitions(level, partition, failures):
    instances = [cell for cell in level.cells if cell.kind == "partitions"]
    if not instances:
        if partition is not None:
            failures.append(f"{level.name} holds no partition, so {partition.name} has no place in it")
        return []
    if partition is None:
        raise BreakdownError(f"{level.name} holds {len(instances)} partitions ({instances[0].cell}); "
                             f"name the partition's sign-off folder with --partition")
    for cell in instances:
        if any(cell.power):
            failures.append(f"{level.name}: {cell.name} has power of its own in instances.tsv, "
                            f"so the partition's run would count twice")
    figure = partition.figures["power_mw"]
    for note in level.notes:
        found = re.search(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if found and abs(float(found.group(2)) - figure) > 0.006:
            failures.append(f"{level.name} counts each {found.group(1)} with {found.group(2)} mW, "
                            f"but {partition.name}'s run gives {figure:.3f} mW")
    return instances


def check_total(level, partitions, partition, failures):
    total = sum(cell.power[3] for cell in level.cells) * 1e3
    if partitions:
        total += len(partitions) * partition.figures["power_mw"]
    stated = level.figures["power_mw"]
    difference = (total - stated) / stated if stated else math.inf
    if abs(difference) > TOTAL_TOLERANCE:
        failures.append(f"{level.name}: the rows add up to {total:.2f} mW, and report.json's power_mw is "
                        f"{stated:.2f} mW ({difference:+.1%}, more than {TOTAL_TOLERANCE:.1%})")
    return total, difference


# TABLES
def numbered(name):
    found = re.match(r"^(.*?)(\[?)(\d+)(\]?)$", name)
    if not found or not found.group(1) or len(found.group(2)) != len(found.group(4)):
        return None
    return found.group(1), found.group(2), int(found.group(3)), found.group(4)


def merge_numbered(rows):
    groups = defaultdict(list)
    for name in rows:
        parts = numbered(name)
        key = (parts[0], parts[1], parts[3]) if parts else name
        groups[key].append((parts[2] if parts else None, name))
    merged = {}
    for key, members in groups.items():
        if len(members) < 2:
            name = members[0][1]
            merged[name] = rows[name]
            continue
        indices = sorted(index for index, _ in members)
        label = f"{key[0]}{key[1]}{indices[0]}..{indices[-1]}{key[2]}"
        merged[label] = [sum(values) for values in zip(*(rows[name] for _, name in members))]
    return merged


def add(rows, key, count, power_w):
    row = rows.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    row[0] += count
    for position in range(4):
        row[position + 1] += power_w[position] * 1e3


def partition_power(partition):
    figures = partition.figures
    return [figures["internal_power_mw"] / 1e3, figures["switching_power_mw"] / 1e3,
            figures["leakage_power_mw"] / 1e3, figures["power_mw"] / 1e3]


def tables(level, partitions, partition):
    units, kinds, phases = {}, {}, {}
    for cell in level.cells:
        power = partition_power(partition) if cell in partitions else cell.power
        add(units, cell.unit, 1, power)
        add(kinds, cell.kind, 1, power)
        if cell not in partitions:
            add(phases, cell.phase, 1, power)

    # Each partition in the phases as its own run splits.
    if partitions:
        scale = partition.figures["power_mw"] / (sum(cell.power[3] for cell in partition.cells) * 1e3)
        for cell in partition.cells:
            add(phases, cell.phase, len(partitions), [value * scale * len(partitions) for value in cell.power])
    return merge_numbered(units), kinds, {phase: phases[phase] for phase in PHASES if phase in phases}


def milliwatts(value):
    return f"{0.0 if abs(value) < 0.005 else value:.2f}"


def percent(share):
    return f"{0.0 if abs(share) < 0.0005 else share:.1%}"


def rows_in_order(rows, total, keep_order=False):
    ordered = list(rows.items()) if keep_order else sorted(rows.items(), key=lambda item: (-item[1][4], item[0]))
    result = [(name, values, values[4] / total if total else 0.0) for name, values in ordered]
    sums = [sum(values[position] for values in rows.values()) for position in range(5)]
    return result, sums


def print_rst(title, heading, rows, total, keep_order=False):
    ordered, sums = rows_in_order(rows, total, keep_order)
    header = (heading, "count", "internal", "switching", "leakage", "total mW", "share")
    body = [(name, f"{values[0]:,}", *map(milliwatts, values[1:]), percent(share)) for name, values, share in ordered]
    body.append(("total", f"{sums[0]:,}", *map(milliwatts, sums[1:]), percent(sums[4] / total) if total else "-"))
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    print(title)
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in body:
        print(line(row))
    print(rule)
    print()


def print_tsv(table, rows, total):
    ordered, _ = rows_in_order(rows, total, table == "phase")
    for name, values, share in ordered:
        print("\t".join([table, name, str(values[0])] + [f"{value:.6f}" for value in values[1:]] + [f"{share:.6f}"]))


# MAIN
def breakdown(args):
    failures = []
    try:
        level = read_level(args.level, args.clock_tree, failures)
        partition = read_level(args.partition, args.clock_tree, failures) if args.partition else None
        classify(level)
        if partition:
            classify(partition)
            if any(cell.kind == "partitions" for cell in partition.cells):
                failures.append(f"{partition.name} holds partitions of its own")
            check_total(partition, [], None, failures)
        partitions = check_partitions(level, partition, failures)
        total, difference = check_total(level, partitions, partition, failures)
    except BreakdownError as error:
        failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"power breakdown failed, {len(failures)} findings")
        return 1

    units, kinds, phases = tables(level, set(partitions), partition)
    selected = ("unit", "kind", "phase") if args.table == "all" else (args.table,)
    if args.tsv:
        print(f"# {level.clock_method}")
        if partition:
            print(f"# {partition.name} {partition.clock_method}")
        print("table\trow\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare")
        for table, rows in (("unit", units), ("kind", kinds), ("phase", phases)):
            if table in selected:
                print_tsv(table, rows, total)
        return 0

    stated = level.figures["power_mw"]
    print(f"{level.name}: {total:.2f} mW in the rows, {stated:.2f} mW in report.json ({difference:+.2%})")
    print()
    if "unit" in selected:
        print_rst("Power by unit", "unit", units, total)
    if "kind" in selected:
        print_rst("Power by kind", "kind", kinds, total)
    if "phase" in selected:
        print_rst("Power by phase, by the units that work in each", "phase", phases, total, keep_order=True)
    print(level.clock_method)
    if partition:
        print(f"partitions: {len(partitions)} x {partition.figures['power_mw']:.2f} mW, the power_mw of "
              f"{partition.name}; its phases by its own instances")
        print(partition.clock_method.replace("clock tree:", f"{partition.name} clock tree:", 1))
    return 0


def self_test(folder):
    cases = sorted(path.parent for path in folder.glob("*/expected.txt"))
    if not cases:
        print(f"self-test: {folder} holds no case with an expected.txt")
        return 1
    status = 0
    for case in cases:
        partition = case / "partition"
        args = argparse.Namespace(level=str(case / "level"), partition=str(partition) if partition.is_dir() else None,
                                  clock_tree="def", tsv=False, table="all")
        status |= expect_failure.run(lambda: breakdown(args), expect_failure.case_texts(case), str(case))
    return status


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, kind of cell and phase.")
    parser.add_argument("level", nargs="?", help="a level's sign-off folder, with report.json, power/instances.tsv "
                        "and layout/final.def")
    parser.add_argument("--partition", metavar="FOLDER",
                        help="the sign-off folder of the partition that the level holds")
    parser.add_argument("--clock-tree", choices=("def", "names"), default="def",
                        help="find the clock tree by the DEF's clock nets (default) or by its cells' names")
    parser.add_argument("--table", choices=("unit", "kind", "phase", "all"), default="all")
    parser.add_argument("--tsv", action="store_true", help="tab-separated rows instead of reStructuredText tables")
    parser.add_argument("--self-test", metavar="FOLDER", help="a folder of cases, each of which must fail as its "
                        "expected.txt says")
    args = parser.parse_args()
    if args.self_test:
        return self_test(Path(args.self_test))
    if not args.level:
        parser.error("name a level's sign-off folder")
    return breakdown(args)


if __name__ == "__main__":
    sys.exit(main())
