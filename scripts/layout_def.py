# placement and connectivity of a DEF as the router writes it: rows, components
# with their places, pins, and each net's connections without its routing
import os
import re

PLACE = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?")
SECTION = re.compile(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;")


def plain(name):
    return name.replace("\\", "")


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Net:
    __slots__ = ("name", "pins", "use")

    def __init__(self, name, pins, use):
        self.name = name
        self.pins = pins
        self.use = use


class Layout:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}
        self._read(path)
        if self.units is None or self.die is None or not self.rows or not self.components or not self.nets:
            raise SystemExit("FAIL %s has no UNITS, DIEAREA, ROW, COMPONENTS or NETS" % path)

    def _read(self, path):
        section = None
        declared = {}
        statement = []
        connections_done = False
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    match = SECTION.match(stripped)
                    if match:
                        section = match.group(1)
                        declared[section] = int(match.group(2))
                    elif stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        self.die = tuple(int(value) for value in re.findall(r"-?\d+", stripped)[:4])
                    elif stripped.startswith("ROW "):
                        match = ROW.match(stripped)
                        if not match:
                            raise SystemExit("FAIL unreadable row in %s: %s" % (path, stripped))
                        self.rows.append(match.groups())
                    continue
                if stripped == "END " + section:
                    section = None
                    continue
                if section == "SPECIALNETS":
                    continue
                if section == "NETS":
                    # the routing of a net is long and not needed: keep the text
                    # before its first option
                    if stripped.startswith("- "):
                        statement = [stripped]
                        connections_done = False
                    elif not connections_done and not stripped.startswith("+"):
                        statement.append(stripped)
                    else:
                        connections_done = True
                        statement.append(stripped if stripped.startswith("+ USE") else "")
                    if stripped.endswith(";"):
                        self._net(" ".join(statement))
                        statement = []
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        self._component(text)
                    elif section == "PINS":
                        self._pin(text)
        for section, count in declared.items():
            found = {"COMPONENTS": len(self.components), "PINS": len(self.pins), "NETS": len(self.nets)}.get(section)
            if found is not None and found != count:
                raise SystemExit("FAIL %s declares %d %s, %d read" % (path, count, section, found))

    def _component(self, text):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise SystemExit("FAIL unreadable component: %s" % text[:120])
        place = PLACE.search(text)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        name = plain(words[1])
        self.components[name] = Component(name, words[2], status, x, y, orient)

    def _pin(self, text):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if not match:
            raise SystemExit("FAIL unreadable pin: %s" % text[:120])
        self.pins[plain(match.group(1))] = plain(match.group(2))

    def _net(self, text):
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            raise SystemExit("FAIL unreadable net: %s" % text[:120])
        name = plain(words[1])
        head = text.split(" + ")[0]
        pins = [(plain(inst), plain(pin)) for inst, pin in CONNECTION.findall(head)]
        use = re.search(r"\+\s*USE\s+(\w+)", text)
        self.nets[name] = Net(name, pins, use.group(1) if use else "SIGNAL")
        for inst, pin in pins:
            if inst != "PIN":
                self.net_of[(inst, pin)] = name

    def core(self):
        """The rows' extent in DEF units."""
        boxes = []
        for site, x, y, columns, count, step_x, step_y in self.rows:
            width, height = self.sites[site]
            x, y, columns, count = int(x), int(y), int(columns), int(count)
            step_x, step_y = int(step_x or 0), int(step_y or 0)
            boxes.append((x, y, x + (columns - 1) * step_x + width, y + (count - 1) * step_y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def with_lef(self, lef):
        """Sizes and pin directions of the masters, from read_lef."""
        self.sites = lef.sites
        self.sizes = lef.sizes
        self.directions = lef.directions
        unknown = sorted({item.master for item in self.components.values() if item.master not in lef.sizes})
        if unknown:
            raise SystemExit("FAIL masters unknown to the LEFs: %s" % ", ".join(unknown[:8]))

    def box(self, name):
        """A placed component's box in DEF units."""
        item = self.components[name]
        width, height = self.sizes[item.master]
        width, height = round(width * self.units), round(height * self.units)
        if item.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (item.x, item.y, item.x + width, item.y + height)


class Lef:
    def __init__(self, paths):
        self.sites = {}
        self.sizes = {}
        self.directions = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        macro = None
        site = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.directions.setdefault(macro, {})
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None and pin is None:
                        self.sizes[macro] = size
                    elif site is not None:
                        self.sites[site] = size
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    self.directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None


def kit_lef(units=1000):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("L", "R", "SL")]
    names += ["fakeram_256x64.lef", "fakeram7_64x256.lef"]
    lef = Lef([os.path.join(lef_dir, name) for name in names])
    # site sizes in DEF units
    lef.sites = {name: (round(w * units), round(h * units)) for name, (w, h) in lef.sites.items()}
    return lef
