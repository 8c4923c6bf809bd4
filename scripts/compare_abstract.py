#!/usr/bin/env python3
# usage: compare_abstract.py REFERENCE.lef OTHER.lef
# Holds another build of the block to the abstract of the reference: the outline,
# every pin with its direction, use and port shapes, and the reserved M7 tracks,
# which must be open in both files. Antenna figures and the obstructions outside
# the reserved tracks may differ.
import re
import sys

# the two scripts beside this one are imported, and no cache is left in scripts/
sys.dont_write_bytecode = True
from compare_lef import SHOWN, LefError, compare_lists, compare_pin, number, parse
from lef_m7_open import KEEP_OUT, RESERVED_PITCH, TRACK_OFFSET

OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE")
TRACK_LAYER = "M7"


def outline(macro):
    statements = []
    for statement in macro["statements"]:
        words = statement.split()
        if words[0] in OUTLINE:
            statements.append(" ".join(number(word) if re.fullmatch(r"-?[\d.]+", word) else word for word in words))
    if not any(statement.startswith("ORIGIN ") for statement in statements):
        statements.append("ORIGIN %s %s" % (number("0"), number("0")))
    return statements


def pin_abstract(pin):
    statements = [statement for statement in pin["statements"] if not statement.startswith("ANTENNA")]
    return {"statements": statements, "ports": pin["ports"]}


def is_supply(pin):
    return any(statement in ("USE POWER", "USE GROUND") for statement in pin["statements"])


def database_units(lef, path):
    for statement in lef["header"]:
        words = statement.split()
        if words[:3] == ["UNITS", "DATABASE", "MICRONS"]:
            return int(words[3])
    raise LefError("%s has no UNITS DATABASE MICRONS" % path)


def box(kind_and_values, units, where):
    """The bounding box of a RECT or POLYGON in database units."""
    words = kind_and_values.split()
    kind = words[0]
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        numbers = [round(float(value) * units) for value in values]
    except ValueError:
        raise LefError("%s: %s cannot be judged against the M7 tracks" % (where, kind_and_values))
    if kind == "RECT" and len(numbers) == 4 or kind == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0:
        xs = numbers[0::2]
        ys = numbers[1::2]
        return min(xs), min(ys), max(xs), max(ys)
    raise LefError("%s: %s cannot be judged against the M7 tracks" % (where, kind_and_values))


def closed_tracks(lef, path):
    """The reserved M7 tracks of each macro and, for each closed one, what closes it."""
    units = database_units(lef, path)
    result = {}
    for name, macro in lef["macros"].items():
        shapes = [("OBS", shape) for shape in macro["obstructions"]]
        shapes += [("pin " + pin_name, shape) for pin_name, pin in macro["pins"].items()
                   for port in pin["ports"] for shape in port]
        metal = []
        for owner, (layer, shape) in shapes:
            kind = shape.split()[0]
            # a via's metal layers are only known from the technology LEF
            if kind == "VIA":
                raise LefError("%s: %s has a VIA, whose M7 metal cannot be judged" % (path, owner))
            if layer == TRACK_LAYER and kind != "WIDTH":
                metal.append((box(shape, units, "%s %s" % (path, owner)), owner, shape))

        statements = outline(macro)
        size = re.fullmatch(r"SIZE (\S+) BY (\S+)", next((text for text in statements if text.startswith("SIZE ")), ""))
        origin = next(text for text in statements if text.startswith("ORIGIN ")).split()
        if not size:
            raise LefError("%s: macro %s has no SIZE" % (path, name))
        left = -round(float(origin[1]) * units)
        bottom = -round(float(origin[2]) * units)
        right = left + round(float(size.group(1)) * units)
        top = bottom + round(float(size.group(2)) * units)

        count = 0
        closed = []
        centre = left + round(TRACK_OFFSET * units)
        while centre < right:
            low = max(left, centre - round(KEEP_OUT * units))
            high = min(right, centre + round(KEEP_OUT * units))
            count += 1
            blocking = [(owner, shape) for (x1, y1, x2, y2), owner, shape in metal
                        if x1 < high and x2 > low and y1 < top and y2 > bottom]
            if blocking:
                closed.append(((centre - left) / units, blocking[0], len(blocking)))
            centre += round(RESERVED_PITCH * units)
        result[name] = (count, closed)
    return result


def compare(reference, other, reference_path, other_path):
    problems = []
    for name in sorted(set(reference["macros"]) | set(other["macros"])):
        if name not in other["macros"]:
            problems.append("macro %s is missing" % name)
            continue
        if name not in reference["macros"]:
            problems.append("macro %s is new" % name)
            continue
        old = reference["macros"][name]
        new = other["macros"][name]
        compare_lists("outline of %s" % name, outline(old), outline(new), problems)
        for pin in sorted(set(old["pins"]) - set(new["pins"])):
            problems.append("pin %s is missing" % pin)
        for pin in sorted(set(new["pins"]) - set(old["pins"])):
            problems.append("pin %s is new" % pin)
        for pin in sorted(set(old["pins"]) & set(new["pins"])):
            compare_pin(pin, pin_abstract(old["pins"][pin]), pin_abstract(new["pins"][pin]), problems)

    tracks = {}
    for path, lef in ((reference_path, reference), (other_path, other)):
        for name, (count, closed) in sorted(closed_tracks(lef, path).items()):
            tracks[name] = count
            if count == 0:
                problems.append("macro %s in %s has no reserved M7 track" % (name, path))
            if closed:
                listed = ["x %.3f um by %s %s %s%s" % (x, owner, TRACK_LAYER, shape,
                                                         " and %d more" % (more - 1) if more > 1 else "")
                          for x, (owner, shape), more in closed[:SHOWN]]
                if len(closed) > SHOWN:
                    listed.append("and %d more tracks" % (len(closed) - SHOWN))
                problems.append("%d of %d reserved M7 tracks closed in %s: %s" % (
                    len(closed), count, path, "; ".join(listed)))
    return problems, tracks


def main():
    if len(sys.argv) != 3:
        raise SystemExit("compare_abstract: FAIL usage: compare_abstract.py REFERENCE.lef OTHER.lef")
    reference_path, other_path = sys.argv[1:]
    try:
        reference = parse(reference_path)
        other = parse(other_path)
        problems, tracks = compare(reference, other, reference_path, other_path)
    except (OSError, LefError) as error:
        raise SystemExit("compare_abstract: FAIL %s" % error)
    for problem in problems:
        print("compare_abstract: FAIL %s" % problem)
    if problems:
        raise SystemExit("compare_abstract: %d differences between %s and %s" % (len(problems), reference_path, other_path))
    for name, macro in sorted(other["macros"].items()):
        pins = macro["pins"].values()
        supply = sum(1 for pin in pins if is_supply(pin))
        size = next(statement for statement in outline(macro) if statement.startswith("SIZE ")).split()
        print("compare_abstract: ok %s, outline %s x %s um, %d signal and %d supply pins with %d shapes equal, "
              "all %d reserved M7 tracks open in both; other obstructions not compared (%d shapes, %d in the reference)" % (
                  name, size[1], size[3], len(pins) - supply, supply,
                  sum(len(port) for pin in pins for port in pin["ports"]), tracks[name],
                  len(macro["obstructions"]), len(reference["macros"][name]["obstructions"])))


if __name__ == "__main__":
    main()
