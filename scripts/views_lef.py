#!/usr/bin/env python3
# LEF abstract and pin table of the final layout

import argparse
import csv
import re
import sys

# Layers that the abstract closes over the L, and how far each stays clear of a pin on it. Obstructions count as
# wide metal (USEMINSPACING OBS OFF), so the clearance is the layer's wide-metal spacing.
OBSTRUCTION_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
PIN_CLEARANCE_UM = {"li1": 0.17, "met1": 0.28, "met2": 0.28, "met3": 0.4, "met4": 0.4}

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit("views_lef: " + message)


def read_def(path):
    """Design name, units, die box, pins and blockages of a DEF; the routing sections are skipped."""
    design = {"pins": [], "blockages": []}
    section = None
    body = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        fail("the die area is not a rectangle")
                    design["die"] = tuple(points)
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and words[1] == section:
                parse = parse_pins if section == "PINS" else parse_blockages
                parse(" ".join(body).split(), design)
                if section == "BLOCKAGES":
                    break
                section = None
                continue
            body.append(line)
    for key in ("name", "units", "die"):
        if key not in design:
            fail("%s has no %s" % (path, key))
    return design


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def parse_pins(tokens, design):
    for words in statements(tokens):
        if words[0] != "-":
            fail("unexpected pin statement: " + " ".join(words[:6]))
        pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 1
                continue
            if word == "NET":
                pin["net"] = words[index + 1]
                index += 2
            elif word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[index + 1]
                index += 2
            elif word == "SPECIAL":
                index += 1
            elif word == "PORT":
                ports.append({"rects": []})
                index += 1
            elif word == "LAYER":
                if not ports:
                    ports.append({"rects": []})
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                numbers = [int(words[index + offset]) for offset in (1, 2, 5, 6)]
                ports[-1]["rects"].append((layer, numbers))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    fail("pin %s is placed before any shape" % pin["name"])
                ports[-1]["at"] = (int(words[index + 2]), int(words[index + 3]))
                ports[-1]["orient"] = words[index + 5]
                index += 6
            elif word in ("POLYGON", "VIA", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR"):
                fail("pin %s uses %s, which the abstract does not carry" % (pin["name"], word))
            else:
                fail("pin %s: unknown field %s" % (pin["name"], word))
        for port in ports:
            if "at" not in port:
                fail("pin %s has a shape that is not placed" % pin["name"])
            turn = ORIENTATIONS[port["orient"]]
            for layer, (x0, y0, x1, y1) in port["rects"]:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = sorted(port["at"][0] + point[0] for point in corners)
                ys = sorted(port["at"][1] + point[1] for point in corners)
                pin["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
        if not pin["shapes"]:
            fail("pin %s has no shape" % pin["name"])
        design["pins"].append(pin)


def parse_blockages(tokens, design):
    for words in statements(tokens):
        kind = words[1]
        flags = []
        rects = []
        index = 2
        while index < len(words):
            if words[index] == "RECT":
                rects.append(tuple(int(words[index + offset]) for offset in (2, 3, 6, 7)))
                index += 9
            elif words[index] == "POLYGON":
                fail("polygon blockages are not read")
            else:
                flags.append(words[index])
                index += 1
        design["blockages"].append({"kind": kind, "layer": flags[0] if kind == "LAYER" else None,
                                    "flags": flags, "rects": rects})


def notch_of(design):
    """The hard placement blockage in the die's upper right corner."""
    _, _, right, top = design["die"]
    found = [rect for blockage in design["blockages"]
             if blockage["kind"] == "PLACEMENT" and not set(blockage["flags"]) & {"SOFT", "PARTIAL"}
             for rect in blockage["rects"] if rect[2] == right and rect[3] == top]
    if len(found) != 1:
        fail("expected one hard placement blockage at the upper right corner of the die, found %d" % len(found))
    return found[0]


def subtract(region, holes):
    """Rectangles that cover the rectangles of region less the holes, merged across equal slabs."""
    edges = sorted({y for rect in region + holes for y in (rect[1], rect[3])})
    result = []
    started = {}
    for bottom, top in zip(edges, edges[1:]):
        spans = [(rect[0], rect[2]) for rect in region if rect[1] <= bottom and rect[3] >= top]
        for hole in holes:
            if hole[1] < top and hole[3] > bottom:
                spans = [piece for x0, x1 in spans for piece in ((x0, min(x1, hole[0])), (max(x0, hole[2]), x1))
                         if piece[1] > piece[0]]
        for span in [span for span in started if span not in spans]:
            result.append((span[0], started.pop(span), span[1], bottom))
        for span in spans:
            started.setdefault(span, bottom)
    for span, start in started.items():
        result.append((span[0], start, span[1], edges[-1]))
    return sorted(result, key=lambda rect: (rect[1], rect[0]))


def edge_of(rect, die, notch):
    x0, y0, x1, y1 = rect
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    if y0 == die[1]:
        return "south"
    if y1 == die[3]:
        return "north"
    if (x1 == notch[0] and y0 >= notch[1]) or (y1 == notch[1] and x0 >= notch[0]):
        return "notch"
    return None


def antenna_lines(path):
    """The ANTENNA statements of each pin in an abstract, in their order."""
    found = {}
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
                found[pin] = []
            elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
                pin = None
            elif pin is not None and words and words[0].startswith("ANTENNA"):
                found[pin].append(line.strip())
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the LEF abstract and the pin table of the final layout.")
    parser.add_argument("--def", dest="definition", required=True, help="final DEF")
    parser.add_argument("--abstract", required=True, help="the layout tool's abstract, for the antenna figures")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="pin table (CSV)")
    args = parser.parse_args()

    print("views_lef: reading %s" % args.definition)
    design = read_def(args.definition)
    units = design["units"]
    die = design["die"]
    notch = notch_of(design)
    left, bottom, right, top = die

    def um(value):
        text = "%.3f" % (value / units)
        return text.rstrip("0").rstrip(".") if "." in text else text

    def shifted(rect):
        return (rect[0] - left, rect[1] - bottom, rect[2] - left, rect[3] - bottom)

    antennas = antenna_lines(args.abstract)
    names = [pin["name"] for pin in design["pins"]]
    if sorted(antennas) != sorted(names):
        fail("the abstract's pins differ from the DEF's: %s" % sorted(set(antennas) ^ set(names)))

    # Outline: the bounding box, and the L as an overlap polygon running counter-clockwise from the origin
    # The abstract counts from the die's lower left corner and the GDS from the DEF's origin, so the foreign cell
    # stands off by the die's corner where that is not the origin.
    outline = [(left, bottom), (right, bottom), (right, notch[1]), (notch[0], notch[1]), (notch[0], top), (left, top)]
    lines = ["# aclr_sem abstract, generated by scripts/views_lef.py from the final DEF",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "UNITS", "  DATABASE MICRONS %d ;" % units, "END UNITS", "",
             "MACRO %s" % design["name"], "  CLASS BLOCK ;",
             "  FOREIGN %s %s %s ;" % (design["name"], um(-left), um(-bottom)),
             "  ORIGIN 0 0 ;", "  SIZE %s BY %s ;" % (um(right - left), um(top - bottom))]

    # Pins as the DEF has them, with the antenna figures of the layout tool's abstract
    for pin in design["pins"]:
        lines += ["  PIN %s" % pin["name"], "    DIRECTION %s ;" % pin["direction"], "    USE %s ;" % pin["use"]]
        lines += ["    " + line for line in antennas[pin["name"]]]
        lines.append("    PORT")
        layer_now = None
        for layer, rect in pin["shapes"]:
            if layer != layer_now:
                lines.append("      LAYER %s ;" % layer)
                layer_now = layer
            lines.append("        RECT %s ;" % " ".join(um(value) for value in shifted(rect)))
        lines += ["    END", "  END %s" % pin["name"]]

    # Obstructions over the L on every layer up to met4, clear of the pins
    lines += ["  OBS", "    LAYER OVERLAP ;",
              "      POLYGON %s ;" % " ".join("%s %s" % (um(x - left), um(y - bottom)) for x, y in outline)]
    region = [(left, bottom, right, notch[1]), (left, notch[1], notch[0], top)]
    for layer in OBSTRUCTION_LAYERS:
        margin = round(PIN_CLEARANCE_UM[layer] * units)
        holes = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
                 for pin in design["pins"] for shape_layer, (x0, y0, x1, y1) in pin["shapes"] if shape_layer == layer]
        rects = subtract(region, holes)
        lines.append("    LAYER %s ;" % layer)
        lines += ["      RECT %s ;" % " ".join(um(value) for value in shifted(rect)) for rect in rects]
        print("views_lef: %s obstruction in %d rectangles around %d pin shapes" % (layer, len(rects), len(holes)))
    lines += ["  END", "END %s" % design["name"], "", "END LIBRARY"]
    with open(args.lef, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Pin table, in the abstract's coordinates
    rows = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["shapes"]:
            edge = edge_of(rect, die, notch)
            if edge is None:
                fail("pin %s lies on no edge of the outline" % pin["name"])
            rows.append([pin["name"], pin["direction"].lower(), edge, layer] + [um(value) for value in shifted(rect)])
    with open(args.pins, "w", newline="") as stream:
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["pin", "direction", "edge", "layer", "x0_um", "y0_um", "x1_um", "y1_um"])
        table.writerows(rows)
    edges = {}
    for row in rows:
        edges[row[2]] = edges.get(row[2], 0) + 1
    print("views_lef: %d pins, %d signal pins by edge %s, notch from (%s, %s)"
          % (len(design["pins"]), len(rows), ", ".join("%s %d" % item for item in sorted(edges.items())),
             um(notch[0] - left), um(notch[1] - bottom)))
    print("views_lef: wrote %s and %s" % (args.lef, args.pins))


if __name__ == "__main__":
    main()
