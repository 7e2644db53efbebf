#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import expect_failure  # noqa: E402

# Both files are written from one database, so their pin shapes agree to the
# database unit. We allow one step of the kit's manufacturing grid.
TOLERANCE = 0.005                      # um
EDGES = ("north", "south", "east", "west")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
DEF_TOKEN = re.compile(r"\"[^\"]*\"|\(|\)|;|[^\s();]+")
LEF_TOKEN = re.compile(r"\"[^\"]*\"|;|[^\s;]+")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = 0
        self.shapes = []               # (layer, (x0, y0, x1, y1)) in um, die coordinates


def number(word):
    try:
        return float(word)
    except ValueError:
        return None


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


# DEF
def read_def(path, failures):
    design = unit = die = None
    bad_die = False
    declared = None
    body = []
    state = "header"
    pending = ""
    with open(path) as stream:
        for row, line in enumerate(stream, 1):
            text = line.strip()
            if state == "header":
                if pending or text.startswith(("DESIGN ", "UNITS ", "DIEAREA ")):
                    pending += " " + text
                    if not text.endswith(";"):
                        continue
                    words = DEF_TOKEN.findall(pending)
                    pending = ""
                    if words[0] == "DESIGN":
                        design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        unit = int(words[3])
                    elif words[0] == "DIEAREA" and unit:
                        die = die_area(words, unit, path, failures)
                        bad_die = die is None
                    continue
                match = re.fullmatch(r"PINS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    state = "pins"
            elif state == "pins":
                if text == "END PINS":
                    state = "done"
                    break
                body.append((row, line))
    if design is None or unit is None or die is None:
        missing = [name for name, value in (("DESIGN", design), ("UNITS", unit), ("DIEAREA", die))
                   if value is None and not (name == "DIEAREA" and bad_die)]
        if missing:
            failures.append(f"DEF {path}: no {', '.join(missing)} statement ahead of the pins")
        return design, die, {}
    if state == "header":
        failures.append(f"DEF {path}: no PINS section")
        return design, die, {}
    if state == "pins":
        failures.append(f"DEF {path}: the PINS section has no END PINS")

    tokens = [(word, row) for row, line in body for word in DEF_TOKEN.findall(line)]
    pins = {}
    i = 0
    while i < len(tokens):
        word, line = tokens[i]
        if word != "-" or i + 1 >= len(tokens):
            failures.append(f"DEF line {line}: unparsed '{word}' where a pin should begin")
            i = skip_to(tokens, i, (";",)) + 1
            continue
        pin = Pin(tokens[i + 1][0])
        i = def_pin(tokens, i + 2, pin, unit, failures)
        if pin.name in pins:
            failures.append(f"DEF line {line}: pin {pin.name} is declared twice")
        pins[pin.name] = pin
    if declared != len(pins):
        failures.append(f"DEF {path}: PINS declares {declared} pins and holds {len(pins)}")
    return design, die, pins


def die_area(words, unit, path, failures):
    values = [word for word in words[1:] if word not in ("(", ")", ";")]
    if not all(re.fullmatch(r"-?\d+", value) for value in values):
        failures.append(f"DEF {path}: unparsed DIEAREA")
        return None
    points = [(int(x) / unit, int(y) / unit) for x, y in zip(values[::2], values[1::2])]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    corners = {(x, y) for x in box[0::2] for y in box[1::2]}
    if len(points) != 2 and not (len(points) == 4 and set(points) == corners):
        failures.append(f"DEF {path}: DIEAREA is not a rectangle, so the edges are not defined")
        return None
    return box


def skip_to(tokens, i, stops):
    while i < len(tokens) and tokens[i][0] not in stops:
        i += 1
    return i


def def_point(tokens, i, unit):
    words = [word for word, _ in tokens[i:i + 4]]
    if len(words) == 4 and words[0] == "(" and words[3] == ")" and all(re.fullmatch(r"-?\d+", w) for w in words[1:3]):
        return (int(words[1]) / unit, int(words[2]) / unit), i + 4
    return None, i


def def_pin(tokens, i, pin, unit, failures):
    """Reads one pin statement from its first option to its semicolon."""
    shapes = []
    placed = False
    while i < len(tokens):
        word, line = tokens[i]
        if word == ";":
            break
        keyword = tokens[i + 1][0] if word == "+" and i + 1 < len(tokens) else None
        start = i
        i += 2
        if keyword in ("NET", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "NETEXPR"):
            i += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin.direction = tokens[i][0]
            i += 1
        elif keyword == "USE":
            pin.use = tokens[i][0]
            i += 1
        elif keyword and keyword.startswith("ANTENNA"):
            i = skip_to(tokens, i, ("+", ";"))
        elif keyword == "PORT":
            if shapes:
                failures.append(f"DEF line {line}: pin {pin.name} has shapes without a placement")
            shapes = []
            placed = False
            pin.ports += 1
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[i][0]
            i += 1
            while i < len(tokens) and tokens[i][0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                i += 2
            points = []
            while True:
                point, i = def_point(tokens, i, unit)
                if point is None:
                    break
                points.append(point)
            following = tokens[i][0] if i < len(tokens) else None
            if (keyword == "LAYER" and len(points) != 2) or len(points) < 2 or following not in ("+", ";"):
                failures.append(f"DEF line {line}: unparsed {keyword} of pin {pin.name}")
                i = skip_to(tokens, i, ("+", ";"))
                continue
            xs, ys = [x for x, _ in points], [y for _, y in points]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            point, i = def_point(tokens, i, unit)
            orientation = tokens[i][0] if i < len(tokens) else None
            if point is None or orientation not in ORIENTATIONS:
                failures.append(f"DEF line {line}: unparsed placement of pin {pin.name}")
                i = skip_to(tokens, i, ("+", ";"))
                continue
            i += 1
            if not shapes:
                failures.append(f"DEF line {line}: pin {pin.name} has a placement without a shape")
            for layer, (x0, y0, x1, y1) in shapes:
                (ax, ay), (bx, by) = orient(x0, y0, orientation), orient(x1, y1, orientation)
                pin.shapes.append((layer, (point[0] + min(ax, bx), point[1] + min(ay, by),
                                           point[0] + max(ax, bx), point[1] + max(ay, by))))
            shapes = []
            placed = True
        else:
            # Vias on pins and anything unknown are not read, so they fail.
            text = " ".join(word for word, _ in tokens[start:skip_to(tokens, start + 1, ("+", ";"))])
            failures.append(f"DEF line {line}: unparsed '{text}' in pin {pin.name}")
            i = skip_to(tokens, start + 1, ("+", ";"))
    if i >= len(tokens):
        failures.append(f"DEF: pin {pin.name} has no closing semicolon")
    if shapes:
        failures.append(f"DEF: pin {pin.name} has shapes without a placement")
    if not pin.shapes and not placed:
        failures.append(f"DEF: pin {pin.name} has no placed shape")
    return i + 1


# LEF
class LefReader:
    def __init__(self, path, failures):
        self.path = path
        self.failures = failures
        self.tokens = []
        for row, line in enumerate(Path(path).read_text().splitlines(), 1):
            line = re.sub(r"#.*", "", line)
            self.tokens.extend((word, row) for word in LEF_TOKEN.findall(line))
        self.i = 0

    def word(self, offset=0):
        index = self.i + offset
        return self.tokens[index][0] if index < len(self.tokens) else None

    def line(self):
        return self.tokens[min(self.i, len(self.tokens) - 1)][1] if self.tokens else 0

    def statement(self):
        """The words up to the next semicolon, which is passed over."""
        start = self.i
        while self.i < len(self.tokens) and self.tokens[self.i][0] != ";":
            self.i += 1
        words = [word for word, _ in self.tokens[start:self.i]]
        self.i += 1
        return words

    def fail(self, text, line=None):
        self.failures.append(f"LEF line {line or self.line()}: {text}")

    def read(self, wanted):
        macros = {}
        while self.i < len(self.tokens):
            word = self.word()
            if word == "MACRO":
                name = self.word(1)
                self.i += 2
                macros[name] = self.macro(name)
            elif word == "END" and self.word(1) == "LIBRARY":
                break
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                self.block(word)
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                          "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"):
                self.statement()
            else:
                self.fail(f"unparsed '{' '.join(self.statement())}'")
        if wanted not in macros:
            self.failures.append(f"LEF {self.path}: no MACRO {wanted}")
            return None
        return macros[wanted]

    def block(self, name):
        while self.i < len(self.tokens) and not (self.word() == "END" and self.word(1) == name):
            self.i += 1
        self.i += 2

    def macro(self, name):
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
        while self.i < len(self.tokens):
            word, line = self.tokens[self.i]
            if word == "END" and self.word(1) == name:
                self.i += 2
                return macro
            if word == "PIN":
                pin = Pin(self.word(1))
                self.i += 2
                self.pin(pin)
                if pin.name in macro["pins"]:
                    self.fail(f"pin {pin.name} is declared twice", line)
                macro["pins"][pin.name] = pin
            elif word in ("OBS", "DENSITY"):
                self.i += 1
                while self.i < len(self.tokens) and self.word() != "END":
                    self.statement()
                self.i += 1
            elif word in ("SIZE", "ORIGIN"):
                words = self.statement()
                values = [number(w) for w in (words[1:4:2] if word == "SIZE" else words[1:3])]
                if len(words) != 4 - (word == "ORIGIN") or None in values or (word == "SIZE" and words[2] != "BY"):
                    self.fail(f"unparsed '{' '.join(words)}'", line)
                else:
                    macro[word.lower()] = tuple(values)
            elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "SOURCE", "FIXEDMASK", "PROPERTY"):
                self.statement()
            else:
                self.fail(f"unparsed '{' '.join(self.statement())}' in MACRO {name}", line)
        self.fail(f"MACRO {name} has no END")
        return macro

    def pin(self, pin):
        while self.i < len(self.tokens):
            word, line = self.tokens[self.i]
            if word == "END":
                if self.word(1) != pin.name:
                    self.fail(f"pin {pin.name} ends as '{self.word(1)}'", line)
                self.i += 2
                break
            if word == "PORT":
                self.i += 1
                pin.ports += 1
                self.port(pin)
                continue
            words = self.statement()
            if word == "DIRECTION" and len(words) >= 2:
                pin.direction = words[1]
            elif word == "USE" and len(words) == 2:
                pin.use = words[1]
            elif word.startswith("ANTENNA") or word in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                                                        "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"):
                pass
            else:
                self.fail(f"unparsed '{' '.join(words)}' in pin {pin.name}", line)
        if not pin.shapes:
            self.fail(f"pin {pin.name} has no shape")

    def port(self, pin):
        layer = None
        while self.i < len(self.tokens) and self.word() != "END":
            line = self.line()
            words = self.statement()
            if words[:1] == ["LAYER"] and len(words) >= 2:
                layer = words[1]
            elif words[:1] in (["CLASS"], ["WIDTH"]):
                pass
            elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
                values = [number(w) for w in (words[3:] if words[1:2] == ["MASK"] else words[1:])]
                if None in values or len(values) < 4 or len(values) % 2 or (words[0] == "RECT" and len(values) != 4):
                    self.fail(f"unparsed '{' '.join(words)}' in pin {pin.name}", line)
                    continue
                xs, ys = values[0::2], values[1::2]
                pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            else:
                # Vias, ITERATE and shapes ahead of a LAYER are not read, so they fail.
                self.fail(f"unparsed '{' '.join(words)}' in pin {pin.name}", line)
        self.i += 1


