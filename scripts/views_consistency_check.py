#!/usr/bin/env python3
# Check of the GDS, netlist and parasitics against the abstract and the timing models

import argparse
import filecmp
import os
import re
import sys

import klayout.db as db

# The kit's outline layer (prBoundary), which the GDS writer draws as the full bounding box
BOUNDARY_LAYER = (235, 4)

faults = 0


def report(good, message):
    global faults
    if not good:
        faults += 1
    print("views_consistency_check: %s %s" % ("PASS" if good else "FAIL", message))


def read_abstract(path):
    """Direction of each pin, the size, the foreign cell's offset and the notch corner of the abstract, in um."""
    with open(path) as stream:
        text = stream.read()
    pins = dict(re.findall(r"^  PIN (\S+)\n    DIRECTION (\w+) ;", text, re.M))
    size = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()]
    foreign = re.search(r"FOREIGN (\S+) (\S+) (\S+) ;", text).groups()
    points = [float(value) for value in re.search(r"LAYER OVERLAP ;\s*POLYGON ([^;]*);", text).group(1).split()]
    return pins, size, (foreign[0], float(foreign[1]), float(foreign[2])), points[6:8]


def netlist_ports(path):
    with open(path) as stream:
        head = stream.read(200000)
    start = head.find("module aclr_sem ")
    end = head.find(");", start)
    ports = {}
    for kind, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;",
                                           head[end:], re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = kind
        else:
            ports[name] = kind
    return ports


def liberty_pins(path):
    """Cells, pin directions, and the clock insertion delays (early, late) at the least input slew of a model."""
    with open(path) as stream:
        text = stream.read()
    cells = re.findall(r"^\s*cell\s*\(\"?([^\")]+)\"?\)", text, re.M)
    pins = dict(re.findall(r"pin\(\"?([^\")]+)\"?\)\s*\{\s*direction\s*:\s*(\w+)\s*;", text))
    insertion = {}
    for pin, body in re.findall(r"pin\(\"?([^\")]+)\"?\)\s*\{(.*?)\n    \}", text, re.S):
        for kind in ("min", "max"):
            found = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([0-9.]+)"
                              % kind, body)
            if found:
                insertion.setdefault(pin, {})[kind] = float(found.group(1))
    return cells, pins, insertion


def spef_header(path):
    """Design name, ports with their directions, and the number of nets of a SPEF."""
    design = None
    ports = {}
    nets = 0
    in_ports = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*PORTS"):
                in_ports = True
            elif line.startswith("*D_NET"):
                in_ports = False
                nets += 1
            elif in_ports and re.match(r"\*[A-Z]", line):
                in_ports = False
            elif in_ports and line.strip():
                words = line.split()
                ports[words[0]] = words[1]
    return design, ports, nets


