#!/usr/bin/env python3
"""Spare groups: where to put them on a routed layout, and how far every logic cell is from one."""

import argparse
import re
import sys
import textwrap

FILL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")

# Units that every release so far has changed, or whose control is the likeliest to need a fix; each gets a
# group at the logic cell nearest its centroid, ahead of the groups that cover the rest
ANCHOR_UNITS = ["u_ring.", "u_regs.", "u_seq.", "u_accum.", "u_mapper."]


def read_lef_sizes(paths, inputs=None):
    """Cell sizes, and each cell's signal input pins where a dictionary is given for them"""
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "INPUT" and inputs is not None:
                    inputs.setdefault(macro, set()).add(pin)
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND") and inputs is not None:
                    inputs.get(macro, set()).discard(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


class Layout:
    def __init__(self, path, sizes):
        self.cells = []
        self.rows = []
        self.dbu = 1000
        self.nets = {}
        section = None
        net = None
        connections = False
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    self.rows.append((int(words[3]) / self.dbu, int(words[4]) / self.dbu, int(words[7]),
                                      int(words[11]) / self.dbu))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                elif line.startswith("END "):
                    section = None
                elif section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     line)
                    if not match:
                        continue
                    name = match.group(1).replace("\\", "")
                    master = match.group(2)
                    if master not in sizes:
                        raise SystemExit(f"spare groups: no LEF size for {master}")
                    width, height = sizes[master]
                    x = int(match.group(3)) / self.dbu
                    y = int(match.group(4)) / self.dbu
                    self.cells.append((name, master, x, y, width, height))
                elif section == "nets":
                    if line.lstrip().startswith("- "):
                        net = line.split()[1].replace("\\", "")
                        self.nets[net] = []
                        connections = True
                    if net is not None and connections:
                        # Connections come first; wiring follows the first '+'
                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                            if inst != "PIN":
                                self.nets[net].append((inst.replace("\\", ""), pin))
                        if "+" in line:
                            connections = False
                    if line.rstrip().endswith(";"):
                        net = None

    def logic_cells(self):
        """Placed standard cells of the logic: no fill, decap, tap, macro or spare"""
        for name, master, x, y, width, height in self.cells:
            if FILL.search(master) or "sram" in master or SPARE.match(name):
                continue
            yield name, x + width / 2, y + height / 2

    def spare_groups(self):
        groups = {}
        for name, master, x, y, width, height in self.cells:
            match = SPARE.match(name)
            if match:
                groups.setdefault(int(match.group(1)), []).append((name, master, x, y, width, height))
        return groups


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def group_centre(members):
    x0 = min(m[2] for m in members)
    y0 = min(m[3] for m in members)
    x1 = max(m[2] + m[4] for m in members)
    y1 = max(m[3] + m[5] for m in members)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


# Plan

