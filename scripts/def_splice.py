#!/usr/bin/env python3
# Wiring of a metal-only ECO, on DEF text as the router writes it.
#   def_splice.py prune --def EDIT.def --nets NETS.txt --pins PINS.txt --lef TECH.lef
#       --layers M1,M2,M3,M4 --anchors ANCHORS.txt --out PRUNED.def
#   def_splice.py splice --base RELEASED.def --pruned PRUNED.def --scratch SCRATCH.def
#       --nets NETS.txt --lef TECH.lef --layers M1,M2,M3,M4 --box BOX.txt --out PATCHED.def
#   def_splice.py drc --base RELEASED.rpt --patched PATCHED.rpt
# NETS.txt names each changed net with 'route', routed anew in the scratch
# session, or 'extend': its released wiring is kept, less the branches to the
# pins it lost, and the branches to the pins it gained are routed in the scratch
# session as the net eco2_tap_NET from an anchor on the kept wiring. PINS.txt
# gives an extended net's pins ('keep', 'drop' or 'add') with their shapes.
# Outside the listed nets the released DEF is copied byte for byte.
import argparse
import re
import sys

SECTION = re.compile(r"^(VIAS|NETS|SPECIALNETS)\s+(\d+)\s*;")
WIRE_START = ("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ")
OPTION = {"TAPER", "VIRTUAL"}
OPTION_WITH_VALUE = {"TAPERRULE", "STYLE", "MASK"}
ORIENT = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TAP_PREFIX = "eco2_tap_"


class SpliceError(Exception):
    pass


class Tech:
    def __init__(self, path):
        self.metals = []
        self.vias = {}
        layer = None
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) == 2:
                    if words[1] == via:
                        via = None
                    elif words[1] == layer:
                        layer = None
                elif via is not None:
                    if words[0] == "LAYER" and len(words) >= 2:
                        self.vias[via].append(words[1])
                elif words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and words[1] == "ROUTING" and layer not in (None, *self.metals):
                    self.metals.append(layer)
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = []
        if not self.metals or not self.vias:
            raise SpliceError("%s has no routing layers or vias" % path)

    def add_def_vias(self, lines):
        for line in lines:
            words = line.split()
            if len(words) < 2 or words[0] != "-":
                continue
            found = []
            if "LAYERS" in words:
                at = words.index("LAYERS")
                found.extend(words[at + 1:at + 4])
            for at, word in enumerate(words):
                if word in ("RECT", "POLYGON") and at + 1 < len(words):
                    found.append(words[at + 1])
            self.vias[words[1]] = found

    def via_metals(self, name):
        return [layer for layer in self.metals if layer in self.vias[name]]

    def allowed(self, metals):
        cuts = set()
        for layers in self.vias.values():
            inside = [layer for layer in layers if layer in metals]
            if len([layer for layer in layers if layer in self.metals]) == 2 and len(inside) == 2:
                cuts.update(layer for layer in layers if layer not in self.metals)
        return set(metals) | cuts


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def find_sections(lines, path):
    found = {}
    open_name = None
    for number, line in enumerate(lines):
        if open_name is None:
            match = SECTION.match(line)
            if match:
                open_name = match.group(1)
                found[open_name] = [number, None]
        elif line.startswith("END " + open_name):
            found[open_name][1] = number
            open_name = None
    for name in ("NETS", "SPECIALNETS"):
        if name not in found or found[name][1] is None:
            raise SpliceError("%s has no complete %s section" % (path, name))
    return found


def statements(lines, span, path):
    """Statements '- NAME ... ;' of a section, in order, as lists of lines."""
    result = []
    current = None
    for number in range(span[0] + 1, span[1]):
        line = lines[number]
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise SpliceError("%s line %d: unparsed: %s" % (path, number + 1, stripped[:80]))
            current = (stripped.split()[1], [])
        current[1].append(line)
        if stripped.endswith(";"):
            result.append(current)
            current = None
    if current is not None:
        raise SpliceError("%s: statement of %s has no end" % (path, current[0]))
    return result