def main():
    parser = argparse.ArgumentParser(description="Check the GDS, netlist and parasitics against the other views.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--final", required=True, help="folder of the final layout")
    parser.add_argument("--corners", required=True, help="pairs of flow and library corner, as slow:ss_100C_1v60")
    args = parser.parse_args()
    view = lambda name: os.path.join(args.handoff, name)
    for name in ["aclr_sem.gds", "aclr_sem.v", "aclr_sem.lef"]:
        if not os.path.isfile(view(name)):
            sys.exit("views_consistency_check: %s is missing" % view(name))

    pins, size, foreign, notch = read_abstract(view("aclr_sem.lef"))
    signal = {name: direction.lower() for name, direction in pins.items() if name not in ("vccd1", "vssd1")}

    # Netlist: the abstract's signal pins as ports, with their directions
    ports = netlist_ports(view("aclr_sem.v"))
    report(ports == signal and len(ports) > 0,
           "netlist has %d ports, the abstract %d signal pins%s"
           % (len(ports), len(signal), "" if ports == signal else ", differing in %s"
              % sorted(set(ports.items()) ^ set(signal.items()))[:3]))

    # Timing models: one cell, with the netlist's ports and the insertion delay of each clock of the constraints
    with open(view("aclr_sem.func.sdc")) as stream:
        clocks = re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", stream.read(), re.M)
    for pair in args.corners.split():
        corner = pair.split(":")[1]
        cells, model_pins, insertion = liberty_pins(view("aclr_sem.%s.lib" % corner))
        report(cells == ["aclr_sem"] and model_pins == ports,
               "%s model holds cells %s with %d pins%s"
               % (corner, cells, len(model_pins), "" if model_pins == ports else ", differing from the netlist in %s"
                  % sorted(set(model_pins.items()) ^ set(ports.items()))[:3]))
        complete = sorted(insertion) == sorted(clocks) and all(len(delays) == 2 for delays in insertion.values())
        report(complete, "%s model gives the clock insertion delay (ns, early to late) of %s"
               % (corner, ", ".join("%s %.3f to %.3f" % (pin, delays.get("min", 0), delays.get("max", 0))
                                    for pin, delays in sorted(insertion.items())) or "no clock"))

    # Parasitics: the design, its ports and a net count shared by the corners
    counts = {}
    spef_direction = {"input": "I", "output": "O", "inout": "B"}
    for pair in args.corners.split():
        corner = pair.split(":")[1]
        design, spef_ports, nets = spef_header(view("aclr_sem.%s.spef" % corner))
        want = {name: spef_direction[kind] for name, kind in ports.items()}
        counts[corner] = nets
        report(design == "aclr_sem" and spef_ports == want and nets > 0,
               "%s parasitics of %s: %d ports, %d nets%s"
               % (corner, design, len(spef_ports), nets, "" if spef_ports == want else ", ports differing in %s"
                  % sorted(set(spef_ports.items()) ^ set(want.items()))[:3]))
    report(len(set(counts.values())) == 1, "net counts by corner: %s" % counts)

    # GDS: the final layout, one top cell inside the outline, a label for every pin, nothing in the notch
    same = filecmp.cmp(view("aclr_sem.gds"), os.path.join(args.final, "aclr_sem.gds"), shallow=False)
    report(same, "GDS is %s the final layout's" % ("a copy of" if same else "not"))
    layout = db.Layout()
    layout.read(view("aclr_sem.gds"))
    tops = layout.top_cells()
    top = layout.cell(foreign[0])
    boundary = layout.find_layer(*BOUNDARY_LAYER)
    boxes = [shape.bbox() for shape in top.shapes(boundary).each()] if top and boundary is not None else []
    if len(tops) != 1 or top is None or len(boxes) != 1:
        report(False, "GDS has top cells %s and %d outline boxes, not %s with one"
               % ([cell.name for cell in tops], len(boxes), foreign[0]))
    else:
        # The abstract's frame in the GDS cell: its origin lies at minus the foreign cell's offset
        scale = lambda value: round(value / layout.dbu)
        shift = db.Trans(scale(-foreign[1]), scale(-foreign[2]))
        outline = shift * db.Box(0, 0, scale(size[0]), scale(size[1]))
        report(boxes[0] == outline and outline.contains(top.bbox().p1) and outline.contains(top.bbox().p2),
               "GDS outline %s is the abstract's placed by its foreign offset, and holds the layout %s"
               % (boxes[0], top.bbox()))
        labels = {shape.text_string for index in layout.layer_indexes()
                  for shape in top.shapes(index).each(db.Shapes.STexts)}
        missing = sorted(set(pins) - labels)
        report(not missing, "GDS labels %d of the %d pins%s"
               % (len(pins) - len(missing), len(pins), ", not %s" % missing[:3] if missing else ""))
        inside = (shift * db.Box(scale(notch[0]), scale(notch[1]), scale(size[0]), scale(size[1]))).enlarged(-1, -1)
        found = {}
        for index in layout.layer_indexes():
            if index == boundary:
                continue
            shapes = db.RecursiveShapeIterator(layout, top, index, inside, True)
            if not shapes.at_end():
                found[str(layout.get_info(index))] = str(shapes.shape().bbox().transformed(shapes.trans()))
        report(not found, "GDS notch %s holds %s" % (inside, found if found else "no shape"))

    if faults:
        print("views_consistency_check: %d faults" % faults)
        sys.exit(1)
    print("views_consistency_check: all passed")


if __name__ == "__main__":
    main()
