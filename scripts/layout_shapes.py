import re
from pathlib import Path

TOKEN = re.compile(r"\"[^\"]*\"|\(|\)|;|[^\s();]+")


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    def grow(self, margin):
        return Box(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)

    def overlaps(self, other):
        """Overlap with some area; abutting edges do not count."""
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def touches(self, other):
        """Overlap or abutment."""
        return self.x0 <= other.x1 and other.x0 <= self.x1 and self.y0 <= other.y1 and other.y0 <= self.y1

    def clip(self, other):
        return Box(max(self.x0, other.x0), max(self.y0, other.y0), min(self.x1, other.x1), min(self.y1, other.y1))

    def inside(self, other, slack=0.0):
        return (self.x0 >= other.x0 - slack and self.y0 >= other.y0 - slack
                and self.x1 <= other.x1 + slack and self.y1 <= other.y1 + slack)

    def holds(self, x, y, slack=1e-6):
        return self.x0 - slack <= x <= self.x1 + slack and self.y0 - slack <= y <= self.y1 + slack

    def __repr__(self):
        return f"({self.x0:g}, {self.y0:g}) to ({self.x1:g}, {self.y1:g})"


# TECHNOLOGY AND MACRO LEF
class Lef:
    def __init__(self):
        self.layers = []               # in LEF order, bottom up
        self.kind = {}                 # layer: ROUTING or CUT
        self.width = {}                # default routing width, um
        self.current = {}              # DCCURRENTDENSITY AVERAGE: mA per um, or mA per cut
        self.vias = {}                 # via: {layer: [boxes]}
        self.macros = {}               # macro: {size, pins: {pin: [(layer, box)]}, properties: {pin: {name: value}}}

    def read(self, path):
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        words = TOKEN.findall(text)
        i = 0
        while i < len(words):
            word = words[i].upper()
            if word == "LAYER":
                i = self._layer(words, i)
            elif word == "VIA":
                i = self._via(words, i)
            elif word == "MACRO":
                i = self._macro(words, i)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                name = words[i + 1]
                while not (words[i].upper() == "END" and words[i + 1] == name):
                    i += 1
                i += 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                while not (words[i].upper() == "END" and words[i + 1].upper() in (word, "ENDEXT")):
                    i += 1
                i += 2
            elif word == "END":
                i += 2
            else:
                while i < len(words) and words[i] != ";":
                    i += 1
                i += 1
        return self

    def _layer(self, words, i):
        name = words[i + 1]
        self.layers.append(name)
        i += 2
        while not (words[i] == "END" and words[i + 1] == name):
            if words[i] == "TYPE":
                self.kind[name] = words[i + 1]
            elif words[i] == "WIDTH" and words[i - 1] == ";":
                self.width[name] = float(words[i + 1])
            elif words[i] == "DCCURRENTDENSITY":
                if words[i + 1] != "AVERAGE" or not re.fullmatch(r"[\d.eE+-]+", words[i + 2]) or words[i + 3] != ";":
                    raise ValueError(f"DCCURRENTDENSITY of {name} is not one average figure")
                self.current[name] = float(words[i + 2])
            i += 1
        return i + 2

    def _via(self, words, i):
        name = words[i + 1]
        shapes = {}
        layer = None
        i += 2
        while not (words[i].upper() == "END" and words[i + 1] == name):
            if words[i].upper() == "LAYER":
                layer = words[i + 1]
            elif words[i] == "RECT" and layer:
                x0, y0, x1, y1 = map(float, words[i + 1:i + 5])
                shapes.setdefault(layer, []).append(Box(x0, y0, x1, y1))
            i += 1
        self.vias[name] = shapes
        return i + 2

    def _macro(self, words, i):
        name = words[i + 1]
        macro = {"size": (0.0, 0.0), "pins": {}, "properties": {}, "use": {}}
        self.macros[name] = macro
        pin = layer = None
        i += 2
        while not (words[i] == "END" and words[i + 1] == name):
            word = words[i]
            if word == "SIZE":
                macro["size"] = (float(words[i + 1]), float(words[i + 3]))
            elif word == "PIN":
                pin = words[i + 1]
                macro["pins"][pin] = []
                macro["properties"][pin] = {}
                i += 2
                continue
            elif word == "END" and words[i + 1] == pin:
                pin = None
            elif word == "OBS":
                pin = None
            elif word == "USE" and pin:
                macro["use"][pin] = words[i + 1]
            elif word == "PROPERTY" and pin:
                macro["properties"][pin][words[i + 1]] = words[i + 2].strip('"')
            elif word == "LAYER" and pin:
                layer = words[i + 1]
            elif word == "RECT" and pin:
                x0, y0, x1, y1 = map(float, words[i + 1:i + 5])
                macro["pins"][pin].append((layer, Box(x0, y0, x1, y1)))
            i += 1
        return i + 2

    def cut_between(self, lower, upper):
        """The cut layers between two routing layers."""
        a, b = sorted((self.layers.index(lower), self.layers.index(upper)))
        return [layer for layer in self.layers[a + 1:b] if self.kind.get(layer) == "CUT"]


