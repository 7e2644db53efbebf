import re
from pathlib import Path

# Output pins of the kit's cells; every other cell pin is an input.
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                # (name, direction, msb, lsb) in declaration order
        self.instances = []            # (master, name, {pin: [net bits, msb first]})
        self.aliases = []              # (left, right) of each assign

    def port_bits(self, name):
        for port, _, msb, lsb in self.ports:
            if port == name:
                if msb is None:
                    return [port]
                step = -1 if msb >= lsb else 1
                return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
        raise KeyError(f"{self.name} has no port {name}")

    def direction(self, name):
        for port, direction, _, _ in self.ports:
            if port == name:
                return direction
        return None


def unescape(word):
    return word[1:] if word.startswith("\\") else word


def read_netlists(paths):
    """Structural modules as the layout tools write them: ports, instances and assigns."""
    modules = {}
    for path in paths:
        words = [w for w in TOKEN.findall(Path(path).read_text()) if not w.startswith(("//", "/*"))]
        position = 0

        def take():
            nonlocal position
            position += 1
            return words[position - 1]

        def net():
            name = unescape(take())
            if words[position] == "[":
                take()
                index = take()
                if words[position] == ":":
                    raise ValueError(f"{path}: part select {name}[{index}:...] is not handled")
                take()
                name = f"{name}[{index}]"
            return name

        def nets():
            if words[position] == "{":
                take()
                found = []
                while words[position] != "}":
                    if words[position] == ",":
                        take()
                        continue
                    found.append(net())
                take()
                return found
            if words[position] == ")":
                return []
            if re.match(r"\d+'", words[position]):
                return [take()]
            return [net()]

        module = None
        while position < len(words):
            word = take()
            if word == "module":
                module = Module(unescape(take()))
                modules[module.name] = module
                while take() != ";":
                    pass
            elif word == "endmodule":
                module = None
            elif module is None:
                continue
            elif word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if words[position] == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                while True:
                    name = unescape(take())
                    if word != "wire":
                        module.ports.append((name, word, msb, lsb))
                    if take() == ";":
                        break
            elif word == "assign":
                left = net()
                take()
                right = nets()
                take()
                module.aliases.append((left, right[0]))
            elif re.match(r"[A-Za-z_\\]", word):
                master, name = unescape(word), unescape(take())
                pins = {}
                if take() != "(":
                    raise ValueError(f"{path}: unexpected text after {master} {name}")
                while words[position] != ")":
                    if take() != ".":
                        continue
                    pin = take()
                    take()
                    pins[pin] = nets()
                    take()
                take()
                take()
                module.instances.append((master, name, pins))
    return modules


class Nets:
    """Net bits of one module, with assigns merged, and the instance pins on each."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.pins = {}
        for master, name, pins in module.instances:
            child = modules.get(master)
            for pin, bits in pins.items():
                names = child.port_bits(pin) if child else [pin] if len(bits) == 1 else \
                    [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                if child and len(names) != len(bits):
                    raise ValueError(f"{module.name}/{name}: {pin} has {len(bits)} bits, the port {len(names)}")
                for pin_bit, bit in zip(names, bits):
                    root = self.find(bit)
                    self.pins[(name, pin_bit)] = root
                    direction = child.direction(pin) if child else ("output" if pin in CELL_OUTPUTS else "input")
                    if direction != "output":
                        self.loads.setdefault(root, []).append((master, name, pin_bit))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            self.parent[a] = b
