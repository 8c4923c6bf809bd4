# flat netlist as the router writes it: one module, named connections, plain
# assigns, which join two names into one net
import os
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][\w]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.parent = {}
        self.loads = {}
        self.drivers = {}
        self.directions = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for statement in text.split(";"):
            self._statement(list(tokens(statement)))

    # statements
    def _statement(self, items):
        if not items:
            return
        kind, word = items[0]
        if word == "module":
            self.module = items[1][1]
            return
        if word in ("input", "output", "inout", "wire"):
            width, rest = self._range(items[1:])
            for kind, name in rest:
                if kind == "name":
                    if word != "wire":
                        self.ports[name] = word
                    if width:
                        self.widths[name] = width
            return
        if word == "assign":
            equal = [i for i, item in enumerate(items) if item == ("mark", "=")][0]
            left = self._signals(items[1:equal])
            right = self._signals(items[equal + 1:])
            for a, b in zip(left, right):
                self._join(a, b)
            return
        if word != "endmodule":
            self._instance(items)

    def _range(self, items):
        if items and items[0] == ("mark", "["):
            close = items.index(("mark", "]"))
            msb = int(items[1][1])
            lsb = int(items[3][1])
            return (msb, lsb), items[close + 1:]
        return None, items

    def _signals(self, items):
        """Bits of an expression, most significant first."""
        bits = []
        i = 0
        while i < len(items):
            kind, value = items[i]
            if kind == "name":
                if i + 1 < len(items) and items[i + 1] == ("mark", "["):
                    close = items.index(("mark", "]"), i)
                    inside = [item[1] for item in items[i + 2:close]]
                    if ":" in inside:
                        msb, lsb = int(inside[0]), int(inside[2])
                        step = -1 if msb >= lsb else 1
                        bits += ["%s[%d]" % (value, b) for b in range(msb, lsb + step, step)]
                    else:
                        bits.append("%s[%s]" % (value, inside[0]))
                    i = close + 1
                    continue
                width = self.widths.get(value)
                if width:
                    msb, lsb = width
                    step = -1 if msb >= lsb else 1
                    bits += ["%s[%d]" % (value, b) for b in range(msb, lsb + step, step)]
                else:
                    bits.append(value)
            elif kind == "const":
                size, digits = value.split("'")
                base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
                number = int(digits[1:].replace("_", ""), base)
                bits += ["1'b%d" % ((number >> b) & 1) for b in range(int(size) - 1, -1, -1)]
            i += 1
        return bits

    def _instance(self, items):
        master = items[0][1]
        name = items[1][1]
        cell = Cell(name, master)
        i = 3
        while i < len(items):
            if items[i] == ("mark", "."):
                pin = items[i + 1][1]
                depth = 0
                j = i + 2
                start = j + 1
                while True:
                    if items[j] == ("mark", "("):
                        depth += 1
                    elif items[j] == ("mark", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    j += 1
                cell.pins[pin] = self._signals(items[start:j])
                i = j + 1
            else:
                i += 1
        self.cells[name] = cell

    # nets
    def _find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def _join(self, a, b):
        ra, rb = self._find(a), self._find(b)
        if ra != rb:
            # a port name wins, so a net reads as its port
            if rb in self.ports or rb.split("[")[0] in self.ports:
                ra, rb = rb, ra
            self.parent[rb] = ra

    def net(self, name):
        return self._find(name)

    def connect(self, lef):
        """Index drivers and loads by net, with pin directions from LEF."""
        for cell in self.cells.values():
            pins = lef.get(cell.master)
            if pins is None:
                raise KeyError("no LEF macro %s for %s" % (cell.master, cell.name))
            for pin, bits in cell.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise KeyError("no pin %s on %s" % (pin, cell.master))
                for index, bit in enumerate(bits):
                    net = self._find(bit)
                    pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    if direction == "OUTPUT":
                        self.drivers.setdefault(net, []).append((cell, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((cell, pin_bit))

    def port_bits(self, direction):
        bits = []
        for name, port_direction in self.ports.items():
            if port_direction != direction:
                continue
            width = self.widths.get(name)
            if width:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits += ["%s[%d]" % (name, b) for b in range(msb, lsb + step, step)]
            else:
                bits.append(name)
        return bits


def read_lef_pins(paths):
    """Pin directions of every LEF macro, bus pins by their base name."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {})
                elif words[0] == "PIN" and macro is not None:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    macro[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def kit_lefs():
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("L", "R", "SL")]
    names += ["fakeram_256x64.lef", "fakeram7_64x256.lef"]
    return [os.path.join(lef_dir, name) for name in names]