def split_statement(lines):
    """Header lines and wiring elements (text after '+ ROUTED' or 'NEW')."""
    header = []
    elements = []
    for line in lines:
        stripped = line.strip()
        if elements or stripped.startswith(WIRE_START):
            body = stripped
            for start in WIRE_START + ("NEW ",):
                if body.startswith(start):
                    body = body[len(start):]
                    break
            else:
                raise SpliceError("unparsed wiring line: %s" % stripped[:80])
            elements.append(body.rstrip(";").rstrip())
        else:
            header.append(line)
    if elements:
        return header, elements
    last = header[-1].rstrip("\n").rstrip()
    if not last.endswith(";"):
        raise SpliceError("unparsed end of statement: %s" % last[:80])
    header[-1] = last[:-1].rstrip() + "\n"
    return header, elements


def compose(header, elements):
    lines = list(header)
    if not elements:
        lines[-1] = lines[-1].rstrip("\n") + " ;\n"
        return "".join(lines)
    for index, element in enumerate(elements):
        lines.append("      %s %s\n" % ("+ ROUTED" if index == 0 else "NEW", element))
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return "".join(lines)


def connections(lines):
    tokens = "".join(lines).split()[2:]
    pairs = set()
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise SpliceError("unparsed connection in net %s" % "".join(lines).split()[1])
        pairs.add((tokens[index + 1], tokens[index + 2]))
        index += 4
    return frozenset(pairs)


class Element:
    """One wiring element: the layers it uses, its nodes (layer, x, y) and its
    segments (layer, x1, y1, x2, y2)."""

    def __init__(self, text, tech, net):
        self.text = text
        self.layers = set()
        self.nodes = set()
        self.segments = []
        self.patch = False
        tokens = text.split()
        layer = tokens[0]
        if layer not in tech.metals:
            raise SpliceError("net %s: unknown layer %s" % (net, layer))
        self.layers.add(layer)
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    raise SpliceError("net %s: unparsed point in %s" % (net, text))
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                if last is not None and point != last:
                    self.segments.append((layer,) + last + point)
                self.nodes.add((layer,) + point)
                last = point
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                self.patch = True
                index = close + 1
            elif token in OPTION:
                index += 1
            elif token in OPTION_WITH_VALUE:
                index += 2
            elif token in tech.vias:
                metals = tech.via_metals(token)
                if len(metals) != 2 or layer not in metals or last is None:
                    raise SpliceError("net %s: via %s does not fit %s" % (net, token, text))
                self.layers.update(tech.vias[token])
                layer = metals[1] if layer == metals[0] else metals[0]
                self.nodes.add((layer,) + last)
                index += 1
                if index < len(tokens) and tokens[index] in ORIENT:
                    index += 1
            else:
                raise SpliceError("net %s: unparsed wiring token %s" % (net, token))


def on_segment(node, segment):
    layer, x, y = node
    s_layer, x1, y1, x2, y2 = segment
    if layer != s_layer:
        return False
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def attach(elements):
    """Nodes of every element, with T-junctions on its segments."""
    every = set()
    for element in elements:
        every |= element.nodes
    touching = []
    for element in elements:
        nodes = set(element.nodes)
        for segment in element.segments:
            for node in every:
                if on_segment(node, segment):
                    nodes.add(node)
        touching.append(nodes)
    return touching


def inside(node, shapes):
    layer, x, y = node
    return any(layer == shape[0] and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for shape in shapes)


def crosses(element, shapes):
    for layer, x1, y1, x2, y2 in element.segments:
        for shape in shapes:
            if layer == shape[0] and min(x1, x2) <= shape[3] and max(x1, x2) >= shape[1] \
                    and min(y1, y2) <= shape[4] and max(y1, y2) >= shape[2]:
                return True
    return False


def connected(nodes_of, alive):
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for index in alive:
        nodes = list(nodes_of[index])
        for node in nodes[1:]:
            parent[find(node)] = find(nodes[0])
    return {find(node) for index in alive for node in nodes_of[index]}


