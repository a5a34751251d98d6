#!/usr/bin/env python3
"""Pins of revision B's layout against revision A's, or of a layout against another of the same outline."""

import argparse
import sys
from fractions import Fraction
from pathlib import Path

# Pin geometry turned about the pin's origin by each DEF orientation
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Unreadable(Exception):
    pass


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise Unreadable("expected a point at '%s'" % " ".join(tokens[at:at + 4]))
    return int(tokens[at + 1]), int(tokens[at + 2])


def read_pin(statement, units):
    """Name, whether it is a supply pin, and its shapes as (layer, x0, y0, x1, y1) in um."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable("a pin entry starts with '%s'" % " ".join(tokens[:3]))
    name = tokens[1]
    supply = False
    ports = [[[], None]]
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise Unreadable("%s: unexpected '%s'" % (name, tokens[at]))
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        at += 2
        if keyword in ("NET", "DIRECTION"):
            at += 1
        elif keyword == "USE":
            supply = tokens[at] in ("POWER", "GROUND")
            at += 1
        elif keyword == "SPECIAL":
            supply = True
        elif keyword == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif keyword == "LAYER":
            layer = tokens[at]
            at += 1
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            (x0, y0), (x1, y1) = point(tokens, at), point(tokens, at + 4)
            ports[-1][0].append((layer, x0, y0, x1, y1))
            at += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = point(tokens, at)
            orient = tokens[at + 4]
            if orient not in ORIENTS:
                raise Unreadable("%s: orientation %s" % (name, orient))
            ports[-1][1] = (x, y, orient)
            at += 5
        else:
            raise Unreadable("%s: keyword '+ %s' is not read by this check" % (name, keyword))

    shapes = []
    for layers, place in ports:
        if not layers:
            continue
        if place is None:
            raise Unreadable("%s has a shape but no place" % name)
        x, y, orient = place
        for layer, x0, y0, x1, y1 in layers:
            corners = [ORIENTS[orient](cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
            xs = [x + cx for cx, _ in corners]
            ys = [y + cy for _, cy in corners]
            shapes.append((layer, Fraction(min(xs), units), Fraction(min(ys), units),
                           Fraction(max(xs), units), Fraction(max(ys), units)))
    return name, supply, sorted(shapes)


def read_def(path):
    """Die box and signal pins of a DEF, in um."""
    units = die = None
    declared = None
    statements = []
    current = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    tokens = line.replace("(", " ( ").replace(")", " ) ").split()
                    if len(tokens) != 10 or tokens[-1] != ";":
                        raise Unreadable("DIEAREA is not a rectangle: %s" % line.strip())
                    die = point(tokens, 1) + point(tokens, 5)
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                statements.append(" ".join(current)[:-1])
                current = []
        else:
            raise Unreadable("no complete PINS section")
    if units is None or die is None:
        raise Unreadable("no UNITS or DIEAREA before the pins")
    if current or len(statements) != declared:
        raise Unreadable("PINS declares %s pins, %d read" % (declared, len(statements)))

    pins = {}
    for statement in statements:
        name, supply, shapes = read_pin(statement, units)
        if supply:
            continue
        if not shapes:
            raise Unreadable("%s has no shape" % name)
        if name in pins:
            raise Unreadable("%s appears twice" % name)
        pins[name] = shapes
    return tuple(Fraction(value, units) for value in die), pins


def edge_of(shapes, die):
    left, bottom, right, top = die
    if all(y0 == bottom for _, _, y0, _, _ in shapes):
        return "south"
    if all(y1 == top for _, _, _, _, y1 in shapes):
        return "north"
    if all(x0 == left for _, x0, _, _, _ in shapes):
        return "west"
    if all(x1 == right for _, _, _, x1, _ in shapes):
        return "east"
    return "notch"


def describe(shapes):
    return ", ".join("%s (%s %s) (%s %s)" % (layer, *(float(value) for value in box)) for layer, *box in shapes)


def compare(old_path, new_path, same_outline=False):
    lines = []
    faults = []
    old_die, old_pins = read_def(old_path)
    new_die, new_pins = read_def(new_path)
    print("compare_pins: %d pins in %s, %d in %s" % (len(old_pins), old_path, len(new_pins), new_path), flush=True)

    # Outline: the same but for a higher south edge, or the very same
    strip = new_die[1] - old_die[1]
    if same_outline:
        if new_die != old_die:
            faults.append("the die %s is not the reference die %s"
                          % ([float(v) for v in new_die], [float(v) for v in old_die]))
    elif (old_die[0], old_die[2], old_die[3]) != (new_die[0], new_die[2], new_die[3]) or strip <= 0:
        faults.append("the die %s is not the reference die %s with its south edge moved north"
                      % ([float(v) for v in new_die], [float(v) for v in old_die]))
    lines.append("strip_um\t%g" % float(strip))

    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append("%s is missing" % name)
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append("%s is not in the reference" % name)

    # North, west and notch pins: the same shapes; south pins: the same shapes moved north by the strip
    counts = {}
    south = []
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        edge = edge_of(old, old_die)
        counts[edge] = counts.get(edge, 0) + 1
        if edge == "south":
            want = [(layer, x0, y0 + strip, x1, y1 + strip) for layer, x0, y0, x1, y1 in old]
            south.append(name)
        else:
            want = old
        if new != want:
            faults.append("%s pin %s is %s, not %s" % (edge, name, describe(new), describe(want)))

    # South pins in the same order along the edge
    old_order = sorted(south, key=lambda name: (old_pins[name][0][1], name))
    new_order = sorted(south, key=lambda name: (new_pins[name][0][1], name))
    if old_order != new_order:
        first = next(index for index, pair in enumerate(zip(old_order, new_order)) if pair[0] != pair[1])
        faults.append("south pin order differs from position %d: %s against %s"
                      % (first, new_order[first:first + 3], old_order[first:first + 3]))
    for edge in ("north", "west", "notch", "east", "south"):
        lines.append("%s_pins\t%d" % (edge, counts.get(edge, 0)))
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="revision A's final DEF, or with --same-outline any reference")
    parser.add_argument("layout", help="revision B's DEF, or with --same-outline a layout of the reference's outline")
    parser.add_argument("--same-outline", action="store_true",
                        help="the die must equal the reference's, and every pin keep its shapes")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        lines, faults = compare(args.reference, args.layout, args.same_outline)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        lines, faults = [], ["cannot read the pins: %s" % error]
    lines += ["FAIL %s" % fault for fault in faults]
    if faults:
        lines.append("compare_pins: FAIL, %d differences" % len(faults))
    else:
        lines.append("compare_pins: PASS, every pin as in the reference, south pins in order on the new edge")
    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
