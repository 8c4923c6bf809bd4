#!/usr/bin/env python3
# usage: compare_lef.py REFERENCE.lef OTHER.lef
# Compares two abstracts of the block statement by statement: the header, each
# macro's size, class and origin, every pin with its attributes and port shapes,
# and the obstructions layer by layer. Shapes are compared as sets, so only
# their order may differ. Any difference fails and is printed by pin or layer.
import re
import sys
from collections import Counter

MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"TAPERRULE", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "SHAPE", "MUSTJOIN", "PROPERTY"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}
SHOWN = 6


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                self.items.extend((token, number) for token in line.replace(";", " ; ").split())
        self.index = 0

    def more(self):
        return self.index < len(self.items)

    def next(self):
        if not self.more():
            raise LefError("%s ends inside a statement" % self.path)
        self.index += 1
        return self.items[self.index - 1][0]

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1]

    def statement(self, keyword):
        words = [keyword]
        while True:
            token = self.next()
            if token == ";":
                return " ".join(words)
            words.append(token)

    def expect_end(self, name):
        token = self.next()
        if token != name:
            raise LefError("%s line %d: END %s where END %s was expected" % (self.path, self.line(), token, name))

    def unparsed(self, token, where):
        raise LefError("%s line %d: unparsed statement %s in %s" % (self.path, self.line(), token, where))


def number(text):
    return "%.4f" % float(text)


def geometry(tokens, where):
    """Shapes up to END as (layer, shape) pairs, coordinates to 0.1 nm."""
    shapes = []
    layer = None
    while True:
        token = tokens.next()
        if token == "END":
            return shapes
        if token == "LAYER":
            layer = tokens.statement(token)[len("LAYER "):]
        elif token in SHAPES or token == "WIDTH":
            words = tokens.statement(token).split()
            if layer is None:
                raise LefError("%s line %d: %s before any LAYER in %s" % (tokens.path, tokens.line(), token, where))
            values = [number(word) if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word) else word for word in words[1:]]
            shapes.append((layer.split()[0], "%s %s" % (words[0], " ".join(values))))
        else:
            tokens.unparsed(token, where)


def parse(path):
    tokens = Tokens(path)
    lef = {"header": [], "macros": {}}
    while tokens.more():
        token = tokens.next()
        if token in HEADER_STATEMENTS:
            lef["header"].append(tokens.statement(token))
        elif token == "UNITS":
            while (token := tokens.next()) != "END":
                lef["header"].append("UNITS " + tokens.statement(token))
            tokens.expect_end("UNITS")
        elif token == "MACRO":
            name = tokens.next()
            lef["macros"][name] = parse_macro(tokens, name)
        elif token == "END":
            tokens.expect_end("LIBRARY")
        else:
            tokens.unparsed(token, "the header")
    if not lef["macros"]:
        raise LefError("%s has no MACRO" % path)
    return lef


def parse_macro(tokens, name):
    macro = {"statements": [], "pins": {}, "obstructions": []}
    while True:
        token = tokens.next()
        if token == "END":
            tokens.expect_end(name)
            return macro
        if token == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                raise LefError("%s line %d: pin %s twice" % (tokens.path, tokens.line(), pin))
            macro["pins"][pin] = parse_pin(tokens, pin)
        elif token == "OBS":
            macro["obstructions"].extend(geometry(tokens, "OBS of " + name))
        elif token in MACRO_STATEMENTS:
            macro["statements"].append(tokens.statement(token))
        else:
            tokens.unparsed(token, "MACRO " + name)


def parse_pin(tokens, name):
    pin = {"statements": [], "ports": []}
    while True:
        token = tokens.next()
        if token == "END":
            tokens.expect_end(name)
            return pin
        if token == "PORT":
            pin["ports"].append(sorted(geometry(tokens, "PIN " + name)))
        elif token in PIN_STATEMENTS or token.startswith("ANTENNA"):
            pin["statements"].append(tokens.statement(token))
        else:
            tokens.unparsed(token, "PIN " + name)