# EDGES
def place_shape(box, die, macro):
    """A LEF shape in die coordinates: shape plus ORIGIN is relative to the macro's lower left, put on the die's."""
    x0, y0, x1, y1 = box
    dx = die[0] + macro["origin"][0]
    dy = die[1] + macro["origin"][1]
    return (x0 + dx, y0 + dy, x1 + dx, y1 + dy)


def edge_of(box, die):
    """The nearest die edge or edges, and the shape's extent along and into it."""
    x0, y0, x1, y1 = box
    distance = {"north": die[3] - y1, "south": y0 - die[1], "east": die[2] - x1, "west": x0 - die[0]}
    nearest = min(distance.values())
    edges = tuple(edge for edge in EDGES if distance[edge] <= nearest + TOLERANCE)
    if edges[0] in ("north", "south"):
        along = (x0, x1)
        depth = (distance[edges[0]], distance[edges[0]] + y1 - y0)
    else:
        along = (y0, y1)
        depth = (distance[edges[0]], distance[edges[0]] + x1 - x0)
    return "+".join(edges), along + depth, nearest < -TOLERANCE


def describe(pin_shapes, die):
    described = []
    for layer, box in pin_shapes:
        edge, extent, outside = edge_of(box, die)
        described.append({"layer": layer, "edge": edge, "extent": extent, "outside": outside, "box": box})
    return described


