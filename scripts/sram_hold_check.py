#!/usr/bin/env python3
"""SRAM read hold check: each register that captures an SRAM's read data takes them before they change.

Read data change just after the SRAM's rising clock edge. A capture register's latest clock arrival may therefore
trail the SRAM clock pin's earliest arrival by at most the SRAM's output hold, less the register's library hold
time and the hold uncertainty. The kit's SRAM model has no rising-edge arc, so the output hold defaults to none.
The input is the table that scripts/sram_hold_timing.tcl writes, one corner a file.
"""

import argparse
import sys

HEADER = ["corner", "macro_pin", "macro_clock_pin", "endpoint", "capture_clock_pin", "macro_clock_early_ns",
          "capture_clock_late_ns", "library_hold_ns"]


def read_table(path, faults):
    rows = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != HEADER:
                raise ValueError("unexpected header %s" % header)
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(HEADER):
                    raise ValueError("line %d has %d fields" % (number, len(fields)))
                early, late, hold = (float(field) for field in fields[5:8])
                if not (0.0 < early < 20.0 and 0.0 < late < 20.0 and -1.0 < hold < 1.0):
                    raise ValueError("line %d: arrival or hold time out of range" % number)
                rows.append(fields[:5] + [early, late, hold])
    except (OSError, ValueError) as error:
        faults.append("cannot read %s: %s" % (path, error))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="sram_holds.tsv of scripts/sram_hold_timing.tcl, one per corner")
    parser.add_argument("--output-hold", type=float, default=0.0, help="SRAM output hold after the rising edge, ns")
    parser.add_argument("--uncertainty", type=float, default=0.05, help="hold uncertainty, ns")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], help="corners that must all be timed")
    parser.add_argument("--macros", type=int, default=8, help="SRAM instances whose reads must all be timed")
    parser.add_argument("--out")
    args = parser.parse_args()

    # Read every corner's table
    faults = []
    rows = []
    for path in args.tables:
        print("sram-hold-check: reading %s" % path, flush=True)
        rows += read_table(path, faults)

    # Spare of each path over the limit
    worst = {}
    failing = []
    for corner, pin, clock_pin, endpoint, capture_pin, early, late, hold in rows:
        trail = late - early
        limit = args.output_hold - hold - args.uncertainty
        spare = limit - trail
        macro = pin.split("/")[0]
        key = (corner, macro)
        if key not in worst or spare < worst[key][0]:
            worst[key] = (spare, trail, limit, pin, endpoint)
        if spare < 0:
            failing.append((spare, corner, pin, endpoint))

    # Coverage of corners and macros
    lines = []
    if not faults:
        corners = sorted({key[0] for key in worst})
        if sorted(args.corners) != corners:
            faults.append("corners timed %s, not %s" % (corners, sorted(args.corners)))
        for corner in args.corners:
            macros = {key[1] for key in worst if key[0] == corner}
            if len(macros) != args.macros:
                faults.append("read paths from %d SRAMs at %s, not %d" % (len(macros), corner, args.macros))
        lines.append("paths\t%d" % len(rows))
        lines.append("output_hold_ns\t%.3f\tuncertainty_ns\t%.3f" % (args.output_hold, args.uncertainty))
        lines.append("corner\tmacro\tworst_spare_ns\ttrail_ns\tlimit_ns\tpin\tendpoint")
        for corner, macro in sorted(worst):
            spare, trail, limit, pin, endpoint = worst[(corner, macro)]
            lines.append("%s\t%s\t%+.3f\t%+.3f\t%+.3f\t%s\t%s" % (corner, macro, spare, trail, limit, pin, endpoint))
        for corner in args.corners:
            spares = [value[0] for key, value in worst.items() if key[0] == corner]
            if spares:
                lines.append("least spare at %s: %+.3f ns" % (corner, min(spares)))

    # Verdict
    if faults:
        verdict = "sram-hold-check: FAIL: " + "; ".join(faults)
    elif failing:
        verdict = "sram-hold-check: FAIL: %d of %d paths capture after the read data change, worst %+.3f ns" % (
            len(failing), len(rows), min(failing)[0])
    else:
        verdict = "sram-hold-check: PASS: %d paths, least spare %+.3f ns" % (
            len(rows), min(value[0] for value in worst.values()))
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 0 if verdict.startswith("sram-hold-check: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