def shape_text(shapes):
    listed = ["%s %s" % shape for shape in shapes[:SHOWN]]
    if len(shapes) > SHOWN:
        listed.append("and %d more" % (len(shapes) - SHOWN))
    return "; ".join(listed) if listed else "none"


def compare_lists(what, reference, other, problems):
    if sorted(reference) != sorted(other):
        removed = sorted((Counter(reference) - Counter(other)).elements())
        added = sorted((Counter(other) - Counter(reference)).elements())
        problems.append("%s: %s -> %s" % (what, ", ".join(removed) or "none", ", ".join(added) or "none"))


def compare_pin(name, reference, other, problems):
    compare_lists("pin %s" % name, reference["statements"], other["statements"], problems)
    old = sorted(reference["ports"])
    new = sorted(other["ports"])
    if old == new:
        return
    old_shapes = [shape for port in old for shape in port]
    new_shapes = [shape for port in new for shape in port]
    removed = sorted((Counter(old_shapes) - Counter(new_shapes)).elements())
    added = sorted((Counter(new_shapes) - Counter(old_shapes)).elements())
    if not removed and not added:
        problems.append("pin %s: its shapes are grouped into other ports (%d -> %d ports)" % (name, len(old), len(new)))
    elif removed and added:
        problems.append("pin %s moved or reshaped: %s -> %s" % (name, shape_text(removed), shape_text(added)))
    elif removed:
        problems.append("pin %s lost shapes: %s" % (name, shape_text(removed)))
    else:
        problems.append("pin %s gained shapes: %s" % (name, shape_text(added)))


def compare(reference, other):
    problems = []
    compare_lists("header", reference["header"], other["header"], problems)
    for name in sorted(set(reference["macros"]) | set(other["macros"])):
        if name not in other["macros"]:
            problems.append("macro %s is missing" % name)
            continue
        if name not in reference["macros"]:
            problems.append("macro %s is new" % name)
            continue
        old = reference["macros"][name]
        new = other["macros"][name]
        compare_lists("macro %s" % name, old["statements"], new["statements"], problems)
        for pin in sorted(set(old["pins"]) - set(new["pins"])):
            problems.append("pin %s is missing" % pin)
        for pin in sorted(set(new["pins"]) - set(old["pins"])):
            problems.append("pin %s is new" % pin)
        for pin in sorted(set(old["pins"]) & set(new["pins"])):
            compare_pin(pin, old["pins"][pin], new["pins"][pin], problems)
        layers = sorted({layer for layer, _ in old["obstructions"] + new["obstructions"]})
        for layer in layers:
            old_shapes = Counter(shape for shape in old["obstructions"] if shape[0] == layer)
            new_shapes = Counter(shape for shape in new["obstructions"] if shape[0] == layer)
            removed = sorted((old_shapes - new_shapes).elements())
            added = sorted((new_shapes - old_shapes).elements())
            if removed or added:
                problems.append("obstruction on %s: %d shapes gone (%s), %d new (%s)" % (
                    layer, len(removed), shape_text(removed), len(added), shape_text(added)))
    return problems


def main():
    if len(sys.argv) != 3:
        raise SystemExit("compare_lef: FAIL usage: compare_lef.py REFERENCE.lef OTHER.lef")
    try:
        reference = parse(sys.argv[1])
        other = parse(sys.argv[2])
    except (OSError, LefError) as error:
        raise SystemExit("compare_lef: FAIL %s" % error)
    problems = compare(reference, other)
    for problem in problems:
        print("compare_lef: FAIL %s" % problem)
    if problems:
        raise SystemExit("compare_lef: %d differences between %s and %s" % (len(problems), sys.argv[1], sys.argv[2]))
    for name, macro in sorted(other["macros"].items()):
        print("compare_lef: ok %s, %d pins with %d shapes and %d obstruction shapes equal" % (
            name, len(macro["pins"]), sum(len(port) for pin in macro["pins"].values() for port in pin["ports"]),
            len(macro["obstructions"])))


if __name__ == "__main__":
    main()