def match(def_shapes, lef_shapes):
    """Pairs each DEF shape with a LEF shape on the same layer and edge within the tolerance."""
    unused = list(lef_shapes)
    unmatched = []
    for shape in def_shapes:
        for other in unused:
            if (other["layer"] == shape["layer"] and other["edge"] == shape["edge"]
                    and all(abs(a - b) <= TOLERANCE for a, b in zip(shape["extent"], other["extent"]))):
                unused.remove(other)
                break
        else:
            unmatched.append(shape)
    return unmatched, unused


def span(shape):
    low, high = shape["extent"][:2]
    axis = "x" if shape["edge"].split("+")[0] in ("north", "south") else "y"
    return f"{shape['layer']} {shape['edge']} {axis} {low:.3f} to {high:.3f}"


def listed(items):
    return ", ".join(items) if items else "none"


def compare(name, def_pin, lef_pin, die, failures):
    for item in ("use", "direction"):
        if getattr(def_pin, item) != getattr(lef_pin, item):
            failures.append(f"pin {name}: {item.upper()} {getattr(def_pin, item)} in the DEF, "
                            f"{getattr(lef_pin, item)} in the LEF")
    def_shapes = describe(def_pin.shapes, die)
    lef_shapes = describe(lef_pin.shapes, die)
    for where, shapes in (("DEF", def_shapes), ("LEF", lef_shapes)):
        outside = [shape for shape in shapes if shape["outside"]]
        if outside:
            failures.append(f"pin {name}: {len(outside)} {where} shapes lie outside the die, "
                            f"such as {span(outside[0])}")
    def_layers = sorted({shape["layer"] for shape in def_shapes})
    lef_layers = sorted({shape["layer"] for shape in lef_shapes})
    if def_layers != lef_layers:
        failures.append(f"pin {name}: layers {listed(def_layers)} in the DEF, {listed(lef_layers)} in the LEF")
    def_edges = sorted({shape["edge"] for shape in def_shapes})
    lef_edges = sorted({shape["edge"] for shape in lef_shapes})
    if def_edges != lef_edges:
        failures.append(f"pin {name}: edge {listed(def_edges)} in the DEF, {listed(lef_edges)} in the LEF")
    if def_layers != lef_layers or def_edges != lef_edges:
        return
    if def_pin.ports != lef_pin.ports:
        failures.append(f"pin {name}: {def_pin.ports} ports in the DEF, {lef_pin.ports} in the LEF")
    def_only, lef_only = match(def_shapes, lef_shapes)
    if def_only or lef_only:
        example = def_only[0] if def_only else lef_only[0]
        failures.append(f"pin {name}: {len(def_only)} of {len(def_shapes)} DEF shapes and {len(lef_only)} of "
                        f"{len(lef_shapes)} LEF shapes have no partner within {TOLERANCE} um, "
                        f"such as the {'DEF' if def_only else 'LEF'}'s {span(example)} um")


