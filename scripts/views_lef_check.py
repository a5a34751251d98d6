#!/usr/bin/env python3
# Check of the LEF abstract and the pin table against the final DEF

import argparse
import csv
import os
import re
import subprocess
import sys

OBSTRUCTION_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
# An opening in an obstruction may reach this far from a pin on its layer
OPENING_REACH_UM = 0.5

faults = []


def fault(message):
    faults.append(message)
    print("views_lef_check: FAIL " + message)


def passed(message):
    print("views_lef_check: PASS " + message)


# Final DEF

def def_statements(text):
    return [words.split() for words in text.split(";") if words.strip()]


def read_def(path):
    sections = {}
    header = {}
    current = None
    body = []
    met5_routes = 0
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    current = words[0]
                    body = []
                elif words[0] in ("DESIGN", "DIEAREA") or words[:2] == ["UNITS", "DISTANCE"]:
                    header[words[0]] = line
                continue
            if words[:2] == ["END", current]:
                sections[current] = "".join(body)
                current = None
                body = []
                continue
            if current != "NETS":
                body.append(line)
            elif " met5 " in line:
                met5_routes += 1
    for key in ("DESIGN", "DIEAREA", "UNITS"):
        if key not in header:
            sys.exit("views_lef_check: %s has no %s statement" % (path, key))
    for key in ("PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        if key not in sections:
            sys.exit("views_lef_check: %s has no %s section" % (path, key))

    design = {"name": header["DESIGN"].split()[1], "units": int(header["UNITS"].split()[3]),
              "met5_routes": met5_routes}
    die = [int(value) for value in re.findall(r"-?\d+", header["DIEAREA"])]
    if len(die) != 4:
        sys.exit("views_lef_check: the die area is not a rectangle")
    design["die"] = tuple(die)

    # Pins, each shape moved to its placement (every pin of this block is placed N)
    pins = {}
    for words in def_statements(sections["PINS"]):
        name = words[1]
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        text = " ".join(words)
        for key in ("DIRECTION", "USE"):
            found = re.search(r"\+ %s (\S+)" % key, text)
            if found:
                pin[key.lower()] = found.group(1)
        pending = []
        for part in re.split(r"\+ (?=LAYER|PLACED|FIXED|COVER|PORT|POLYGON|VIA)", text):
            found = re.match(r"LAYER (\S+) (?:\S+ \S+ )*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part)
            if found:
                pending.append((found.group(1), [int(value) for value in found.groups()[1:]]))
                continue
            found = re.match(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", part)
            if found:
                if found.group(3) != "N":
                    sys.exit("views_lef_check: pin %s is placed %s; only N is read" % (name, found.group(3)))
                x, y = int(found.group(1)), int(found.group(2))
                for layer, (x0, y0, x1, y1) in pending:
                    pin["shapes"].append((layer, (x + x0, y + y0, x + x1, y + y1)))
                pending = []
            elif part.startswith(("POLYGON", "VIA")):
                sys.exit("views_lef_check: pin %s has a %s shape, which is not read" % (name, part.split()[0]))
        if pending or not pin["shapes"]:
            sys.exit("views_lef_check: pin %s has shapes without a placement" % name)
        pins[name] = pin
    design["pins"] = pins

    # Notch: the hard placement blockage in the die's upper right corner
    hard = []
    for words in def_statements(sections["BLOCKAGES"]):
        text = " ".join(words)
        rects = [tuple(int(value) for value in rect)
                 for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            hard += [rect for rect in rects if rect[2:] == design["die"][2:]]
    if len(hard) != 1:
        sys.exit("views_lef_check: expected one hard placement blockage at the die's upper right corner, found %d"
                 % len(hard))
    design["notch"] = hard[0]

    # Supply straps on met5
    straps = {}
    for block in re.split(r"\n\s*- ", "\n" + sections["SPECIALNETS"])[1:]:
        net = block.split()[0]
        last = None
        for width, shape, x0, y0, x1, y1 in re.findall(
                r"met5 (\d+) \+ SHAPE (\S+) \( (-?\d+|\*) (-?\d+|\*) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1, half = int(x0), int(y0), int(x1), int(y1), int(width) // 2
            if shape != "STRIPE":
                sys.exit("views_lef_check: %s has a met5 %s, which is no strap" % (net, shape))
            if y0 == y1:
                last = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            elif x0 == x1:
                last = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                sys.exit("views_lef_check: %s has a diagonal met5 strap" % net)
            straps.setdefault(net, []).append(last)
    design["straps"] = straps
    return design


# LEF abstract

def read_lef(path):
    tokens = []
    with open(path) as stream:
        for line in stream:
            tokens += line.split("#")[0].replace(";", " ; ").split()
    macros = {}
    index = 0
    macro = pin = None
    in_port = in_obs = False
    layer = None

    def statement(start):
        end = tokens.index(";", start)
        return tokens[start:end], end + 1

    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            macro = {"name": tokens[index + 1], "pins": {}, "obs": [], "class": None, "size": None,
                     "origin": (0.0, 0.0), "foreign": None}
            macros[macro["name"]] = macro
            index += 2
        elif word == "PIN" and macro is not None:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][tokens[index + 1]] = pin
            index += 2
        elif word == "PORT":
            in_port = True
            layer = None
            index += 1
        elif word == "OBS":
            in_obs = True
            layer = None
            index += 1
        elif word == "END":
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if in_port or in_obs:
                in_port = in_obs = False
                index += 1
            elif pin is not None and following in macro["pins"] and macro["pins"][following] is pin:
                pin = None
                index += 2
            elif macro is not None and following == macro["name"]:
                macro = None
                index += 2
            else:
                index += 2
        elif word in ("LAYER", "RECT", "POLYGON", "DIRECTION", "USE", "CLASS", "SIZE", "ORIGIN", "FOREIGN"):
            words, index = statement(index)
            if word == "LAYER" and (in_port or in_obs):
                layer = words[1]
            elif word in ("RECT", "POLYGON"):
                values = [float(value) for value in (words[3:] if words[1] == "MASK" else words[1:])]
                shape = (word, layer, tuple(values))
                (pin["shapes"] if in_port else macro["obs"]).append(shape)
            elif word in ("DIRECTION", "USE") and pin is not None:
                pin[word.lower()] = words[1]
            elif word == "CLASS" and macro is not None and pin is None:
                macro["class"] = words[1]
            elif word == "SIZE" and macro is not None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif word == "ORIGIN" and macro is not None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif word == "FOREIGN" and macro is not None:
                macro["foreign"] = (words[1], float(words[2]), float(words[3]))
        else:
            _, index = statement(index) if ";" in tokens[index:index + 64] else (None, index + 1)
    return macros


# Geometry in database units

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(region, cover):
    """Parts of the region's rectangles outside the union of cover, as (y0, y1, x0, x1) pieces."""
    edges = sorted({y for rect in region + cover for y in (rect[1], rect[3])})
    missing = []
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((rect[0], rect[2]) for rect in cover if rect[1] <= bottom and rect[3] >= top)
        for rect in region:
            if not (rect[1] <= bottom and rect[3] >= top):
                continue
            x = rect[0]
            for x0, x1 in spans:
                if x0 > x:
                    if x0 >= rect[2]:
                        break
                    missing.append((bottom, top, x, x0))
                x = max(x, x1)
            if x < rect[2]:
                missing.append((bottom, top, x, rect[2]))
    return missing


def normalized(points):
    """A closed rectilinear outline without repeated or collinear points, counter-clockwise, from its lowest left point."""
    cycle = []
    for point in points:
        if not cycle or cycle[-1] != point:
            cycle.append(point)
    if len(cycle) > 1 and cycle[0] == cycle[-1]:
        cycle.pop()
    changed = True
    while changed and len(cycle) > 2:
        changed = False
        for index in range(len(cycle)):
            before, here, after = cycle[index - 1], cycle[index], cycle[(index + 1) % len(cycle)]
            if (before[0] == here[0] == after[0]) or (before[1] == here[1] == after[1]):
                cycle.pop(index)
                changed = True
                break
    area = sum(cycle[index - 1][0] * cycle[index][1] - cycle[index][0] * cycle[index - 1][1]
               for index in range(len(cycle)))
    if area < 0:
        cycle.reverse()
    start = cycle.index(min(cycle, key=lambda point: (point[1], point[0])))
    return cycle[start:] + cycle[:start]


def edge_of(rect, die, notch):
    if rect[0] == die[0]:
        return "west"
    if rect[2] == die[2]:
        return "east"
    if rect[1] == die[1]:
        return "south"
    if rect[3] == die[3]:
        return "north"
    if (rect[2] == notch[0] and rect[1] >= notch[1]) or (rect[3] == notch[1] and rect[0] >= notch[0]):
        return "notch"
    return "none"


# OpenROAD reads the abstract

def read_back(lef, tech_lef, work, openroad, expected_size):
    """Read the abstract into OpenROAD, with a copy of the technology LEF that has an overlap layer."""
    os.makedirs(work, exist_ok=True)
    tech = open(tech_lef).read()
    first_layer = tech.index("\nLAYER ")
    tech = tech[:first_layer] + "\nLAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n" + tech[first_layer:]
    tech_copy = os.path.join(work, "tech_with_overlap.lef")
    with open(tech_copy, "w") as stream:
        stream.write(tech)
    script = os.path.join(work, "read_lef.tcl")
    with open(script, "w") as stream:
        stream.write("read_lef %s\nread_lef %s\n" % (tech_copy, lef))
        stream.write("set master [[ord::get_db] findMaster aclr_sem]\n")
        stream.write('puts "MASTER [$master getWidth] [$master getHeight]"\n')
        stream.write("foreach box [$master getObstructions] "
                     "{ puts \"OBSTRUCTION [[$box getTechLayer] getName]\" }\n")
        stream.write('foreach term [$master getMTerms] { puts "TERM [$term getName]" }\n')
    run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True,
                         timeout=600)
    log = run.stdout + run.stderr
    with open(os.path.join(work, "read_lef.log"), "w") as stream:
        stream.write(log)
    problems = [line for line in log.splitlines() if re.search(r"\[(WARNING|ERROR)|^Error", line)]
    sizes = re.findall(r"^MASTER (\d+) (\d+)", log, re.M)
    layers = set(re.findall(r"^OBSTRUCTION (\S+)", log, re.M))
    terms = len(re.findall(r"^TERM ", log, re.M))
    if run.returncode != 0 or problems or not sizes:
        fault("OpenROAD does not read the abstract cleanly: %s" % (problems[:3] or "exit %d" % run.returncode))
    elif tuple(int(value) for value in sizes[0]) != expected_size:
        fault("OpenROAD reads the abstract as %s x %s, not %s x %s" % (sizes[0] + expected_size))
    elif "OVERLAP" not in layers or not set(OBSTRUCTION_LAYERS) <= layers:
        fault("OpenROAD reads obstructions on %s only" % sorted(layers))
    else:
        passed("OpenROAD reads the abstract: %d pins, obstructions on %s" % (terms, " ".join(sorted(layers))))


def main():
    parser = argparse.ArgumentParser(description="Check the LEF abstract and the pin table against the final DEF.")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    print("views_lef_check: reading %s" % args.definition)
    design = read_def(args.definition)
    units = design["units"]
    die = design["die"]
    notch = design["notch"]
    left, bottom = die[0], die[1]

    def database(value):
        return round(value * units)

    def placed(values):
        """A LEF rectangle in the DEF's coordinates."""
        return (database(values[0]) + left, database(values[1]) + bottom,
                database(values[2]) + left, database(values[3]) + bottom)

    print("views_lef_check: reading %s" % args.lef)
    macros = read_lef(args.lef)
    if list(macros) != [design["name"]]:
        sys.exit("views_lef_check: the abstract holds macros %s, not %s alone" % (list(macros), design["name"]))
    macro = macros[design["name"]]

    # Outline: size, class and the L of the overlap layer
    size = (database(macro["size"][0]), database(macro["size"][1])) if macro["size"] else None
    expected_size = (die[2] - die[0], die[3] - die[1])
    foreign = (design["name"], -left, -bottom)
    found = macro["foreign"] and (macro["foreign"][0], database(macro["foreign"][1]), database(macro["foreign"][2]))
    if macro["class"] != "BLOCK" or macro["origin"] != (0.0, 0.0) or size != expected_size or found != foreign:
        fault("class %s, origin %s, size %s and foreign cell %s differ from BLOCK, (0, 0), the die's %s and %s"
              % (macro["class"], macro["origin"], size, found, expected_size, foreign))
    else:
        passed("size %g x %g um, the DEF's die area, with the GDS cell %s at (%g, %g)"
               % (expected_size[0] / units, expected_size[1] / units, foreign[0], -left / units, -bottom / units))
    outlines = [shape for shape in macro["obs"] if shape[1] == "OVERLAP"]
    expected = normalized([(die[0], die[1]), (die[2], die[1]), (die[2], notch[1]), (notch[0], notch[1]),
                           (notch[0], die[3]), (die[0], die[3])])
    if len(outlines) != 1 or outlines[0][0] != "POLYGON":
        fault("the abstract has %d overlap shapes, not one polygon" % len(outlines))
    else:
        values = outlines[0][2]
        found = normalized([(database(values[index]) + left, database(values[index + 1]) + bottom)
                            for index in range(0, len(values), 2)])
        if found != expected:
            fault("the overlap polygon %s is not the die less the notch %s" % (found, expected))
        else:
            passed("outline polygon is the die area less the notch from (%g, %g)"
                   % ((notch[0] - left) / units, (notch[1] - bottom) / units))

    # Pins: names, direction, use, layers and rectangles
    lef_pins = macro["pins"]
    if set(lef_pins) != set(design["pins"]):
        fault("pins only in the DEF: %s; only in the abstract: %s"
              % (sorted(set(design["pins"]) - set(lef_pins)), sorted(set(lef_pins) - set(design["pins"]))))
    differing = []
    for name in sorted(set(lef_pins) & set(design["pins"])):
        want = design["pins"][name]
        have = lef_pins[name]
        shapes = sorted((layer, placed(values)) for kind, layer, values in have["shapes"] if kind == "RECT")
        if any(kind != "RECT" for kind, _, _ in have["shapes"]):
            differing.append("%s has a polygon" % name)
        elif (have["direction"], have["use"]) != (want["direction"], want["use"]):
            differing.append("%s is %s %s, not %s %s" % (name, have["direction"], have["use"], want["direction"],
                                                          want["use"]))
        elif shapes != sorted(want["shapes"]):
            differing.append("%s has %s, not %s" % (name, shapes[:2], sorted(want["shapes"])[:2]))
    if differing:
        fault("%d pins differ from the DEF, such as %s" % (len(differing), "; ".join(differing[:3])))
    else:
        passed("%d pins equal the DEF's in direction, use, layer and rectangle" % len(lef_pins))

    # Supply pins: every met5 strap of the DEF, nothing else
    for net in ("vccd1", "vssd1"):
        have = sorted(placed(values) for kind, layer, values in lef_pins.get(net, {"shapes": []})["shapes"]
                      if layer == "met5")
        want = sorted(design["straps"].get(net, []))
        if not want or have != want:
            fault("%s has %d met5 shapes in the abstract and %d straps in the DEF, or they differ"
                  % (net, len(have), len(want)))
        else:
            passed("%s: %d met5 straps, as in the DEF" % (net, len(want)))
    if design["met5_routes"]:
        fault("%d signal routes use met5, which the abstract leaves open" % design["met5_routes"])

    # Obstructions: over the L on li1 to met4, never in the notch or on a pin, open only next to pins
    region = [(die[0], die[1], die[2], notch[1]), (die[0], notch[1], notch[0], die[3])]
    other = sorted({shape[1] for shape in macro["obs"]} - set(OBSTRUCTION_LAYERS) - {"OVERLAP"})
    if other:
        fault("obstructions on %s, which the abstract must leave open" % " ".join(other))
    reach = database(OPENING_REACH_UM)
    for layer in OBSTRUCTION_LAYERS:
        shapes = [shape for shape in macro["obs"] if shape[1] == layer]
        if any(kind != "RECT" for kind, _, _ in shapes):
            fault("%s obstruction has polygons, which this check does not read" % layer)
            continue
        rects = [placed(values) for _, _, values in shapes]
        pins_here = [rect for pin in design["pins"].values() for pin_layer, rect in pin["shapes"]
                     if pin_layer == layer]
        outside = [rect for rect in rects if uncovered([rect], region)]
        in_notch = [rect for rect in rects if overlaps(rect, notch)]
        on_pins = [rect for rect in rects if any(overlaps(rect, pin) for pin in pins_here)]
        grown = [(x0 - reach, y0 - reach, x1 + reach, y1 + reach) for x0, y0, x1, y1 in pins_here]
        open_far = uncovered(region, rects + grown)
        if not rects:
            fault("no obstruction on %s" % layer)
        elif outside or in_notch or on_pins or open_far:
            fault("%s obstruction: %d rectangles outside the L, %d in the notch, %d on pins, %d openings "
                  "away from pins, such as %s"
                  % (layer, len(outside), len(in_notch), len(on_pins), len(open_far),
                     (outside + in_notch + on_pins + open_far)[:1]))
        else:
            passed("%s obstruction covers the L in %d rectangles, open only within %g um of its %d pins"
                   % (layer, len(rects), OPENING_REACH_UM, len(pins_here)))

    # Pin table against the DEF
    with open(args.pins, newline="") as stream:
        rows = list(csv.reader(stream))
    if rows[:1] != [["pin", "direction", "edge", "layer", "x0_um", "y0_um", "x1_um", "y1_um"]]:
        fault("the pin table's header is %s" % rows[:1])
    else:
        table = sorted((row[0], row[1], row[2], row[3], placed([float(value) for value in row[4:8]]))
                       for row in rows[1:])
        want = sorted((name, pin["direction"].lower(), edge_of(rect, die, notch), layer, rect)
                      for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                      for layer, rect in pin["shapes"])
        counts = {}
        for row in want:
            counts[row[2]] = counts.get(row[2], 0) + 1
        if table != want:
            wrong = sorted(set(table) ^ set(want))
            fault("the pin table differs from the DEF in %d rows, such as %s" % (len(wrong), wrong[:2]))
        elif "none" in counts:
            fault("%d pins lie on no edge of the outline" % counts["none"])
        else:
            passed("pin table equals the DEF's %d signal pins (%s)"
                   % (len(want), ", ".join("%s %d" % item for item in sorted(counts.items()))))

    read_back(args.lef, args.tech_lef, args.work, args.openroad, expected_size)

    if faults:
        print("views_lef_check: %d faults" % len(faults))
        sys.exit(1)
    print("views_lef_check: all passed")


if __name__ == "__main__":
    main()