def macro_pin_points(layout_path, lef_paths, names):
    """Centres of the named pins, or with "*" of every signal pin, of every macro instance (class BLOCK) in the DEF"""
    shapes = {}
    blocks = {}
    signal = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks[macro] = None
                elif words[0] == "SIZE" and macro in blocks:
                    blocks[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro in blocks:
                    pin = words[1]
                    if "*" in names:
                        signal.setdefault(macro, []).append(pin)
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND") and macro in signal:
                    signal[macro] = [name for name in signal[macro] if name != pin]
                elif words[0] == "RECT" and pin and (pin in names or "*" in names) and (macro, pin) not in shapes:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    shapes[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    points = []
    dbu = 1000
    with open(layout_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            match = re.match(r"\s*-\s+\S+\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not match or match.group(1) not in blocks:
                continue
            master = match.group(1)
            width, height = blocks[master]
            x, y, orient = int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4)
            for name in (signal.get(master, []) if "*" in names else names):
                if (master, name) not in shapes:
                    raise SystemExit(f"spare groups: macro {master} has no pin {name}")
                px, py = shapes[(master, name)]
                if orient in ("S", "FN"):
                    px = width - px
                if orient in ("S", "FS"):
                    py = height - py
                if orient not in ("N", "S", "FN", "FS"):
                    raise SystemExit(f"spare groups: macro orientation {orient} is not handled")
                points.append((x + px, y + py))
    if not points:
        raise SystemExit("spare groups: no macro pin to cover")
    return points


def occupancy(layout):
    """Occupied spans of every row, by row height: cells other than fill and decap, and macros"""
    spans = {}
    for name, master, x, y, width, height in layout.cells:
        if FILL.search(master) and "tapvpwrvgnd" not in master:
            continue
        for row_x, row_y, sites, step in layout.rows:
            if y <= row_y < y + height - 1e-6:
                spans.setdefault(round(row_y, 3), []).append((x, x + width))
    return spans


def free_sites(layout, spans, box):
    """Sites in a box that only fill, decap or nothing occupy"""
    x0, y0, x1, y1 = box
    free = 0.0
    for row_x, row_y, sites, step in layout.rows:
        if row_y < y0 or row_y > y1:
            continue
        start = max(x0, row_x)
        end = min(x1, row_x + sites * step)
        if end <= start:
            continue
        taken = sum(max(0.0, min(end, b) - max(start, a)) for a, b in spans.get(round(row_y, 3), ()))
        free += (end - start - taken) / step
    return free


def plan(args):
    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.layout, sizes)
    if layout.spare_groups():
        raise SystemExit("spare groups: the start layout already holds spare cells")
    cells = list(layout.logic_cells())
    print(f"plan: {len(cells)} logic cells in {args.layout}")

    # Points to cover: 10 um bins that hold logic cells, or with --cover-rows every bin whose centre lies on a row,
    # so that cells that the clock tree and repairs add later, wherever they land, are covered too
    bin_size = 10.0
    bins = {(int(x // bin_size), int(y // bin_size)) for _, x, y in cells}
    if args.cover_pins:
        # The clock tree puts a leaf buffer and its pads at each SRAM clock pin, away from the logic
        pins = macro_pin_points(args.layout, args.lef, args.cover_pins.split(","))
        print(f"plan: {len(pins)} macro pins to cover ({args.cover_pins})")
        bins |= {(int(x // bin_size), int(y // bin_size)) for x, y in pins}
    if args.cover_rows:
        row_bins = set()
        row_height = 2.72
        for row_x, row_y, sites, step in layout.rows:
            first = int(row_x // bin_size)
            last = int((row_x + sites * step) // bin_size)
            for j in range(int(row_y // bin_size), int((row_y + row_height) // bin_size) + 1):
                for i in range(first, last + 1):
                    if row_x <= (i + 0.5) * bin_size <= row_x + sites * step:
                        row_bins.add((i, j))
        print(f"plan: {len(bins)} bins hold logic cells, {len(row_bins)} bins lie on rows")
        bins |= row_bins
    bins = sorted(bins)
    points = [((i + 0.5) * bin_size, (j + 0.5) * bin_size) for i, j in bins]

    # Places with room for a group: logic bins on a coarser grid with enough free sites around them
    spans = occupancy(layout)
    half_width, half_height = args.window
    step = args.candidate_step
    coarse = sorted({(round(x // step * step + step / 2, 2), round(y // step * step + step / 2, 2))
                     for x, y in points})
    candidates = [c for c in coarse
                  if free_sites(layout, spans, (c[0] - half_width, c[1] - half_height,
                                                c[0] + half_width, c[1] + half_height)) >= args.room]
    print(f"plan: {len(candidates)} of {len(coarse)} places have room for a group")

    # Bins that each place covers, as bit masks
    reach = args.radius - bin_size / 2
    masks = []
    for c in candidates:
        mask = 0
        for index, p in enumerate(points):
            if manhattan(p, c) <= reach:
                mask |= 1 << index
        masks.append(mask)

    # Anchor groups at the place nearest the logic cell that lies nearest each named unit's centroid
    chosen = []
    kinds = []
    for prefix in ANCHOR_UNITS:
        members = [(x, y) for name, x, y in cells if name.startswith(prefix)]
        if not members:
            raise SystemExit(f"spare groups: no cell of unit {prefix}")
        mean = (sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members))
        middle = min(members, key=lambda p: manhattan(p, mean))
        chosen.append(min(range(len(candidates)), key=lambda j: (manhattan(candidates[j], middle), j)))
        kinds.append(prefix.rstrip("."))

    # Cover the rest greedily: each next group where it covers most of what is left
    uncovered = (1 << len(points)) - 1
    for j in chosen:
        uncovered &= ~masks[j]
    while uncovered and len(chosen) < args.max_groups:
        best = max(range(len(candidates)), key=lambda j: (bin(masks[j] & uncovered).count("1"), -j))
        if not masks[best] & uncovered:
            raise SystemExit("spare groups: no place covers the bins that are left")
        chosen.append(best)
        kinds.append("cover")
        uncovered &= ~masks[best]
    if uncovered:
        raise SystemExit(f"spare groups: {bin(uncovered).count('1')} bins left beyond {args.radius:g} um "
                         f"with {args.max_groups} groups")

    # Drop cover groups that the others make redundant, the latest first
    everything = (1 << len(points)) - 1
    for at in range(len(chosen) - 1, len(ANCHOR_UNITS) - 1, -1):
        others = 0
        for k, j in enumerate(chosen):
            if k != at:
                others |= masks[j]
        if others == everything:
            del chosen[at]
            del kinds[at]
    targets = [candidates[j] for j in chosen]
    with open(args.plan, "w") as out:
        out.write("# Spare group targets, written by scripts/spare_groups.py plan; do not edit\n")
        out.write("set spare_targets {\n")
        for index, ((x, y), kind) in enumerate(zip(targets, kinds)):
            out.write(f"  {{{index:02d} {x:.2f} {y:.2f} {kind}}}\n")
        out.write("}\n")
    worst = max(min(manhattan((x, y), t) for t in targets) for _, x, y in cells)
    print(f"plan: {len(targets)} targets in {args.plan}, every logic cell within {worst:.0f} um of one")


# Measure

def measure(args):
    inputs = {}
    sizes = read_lef_sizes(args.lef, inputs)
    layout = Layout(args.layout, sizes)
    groups = layout.spare_groups()
    cells = list(layout.logic_cells())
    print(f"spare distance: {len(cells)} logic cells and {len(groups)} spare groups in {args.layout}")
    if not groups:
        print("spare distance: FAIL, the layout holds no spare group")
        return 1
    failures = []

    # Contents and ties of every group
    expected = sorted(args.contents.split(","))
    driver_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            driver_of.setdefault(inst, {})[pin] = net
    for number, members in sorted(groups.items()):
        masters = sorted(re.sub(r"^sky130_fd_sc_hd__", "", m[1]) for m in members)
        if masters != expected:
            failures.append(f"group {number:02d} holds {' '.join(masters)}")
        tie = [m[0] for m in members if m[1].endswith("__conb_1")]
        if len(tie) != 1:
            failures.append(f"group {number:02d} has {len(tie)} tie cells")
            continue
        tie_nets = {driver_of.get(tie[0], {}).get(pin) for pin in ("HI", "LO")} - {None}
        for name, master, *_ in members:
            if name == tie[0]:
                continue
            pins = driver_of.get(name, {})
            for pin in sorted(inputs.get(master, set()) - set(pins)):
                failures.append(f"{name}/{pin} is open")
            for pin, net in pins.items():
                if pin in ("X", "Y", "Q", "Q_N"):
                    others = [p for p in layout.nets[net] if p[0] != name]
                    if others:
                        failures.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
                elif net not in tie_nets:
                    failures.append(f"{name}/{pin} is on {net}, not on its group's tie cell")
        for net in sorted(tie_nets):
            for inst, pin in layout.nets[net]:
                if not inst.startswith(f"spare_g{number:02d}_"):
                    failures.append(f"tie net {net} reaches {inst}/{pin} outside its group")

    # Distance of every logic cell to the nearest group centre
    centres = {number: group_centre(members) for number, members in groups.items()}
    worst = (0.0, None, None)
    total = 0.0
    nearest_count = {number: 0 for number in centres}
    for name, x, y in cells:
        number, distance = min(((n, manhattan((x, y), c)) for n, c in centres.items()), key=lambda e: e[1])
        nearest_count[number] += 1
        total += distance
        if distance > worst[0]:
            worst = (distance, name, number)
    mean = total / len(cells)
    over = sum(1 for name, x, y in cells if min(manhattan((x, y), c) for c in centres.values()) > args.limit)
    print(f"spare distance: farthest logic cell {worst[1]} is {worst[0]:.1f} um from group {worst[2]:02d}"
          f" (Manhattan, cell centre to group centre); mean {mean:.1f} um; {over} cells over {args.limit:g} um")
    if over:
        failures.append(f"{over} logic cells are farther than {args.limit:g} um from every group")

    if args.table:
        write_table(args, layout, groups, centres, nearest_count, worst, mean)
    for failure in failures[:20]:
        print(f"spare distance: {failure}")
    if failures:
        print(f"spare distance: FAIL, {len(failures)} findings")
        return 1
    print(f"spare distance: PASS, {len(groups)} groups of {len(expected)} cells")
    return 0


def unit_near(layout, centre):
    """The unit that owns most logic cells within 60 um of a point; buffers and clock cells of the top level
    count only where no unit has a cell there"""
    counts = {}
    for name, x, y in layout.logic_cells():
        if manhattan((x, y), centre) <= 60.0 and "." in name:
            unit = name.split(".")[0]
            counts[unit] = counts.get(unit, 0) + 1
    if not counts:
        return "top level"
    return max(sorted(counts), key=lambda unit: counts[unit])


def write_table(args, layout, groups, centres, nearest_count, worst, mean):
    with open(args.table, "w") as out:
        title = f"aclr_sem spare groups, revision {args.revision}"
        out.write(f".. Generated by scripts/spare_groups.py measure from {args.source}; do not edit.\n\n")
        out.write("=" * len(title) + "\n" + title + "\n" + "=" * len(title) + "\n\n")
        text = (f"The release {args.release} layout of revision {args.revision} holds {len(groups)} spare groups. "
                f"Each group's cells lie in the box given below (um, lower left and upper right). The unit "
                f"named is the one with most logic cells within 60 um of the group's centre, not counting the "
                f"buffers and clock cells of the top level. Every logic "
                f"cell is at most {worst[0]:.1f} um from a group's centre (Manhattan distance, {mean:.1f} um on "
                f"average), and the last column counts the logic cells for which the group is the nearest.")
        out.write(textwrap.fill(text, width=78) + "\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        for header in ("Group", "Box (um)", "Nearby unit", "Nearest for"):
            out.write(f"   {'*' if header == 'Group' else ' '} - {header}\n")
        for number in sorted(groups):
            members = groups[number]
            x0 = min(m[2] for m in members)
            y0 = min(m[3] for m in members)
            x1 = max(m[2] + m[4] for m in members)
            y1 = max(m[3] + m[5] for m in members)
            out.write(f"   * - ``spare_g{number:02d}``\n")
            out.write(f"     - ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})\n")
            unit = unit_near(layout, centres[number])
            out.write(f"     - {unit if unit == 'top level' else '``' + unit + '``'}\n")
            out.write(f"     - {nearest_count[number]}\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan")
    plan_parser.add_argument("layout")
    plan_parser.add_argument("--lef", nargs="+", required=True)
    plan_parser.add_argument("--radius", type=float, required=True)
    plan_parser.add_argument("--max-groups", type=int, default=80)
    plan_parser.add_argument("--candidate-step", type=float, default=20.0)
    plan_parser.add_argument("--window", type=float, nargs=2, default=(20.0, 8.2))
    plan_parser.add_argument("--room", type=float, default=150.0)
    plan_parser.add_argument("--cover-pins", help="comma-separated pins of every macro to cover, such as clk0,clk1, "
                             "or * for every signal pin")
    plan_parser.add_argument("--cover-rows", action="store_true",
                             help="cover every 10 um bin on a row, not only the bins that hold logic cells")
    plan_parser.add_argument("--plan", required=True)
    measure_parser = commands.add_parser("measure")
    measure_parser.add_argument("layout")
    measure_parser.add_argument("--lef", nargs="+", required=True)
    measure_parser.add_argument("--limit", type=float, default=250.0)
    measure_parser.add_argument("--contents", required=True)
    measure_parser.add_argument("--table")
    measure_parser.add_argument("--source", default="the final DEF")
    measure_parser.add_argument("--release", default="1.3")
    measure_parser.add_argument("--revision", default="A")
    args = parser.parse_args()
    if args.command == "plan":
        plan(args)
        return 0
    return measure(args)


if __name__ == "__main__":
    sys.exit(main())
