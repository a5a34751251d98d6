#!/usr/bin/env python3
"""Utilization over the L outline, from a DEF and the LEF sizes of its masters."""

import argparse
import os
import re
import sys
from pathlib import Path

FILL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_")


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
            kind = re.search(r"CLASS\s+(\w+)", body)
            classes[name] = kind.group(1) if kind else ""
    return sizes, classes


def limits_from_settings(path, revision):
    text = Path(path).read_text()

    # Revision B's limits stand in its own block of the settings, after revision A's
    if revision != "A":
        block = text.find('if {$flow_revision eq "%s"} {' % revision)
        if block < 0:
            sys.exit(f"utilization: {path} has no settings for revision {revision}")
        text = text[block:]
    match = re.search(r"set utilization_limits \{([\d.]+) ([\d.]+)\}", text)
    if match is None:
        sys.exit(f"utilization: {path} has no utilization limits for revision {revision}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--revision", default=os.environ.get("FLOW_REVISION", "A"))
    args = parser.parse_args()

    print(f"utilization: reading {args.def_file}", flush=True)
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sites = {}
    for name, width, height in re.findall(r"^\s*SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", "\n".join(
            Path(lef).read_text() for lef in args.lefs), flags=re.S | re.M):
        sites.setdefault(name, (float(width), float(height)))

    # The L is the core, the rows' bounding box, less the notch, which a hard placement blockage covers
    rows = [tuple(map(int, row)) for row in re.findall(
        r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.M) for row in [row[1:]]]
    core_left = min(x for x, y, count, _, step, _ in rows)
    core_bottom = min(y for x, y, count, _, step, _ in rows)
    core_right = max(x + count * step for x, y, count, _, step, _ in rows)
    core_top = max(y for x, y, count, _, step, _ in rows)
    row_height = sites[re.search(r"^ROW \S+ (\S+)", text, flags=re.M).group(1)][1] * units
    core_top += row_height
    notch = None
    blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""
    for body in re.findall(r"- PLACEMENT(.*?);", blockages, flags=re.S):
        if "SOFT" in body or "PARTIAL" in body:
            continue
        x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", body)[-4:])
        if x1 >= core_right and y1 >= core_top:
            notch = (max(x0, core_left), max(y0, core_bottom))
    if notch is None:
        sys.exit("utilization: no notch blockage in the DEF")
    l_area = ((core_right - core_left) * (core_top - core_bottom)
              - (core_right - notch[0]) * (core_top - notch[1])) / units ** 2

    sizes, classes = lef_sizes(args.lefs)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cell_area = macro_area = fill_area = tap_area = 0.0
    counts = {"cells": 0, "macros": 0, "fill": 0, "taps": 0}
    for master in re.findall(r"^\s*- \S+ (\S+)", components, flags=re.M):
        area = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += area
            counts["macros"] += 1
        elif master.startswith("sky130_fd_sc_hd__tapvpwrvgnd_"):
            tap_area += area
            counts["taps"] += 1
        elif FILL.match(master):
            fill_area += area
            counts["fill"] += 1
        else:
            cell_area += area
            counts["cells"] += 1

    low, high = limits_from_settings(args.settings, args.revision)
    utilization = (cell_area + macro_area) / l_area
    with_taps = (cell_area + macro_area + tap_area) / l_area
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    lines = [
        f"l_area_um2\t{l_area:.0f}",
        f"cells\t{counts['cells']}",
        f"cell_area_um2\t{cell_area:.0f}",
        f"macro_area_um2\t{macro_area:.0f}",
        f"tap_area_um2\t{tap_area:.0f}",
        f"fill_area_um2\t{fill_area:.0f}",
        f"utilization_pct\t{100 * utilization:.1f}",
        f"utilization_with_taps_pct\t{100 * with_taps:.1f}",
        f"{verdict} utilization {100 * utilization:.1f}% against {100 * low:.0f} to {100 * high:.0f}%",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