def prune_net(name, elements_text, pins, tech, metals):
    keep, drop, add = pins["keep"], pins["drop"], pins["add"]
    elements = [Element(text, tech, name) for text in elements_text]
    nodes_of = attach(elements)
    wires = [index for index, element in enumerate(elements) if not element.patch]
    alive = set(wires)

    def reached(shapes, among):
        return any(inside(node, shapes) for index in among for node in nodes_of[index]) \
            or any(crosses(elements[index], shapes) for index in among)

    for pin, shapes in keep.items():
        if not reached(shapes, alive):
            raise SpliceError("net %s: released wiring does not reach its pin %s" % (name, " ".join(pin)))

    def terminal(node):
        return any(inside(node, shapes) for shapes in keep.values())

    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if not elements[index].layers <= metals:
                continue
            live = 0
            for node in nodes_of[index]:
                if terminal(node) or any(node in nodes_of[other] for other in alive if other != index):
                    live += 1
            if live <= 1:
                alive.discard(index)
                changed = True

    for pin, shapes in keep.items():
        if not reached(shapes, alive):
            raise SpliceError("net %s: pruned wiring no longer reaches %s" % (name, " ".join(pin)))
    for pin, shapes in drop.items():
        if reached(shapes, alive):
            raise SpliceError("net %s: pruned wiring still reaches the dropped pin %s" % (name, " ".join(pin)))
    if len(connected(nodes_of, alive)) > 1:
        raise SpliceError("net %s: pruned wiring falls apart" % name)

    kept_nodes = set()
    for index in alive:
        kept_nodes |= nodes_of[index]
    kept = []
    for index, element in enumerate(elements):
        if element.patch:
            if not (nodes_of[index] & kept_nodes) and element.layers <= metals:
                continue
        elif index not in alive:
            continue
        kept.append(element.text)

    # The new branches start where an old one was cut, so that they cover the
    # stub left there, or else at the kept node nearest to the pins gained.
    if not add:
        return kept, None
    cut = set()
    for index in wires:
        if index not in alive:
            cut |= nodes_of[index] & kept_nodes
    routable = [layer for layer in tech.metals if layer in metals][1:]
    points = [((shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2) for shapes in add.values() for shape in shapes]
    centre = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    for candidates in (cut, kept_nodes):
        candidates = [node for node in candidates if node[0] in routable]
        if candidates:
            anchor = min(candidates, key=lambda node: (abs(node[1] - centre[0]) + abs(node[2] - centre[1]), node))
            return kept, anchor
    raise SpliceError("net %s: no kept node on %s to start its new branches from" % (name, ",".join(routable)))


def read_nets(path):
    nets = {}
    order = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[1] not in ("route", "extend"):
                raise SpliceError("%s: unparsed line: %s" % (path, line.strip()))
            nets[words[0]] = words[1]
            order.append(words[0])
    if not order:
        raise SpliceError("%s lists no nets" % path)
    return order, nets


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            shapes = words[4:]
            if len(words) < 9 or words[1] not in ("keep", "drop", "add") or len(shapes) % 5:
                raise SpliceError("%s: unparsed line: %s" % (path, line.strip()))
            boxes = [(shapes[at],) + tuple(int(value) for value in shapes[at + 1:at + 5])
                     for at in range(0, len(shapes), 5)]
            pins.setdefault(words[0], {"keep": {}, "drop": {}, "add": {}})[words[1]][(words[2], words[3])] = boxes
    return pins


def prune(args):
    tech = Tech(args.lef)
    metals = set(args.layers.split(","))
    order, nets = read_nets(args.nets)
    pins = read_pins(args.pins)
    lines = read_lines(args.def_file)
    at = find_sections(lines, args.def_file)
    if "VIAS" in at:
        tech.add_def_vias(lines[at["VIAS"][0] + 1:at["VIAS"][1]])
    replaced = {}
    anchors = []
    for name, text in statements(lines, at["NETS"], args.def_file):
        if nets.get(name) == "extend":
            if name not in pins:
                raise SpliceError("extended net %s has no pins in %s" % (name, args.pins))
            header, elements = split_statement(text)
            kept, anchor = prune_net(name, elements, pins[name], tech, tech.allowed(metals))
            replaced[name] = compose(header, kept)
            if anchor is not None:
                anchors.append("%s %s %d %d\n" % ((name,) + anchor))
            print("%s: %d of %d wiring elements kept, new branches from %s" % (name, len(kept), len(elements), anchor))
    missing = [name for name in order if nets[name] == "extend" and name not in replaced]
    if missing:
        raise SpliceError("extended nets missing from %s: %s" % (args.def_file, ", ".join(missing)))
    with open(args.anchors, "w") as handle:
        handle.writelines(anchors)
    with open(args.out, "w") as handle:
        handle.writelines(lines[:at["NETS"][0] + 1])
        for name, text in statements(lines, at["NETS"], args.def_file):
            handle.write(replaced.get(name, "".join(text)))
        handle.writelines(lines[at["NETS"][1]:])


def splice(args):
    tech = Tech(args.lef)
    metals = args.layers.split(",")
    order, nets = read_nets(args.nets)

    base = read_lines(args.base)
    pruned = read_lines(args.pruned)
    scratch = read_lines(args.scratch)
    base_at = find_sections(base, args.base)
    pruned_at = find_sections(pruned, args.pruned)
    scratch_at = find_sections(scratch, args.scratch)

    # rows, tracks, vias, cells and pins; the global router's grid is its own
    def physical(lines):
        return [line for line in lines if not line.startswith("GCELLGRID")]

    base_head = physical(base[:base_at["SPECIALNETS"][0]])
    for path, lines, at in ((args.pruned, pruned, pruned_at), (args.scratch, scratch, scratch_at)):
        head = physical(lines[:at["SPECIALNETS"][0]])
        if head != base_head:
            for number, (old, new) in enumerate(zip(base_head, head)):
                if old != new:
                    raise SpliceError("%s: header differs at line %d: %s" % (path, number + 1, new.strip()[:100]))
            raise SpliceError("%s: header differs in length" % path)
        if lines[at["NETS"][1]:] != base[base_at["NETS"][1]:]:
            raise SpliceError("%s: the sections after NETS differ" % path)
    if "VIAS" in base_at:
        tech.add_def_vias(base[base_at["VIAS"][0] + 1:base_at["VIAS"][1]])
    allowed = tech.allowed(metals)

    base_nets = statements(base, base_at["NETS"], args.base)
    base_text = dict(base_nets)
    base_connections = {name: connections(text) for name, text in base_nets}
    for name, text in statements(base, base_at["SPECIALNETS"], args.base):
        base_connections[name] = base_connections.get(name, frozenset()) | connections(text)
    final_text = dict(statements(pruned, pruned_at["NETS"], args.pruned))
    scratch_text = {}
    scratch_connections = {}
    for name, text in statements(scratch, scratch_at["SPECIALNETS"], args.scratch):
        scratch_connections[name] = connections(text)
    for name, text in statements(scratch, scratch_at["NETS"], args.scratch):
        scratch_text[name] = text
        scratch_connections[name] = scratch_connections.get(name, frozenset()) | connections(text)
    taps = {TAP_PREFIX + name: name for name in order if nets[name] == "extend"}

    # nets outside the list keep their connections
    for name, pairs in base_connections.items():
        if name in nets:
            continue
        if name not in scratch_connections:
            raise SpliceError("net %s of the released DEF is missing from the scratch DEF" % name)
        if scratch_connections[name] != pairs:
            gone = sorted(pairs - scratch_connections[name])
            added = sorted(scratch_connections[name] - pairs)
            raise SpliceError("net %s is not listed but its connections changed: lost %s, gained %s"
                              % (name, gone[:3], added[:3]))
    for name in scratch_connections:
        if name not in base_connections and name not in nets and name not in taps:
            raise SpliceError("net %s is new in the scratch DEF but not listed" % name)

    def routed_layers(text, name):
        _, elements = split_statement(text)
        if not elements:
            raise SpliceError("net %s has no wiring in the scratch DEF" % name)
        used = set()
        for element in elements:
            used |= Element(element, tech, name).layers
        outside = used - allowed
        if outside:
            raise SpliceError("net %s uses %s, outside %s" % (name, ",".join(sorted(outside)), args.layers))
        return elements, used

    result = {}
    report = []
    for name in order:
        if name not in final_text:
            raise SpliceError("listed net %s is missing from %s" % (name, args.pruned))
        final = connections(final_text[name])
        if nets[name] == "route":
            if name not in scratch_text:
                raise SpliceError("listed net %s has no statement in the scratch DEF's NETS" % name)
            if scratch_connections[name] != final:
                raise SpliceError("net %s has other connections in the scratch DEF than in the edit" % name)
            _, used = routed_layers(scratch_text[name], name)
            result[name] = "".join(scratch_text[name])
            report.append("%s routed anew on %s" % (name, ",".join(sorted(used))))
            continue
        tap = TAP_PREFIX + name
        branch_pins = scratch_connections.get(tap, frozenset())
        if scratch_connections.get(name, frozenset()) | branch_pins != final:
            raise SpliceError("net %s and its branches have other connections than in the edit" % name)
        header, kept = split_statement(final_text[name])
        _, released = split_statement(base_text[name])
        stray = [element for element in kept if element not in released]
        if stray:
            raise SpliceError("net %s keeps wiring that B0 does not have: %s" % (name, stray[0]))
        branches, used = [], set()
        if branch_pins:
            branches, used = routed_layers(scratch_text[tap], tap)
        result[name] = compose(header, kept + branches)
        report.append("%s keeps %d of %d released elements, %d new on %s"
                      % (name, len(kept), len(released), len(branches), ",".join(sorted(used)) or "no layer"))

    # the box around the changed nets, for the rule check
    xs, ys = [], []
    for name in order:
        _, elements = split_statement(result[name].splitlines(True))
        for element in elements:
            for _, x, y in Element(element, tech, name).nodes:
                xs.append(x)
                ys.append(y)
    if not xs:
        raise SpliceError("the listed nets have no wiring")
    die = [int(value) for value in re.findall(r"-?\d+", next(line for line in base if line.startswith("DIEAREA")))[:4]]
    margin = 5 * int(next(line for line in base if line.startswith("UNITS DISTANCE MICRONS")).split()[3])
    with open(args.box, "w") as handle:
        handle.write("%d %d %d %d\n" % (max(die[0], min(xs) - margin), max(die[1], min(ys) - margin),
                                         min(die[2], max(xs) + margin), min(die[3], max(ys) + margin)))

    new_names = [name for name in order if name not in base_text]
    body = [result.get(name, "".join(text)) for name, text in base_nets]
    body.extend(result[name] for name in new_names)
    nets_start, nets_end = base_at["NETS"]
    with open(args.out, "w") as handle:
        handle.writelines(base[:nets_start])
        handle.write("NETS %d ;\n" % (len(base_nets) + len(new_names)))
        handle.writelines(body)
        handle.writelines(base[nets_end:])
    print("spliced %d nets into %s, %d of them new" % (len(order), args.out, len(new_names)))
    for line in report:
        print("  " + line)


def read_violations(path):
    violations = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("violation type:"):
                current = [stripped.split(":", 1)[1].strip(), "", ""]
            elif current is not None and stripped.startswith("srcs:"):
                current[1] = " ".join(sorted(stripped.split()[1:]))
            elif current is not None and stripped.startswith("bbox ="):
                current[2] = stripped.split("=", 1)[1].strip()
                violations.append(tuple(current))
                current = None
            else:
                raise SpliceError("%s line %d: unparsed: %s" % (path, number, stripped[:80]))
    if current is not None:
        raise SpliceError("%s ends inside a violation" % path)
    return violations


def drc(args):
    base = read_violations(args.base)
    patched = read_violations(args.patched)
    remaining = list(base)
    new = []
    for violation in patched:
        if violation in remaining:
            remaining.remove(violation)
        else:
            new.append(violation)
    print("rule check in the changed box: %d violations in B0, %d after the ECO, %d new, %d gone"
          % (len(base), len(patched), len(new), len(remaining)))
    for violation in new[:5]:
        print("  new: %s (%s) at %s" % violation)
    if new:
        raise SpliceError("%d violations that B0 does not have" % len(new))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pruning = commands.add_parser("prune")
    pruning.add_argument("--def", dest="def_file", required=True)
    pruning.add_argument("--pins", required=True)
    pruning.add_argument("--anchors", required=True)
    splicing = commands.add_parser("splice")
    splicing.add_argument("--base", required=True)
    splicing.add_argument("--pruned", required=True)
    splicing.add_argument("--scratch", required=True)
    splicing.add_argument("--box", required=True)
    checking = commands.add_parser("drc")
    checking.add_argument("--base", required=True)
    checking.add_argument("--patched", required=True)
    for command in (pruning, splicing):
        command.add_argument("--nets", required=True)
        command.add_argument("--lef", required=True)
        command.add_argument("--layers", required=True)
        command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "prune":
        prune(args)
    elif args.command == "splice":
        splice(args)
    else:
        drc(args)


if __name__ == "__main__":
    try:
        main()
    except SpliceError as error:
        print("FAIL def_splice: %s" % error)
        sys.exit(1)