def tally(pins, die):
    """Pins and shapes on each edge and layer."""
    counts = {}
    for pin in pins.values():
        for shape in describe(pin.shapes, die):
            key = (shape["edge"], shape["layer"])
            entry = counts.setdefault(key, [set(), 0])
            entry[0].add(pin.name)
            entry[1] += 1
    return {key: (len(names), shapes) for key, (names, shapes) in counts.items()}


def check(args):
    failures = []
    for kind, path in (("DEF", args.def_file), ("LEF", args.lef)):
        if not Path(path).is_file():
            failures.append(f"{kind} {path} is missing")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"FAIL  hand-off LEF pins not compared, {len(failures)} findings")
        return 1

    print(f"      DEF {args.def_file}")
    print(f"      LEF {args.lef}")
    design, die, def_pins = read_def(args.def_file, failures)
    macro = LefReader(args.lef, failures).read(design) if design else None
    lef_pins = macro["pins"] if macro else {}
    if not def_pins:
        failures.append("no pins were read from the DEF")
    if macro is not None and not lef_pins:
        failures.append(f"no pins were read from the LEF's MACRO {design}")

    # ALIGNMENT
    if die and macro:
        width, height = die[2] - die[0], die[3] - die[1]
        if macro["size"] is None:
            failures.append(f"the LEF's MACRO {design} has no SIZE")
        elif abs(macro["size"][0] - width) > TOLERANCE or abs(macro["size"][1] - height) > TOLERANCE:
            failures.append(f"the LEF's SIZE {macro['size'][0]:g} BY {macro['size'][1]:g} differs from "
                            f"the die's {width:g} by {height:g} um")
        print(f"      die ({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g}) um; LEF shapes moved by ORIGIN "
              f"({macro['origin'][0]:g}, {macro['origin'][1]:g}) and the die's lower left")
        for pin in lef_pins.values():
            pin.shapes = [(layer, place_shape(box, die, macro)) for layer, box in pin.shapes]

    # PIN NAMES
    # Names are compared only when both files hold pins, to avoid a line for
    # every pin when one file could not be read.
    if def_pins and lef_pins:
        if len(def_pins) != len(lef_pins):
            failures.append(f"pin count: {len(def_pins)} in the DEF, {len(lef_pins)} in the LEF")
        for name in sorted(set(def_pins) - set(lef_pins)):
            failures.append(f"pin {name} is in the DEF only")
        for name in sorted(set(lef_pins) - set(def_pins)):
            failures.append(f"pin {name} is in the LEF only")

    # SHAPES
    if die:
        for name in sorted(set(def_pins) & set(lef_pins)):
            compare(name, def_pins[name], lef_pins[name], die, failures)
        def_counts, lef_counts = tally(def_pins, die), tally(lef_pins, die)
        print(f"      {'edge':12} {'layer':10} {'DEF pins':>8} {'LEF pins':>8} {'DEF shapes':>10} {'LEF shapes':>10}")
        for key in sorted(set(def_counts) | set(lef_counts)):
            d, l = def_counts.get(key, (0, 0)), lef_counts.get(key, (0, 0))
            print(f"      {key[0]:12} {key[1]:10} {d[0]:8} {l[0]:8} {d[1]:10} {l[1]:10}")

    for failure in failures:
        print(f"FAIL  {failure}")
    shapes = sum(len(pin.shapes) for pin in def_pins.values())
    counts = f"{len(def_pins)} DEF pins, {len(lef_pins)} LEF pins, {shapes} DEF shapes"
    if failures:
        print(f"FAIL  hand-off LEF pins against the DEF: {len(failures)} findings; {counts}")
        return 1
    print(f"PASS  hand-off LEF pins agree with the DEF: {counts}, within {TOLERANCE} um")
    return 0


# A file that breaks the readers ends in a FAIL line rather than a traceback.
def guarded(args):
    try:
        return check(args)
    except (ValueError, IndexError, KeyError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  hand-off LEF pins not compared, the files could not be read: {type(error).__name__} {error}")
        return 1


def main():
    parser = argparse.ArgumentParser(description="Compares the hand-off LEF's pins with the final DEF's.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the top's abstract LEF")
    parser.add_argument("--expect-failure", metavar="TEXT", action="append",
                        help="pass only if the check fails with each TEXT in a FAIL line")
    args = parser.parse_args()
    # The bad case runs unguarded, so that a reader's exception fails its self-test.
    if args.expect_failure:
        return expect_failure.run(lambda: check(args), args.expect_failure)
    return guarded(args)


if __name__ == "__main__":
    sys.exit(main())