# DEF
class Def:
    def __init__(self, path, lef, nets=True):
        self.lef = lef
        self.text = Path(path).read_text()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text)
        if not match:
            raise ValueError(f"{path} has no UNITS")
        self.unit = float(match.group(1))
        match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", self.text)
        self.die = Box(*(int(v) / self.unit for v in match.groups()))
        self.vias = self._vias()
        self.components = self._components()
        self.pins = self._pins()
        self.special = self._wiring("SPECIALNETS", special=True)
        self.routed = self._wiring("NETS", special=False) if nets else {}
        self.connections = self._connections() if nets else {}

    def section(self, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", self.text, re.M | re.S)
        return match.group(1) if match else ""

    def _vias(self):
        """Each DEF via as {layer: [boxes]}, with its cut count."""
        vias = {}
        for entry in self.section("VIAS").split(";"):
            words = TOKEN.findall(entry)
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            if "VIARULE" in words:
                value = {key: words[words.index(key) + 1:words.index(key) + 5] for key in
                         ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL") if key in words}
                cut_x, cut_y = (int(v) / self.unit for v in value["CUTSIZE"][:2])
                space_x, space_y = (int(v) / self.unit for v in value["CUTSPACING"][:2])
                rows, columns = (int(v) for v in value.get("ROWCOL", ["1", "1"])[:2])
                bottom_x, bottom_y, top_x, top_y = (int(v) / self.unit for v in value["ENCLOSURE"][:4])
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                lower, cut, upper = value["LAYERS"][:3]
                vias[name] = {"cuts": rows * columns, "cut_layer": cut, "shapes": {
                    lower: [Box(-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y)],
                    cut: [Box(-width / 2, -height / 2, width / 2, height / 2)],
                    upper: [Box(-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y)]}}
            else:
                shapes = {}
                for i, word in enumerate(words):
                    if word == "RECT":
                        layer = words[i + 1]
                        numbers = [int(w) / self.unit for w in words[i + 2:i + 10] if re.fullmatch(r"-?\d+", w)][:4]
                        shapes.setdefault(layer, []).append(Box(*numbers))
                cuts = [layer for layer in shapes if self.lef.kind.get(layer) == "CUT"]
                vias[name] = {"cuts": sum(len(shapes[c]) for c in cuts), "cut_layer": cuts[0] if cuts else None,
                              "shapes": shapes}
        for name, shapes in self.lef.vias.items():
            if name not in vias:
                cuts = [layer for layer in shapes if self.lef.kind.get(layer) == "CUT"]
                vias[name] = {"cuts": sum(len(shapes[c]) for c in cuts), "cut_layer": cuts[0] if cuts else None,
                              "shapes": shapes}
        return vias

    def _components(self):
        found = {}
        for entry in self.section("COMPONENTS").split(";"):
            words = TOKEN.findall(entry)
            if len(words) < 3 or words[0] != "-":
                continue
            component = {"master": words[2], "status": None}
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component.update(status=word, x=int(words[i + 2]) / self.unit, y=int(words[i + 3]) / self.unit,
                                     orient=words[i + 5])
            found[words[1]] = component
        return found

    def _pins(self):
        found = {}
        for entry in re.split(r";\s*\n", self.section("PINS")):
            words = TOKEN.findall(entry)
            if len(words) < 2 or words[0] != "-":
                continue
            pin = {"net": None, "use": "SIGNAL", "shapes": []}
            rects = []
            for i, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[i + 1]
                elif word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "LAYER":
                    rects.append((words[i + 1], [int(words[i + k]) / self.unit for k in (3, 4, 7, 8)]))
                elif word in ("PLACED", "FIXED", "FIRM") and rects:
                    x, y, orient = int(words[i + 2]) / self.unit, int(words[i + 3]) / self.unit, words[i + 5]
                    for layer, (x0, y0, x1, y1) in rects:
                        pin["shapes"].append((layer, place(Box(x0, y0, x1, y1), x, y, orient)))
                    rects = []
            found[words[1]] = pin
        return found

    def _connections(self):
        found = {}
        for entry in re.split(r";\s*\n", self.section("NETS")):
            head = entry.split("+", 1)[0]
            words = TOKEN.findall(head)
            if len(words) < 2 or words[0] != "-":
                continue
            found[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        return found

    def _wiring(self, name, special):
        """Net: [(layer, box, via or None)] of every wire and via."""
        found = {}
        for entry in re.split(r";\s*\n", self.section(name)):
            words = TOKEN.findall(entry)
            if len(words) < 2 or words[0] != "-":
                continue
            shapes = found.setdefault(words[1], [])
            i = 2
            while i < len(words):
                if words[i] in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and i + 1 < len(words):
                    i = self._route(words, i + 1, special, shapes)
                elif words[i] == "RECT" and special and words[i - 1] == "+":
                    layer = words[i + 1]
                    numbers = [int(w) / self.unit for w in words[i + 2:i + 10] if re.fullmatch(r"-?\d+", w)][:4]
                    shapes.append((layer, Box(*numbers), None))
                    i += 10
                elif words[i] == "POLYGON" and special:
                    layer = words[i + 1]
                    j = i + 2
                    xs, ys = [], []
                    while j < len(words) and words[j] == "(":
                        xs.append(int(words[j + 1]) / self.unit)
                        ys.append(int(words[j + 2]) / self.unit)
                        j += 4
                    shapes.append((layer, Box(min(xs), min(ys), max(xs), max(ys)), None))
                    i = j
                else:
                    i += 1
        return found

    def _route(self, words, i, special, shapes):
        layer = words[i]
        i += 1
        width = None
        if special and re.fullmatch(r"\d+", words[i]):
            width = int(words[i]) / self.unit
            i += 1
        if width is None:
            width = self.lef.width.get(layer, 0.0)
        point = None
        while i < len(words) and words[i] not in ("NEW", ";") and not (words[i] == "+" and words[i + 1] != "SHAPE"
                                                                        and words[i + 1] != "MASK"):
            word = words[i]
            if word == "+" and words[i + 1] in ("SHAPE", "MASK"):
                i += 3
            elif word in ("TAPER", "MASK"):
                i += 1 if word == "TAPER" else 2
            elif word in ("TAPERRULE", "STYLE"):
                i += 2
            elif word == "(":
                close = words.index(")", i)
                values = words[i + 1:close]
                x = point[0] if values[0] == "*" else int(values[0]) / self.unit
                y = point[1] if values[1] == "*" else int(values[1]) / self.unit
                extension = int(values[2]) / self.unit if len(values) > 2 else (0.0 if special else width / 2)
                if point is not None and (x, y) != point[:2]:
                    shapes.append((layer, segment(point, (x, y), width, point[2], extension), None))
                elif point is not None:
                    half = max(width / 2, extension)
                    shapes.append((layer, Box(x - half, y - half, x + half, y + half), None))
                point = (x, y, extension)
                i = close + 1
            elif word == "RECT":
                close = words.index(")", i)
                dx0, dy0, dx1, dy1 = (int(v) / self.unit for v in words[i + 2:close])
                shapes.append((layer, Box(point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1), None))
                i = close + 1
            elif word == "VIRTUAL":
                close = words.index(")", i)
                point = (int(words[i + 2]) / self.unit, int(words[i + 3]) / self.unit, 0.0)
                i = close + 1
            elif word in self.vias:
                via = self.vias[word]
                for via_layer, boxes in via["shapes"].items():
                    for box in boxes:
                        shapes.append((via_layer, Box(point[0] + box.x0, point[1] + box.y0, point[0] + box.x1,
                                                      point[1] + box.y1), word))
                i += 1
                if i < len(words) and words[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    i += 1
            else:
                raise ValueError(f"unparsed word '{word}' in the routing of layer {layer}")
        return i


def segment(start, end, width, start_extension, end_extension):
    (xa, ya), (xb, yb) = start[:2], end
    half = width / 2
    if ya == yb:
        low, high = (start_extension, end_extension) if xa < xb else (end_extension, start_extension)
        return Box(min(xa, xb) - low, ya - half, max(xa, xb) + high, ya + half)
    if xa == xb:
        low, high = (start_extension, end_extension) if ya < yb else (end_extension, start_extension)
        return Box(xa - half, min(ya, yb) - low, xa + half, max(ya, yb) + high)
    raise ValueError(f"diagonal wire from {start[:2]} to {end}")


def place(box, x, y, orient, size=None):
    """A box given relative to an origin, turned by a DEF orientation and moved there."""
    width, height = size if size else (0.0, 0.0)
    corners = [(box.x0, box.y0), (box.x1, box.y1)]
    turned = []
    for cx, cy in corners:
        if size is None:
            mapping = {"N": (cx, cy), "S": (-cx, -cy), "FN": (-cx, cy), "FS": (cx, -cy),
                       "W": (-cy, cx), "E": (cy, -cx), "FW": (cy, cx), "FE": (-cy, -cx)}
        else:
            mapping = {"N": (cx, cy), "S": (width - cx, height - cy), "FN": (width - cx, cy), "FS": (cx, height - cy),
                       "W": (height - cy, cx), "E": (cy, width - cx), "FW": (cy, cx), "FE": (height - cy, width - cx)}
        turned.append(mapping[orient])
    (xa, ya), (xb, yb) = turned
    return Box(x + xa, y + ya, x + xb, y + yb)


def macro_box(component, lef):
    width, height = lef.macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return Box(component["x"], component["y"], component["x"] + width, component["y"] + height)


def macro_pins(component, lef):
    """Pin shapes of a placed macro: {pin: [(layer, box)]}."""
    macro = lef.macros[component["master"]]
    return {pin: [(layer, place(box, component["x"], component["y"], component["orient"], macro["size"]))
                  for layer, box in shapes] for pin, shapes in macro["pins"].items()}
