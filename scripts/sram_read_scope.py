#!/usr/bin/env python3
"""SRAM read allowance of released layouts, and the fastest clk at which each keeps it."""

import argparse
import sys


def read_table(path, allowance, margin):
    spares = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["macro_pin", "endpoint", "slack_ns", "read_delay_ns"]:
            raise ValueError("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError("%s: line %d has %d fields" % (path, number, len(fields)))
            slack, delay = float(fields[2]), float(fields[3])
            if not 0.0 < delay < allowance:
                raise ValueError("%s: line %d: read delay %.3f ns outside 0..%.1f ns" % (path, number, delay, allowance))
            spares[(fields[0], fields[1])] = slack - (allowance - delay + margin)
    if not spares:
        raise ValueError("%s: no read path" % path)
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="NAME:TABLE_AT_PERIOD:TABLE_AT_SECOND_PERIOD")
    parser.add_argument("--period", type=float, default=13.333, help="clk period of the first tables, ns")
    parser.add_argument("--second-period", type=float, default=12.0, help="clk period of the second tables, ns")
    parser.add_argument("--allowance", type=float, default=3.0)
    parser.add_argument("--margin", type=float, default=0.3)
    parser.add_argument("--tolerance", type=float, default=0.002, help="rounding of the timer's slacks, ns")
    parser.add_argument("--out")
    args = parser.parse_args()

    # Every read path leaves the SRAM after clk's falling edge and is captured at the next rising edge, so it has
    # half the period: a path's spare must move by half the change of period between the two tables
    half = (args.period - args.second_period) / 2.0
    lines = ["layout\tpaths\tshort_with_margin\tleast_spare_ns\tworst_pin\tworst_endpoint\tfmax_margin_mhz\tfmax_mhz"]
    faults = []
    for layout in args.layouts:
        name, first_path, second_path = layout.split(":")
        try:
            first = read_table(first_path, args.allowance, args.margin)
            second = read_table(second_path, args.allowance, args.margin)
        except (OSError, ValueError) as error:
            faults.append("%s: %s" % (name, error))
            continue
        print("sram_read_scope: %s, %d paths" % (name, len(first)), flush=True)
        if set(first) != set(second):
            faults.append("%s: the two tables time different paths (%d and %d)" % (name, len(first), len(second)))
            continue
        off = [key for key in first if abs(first[key] - second[key] - half) > args.tolerance]
        if off:
            pin, endpoint = off[0]
            faults.append("%s: %d paths do not gain half of the period change, %s to %s gains %.3f ns" %
                          (name, len(off), pin, endpoint, first[off[0]] - second[off[0]]))
            continue

        # Fastest period: the worst path's spare, with or without the margin, brought to zero at twice the rate
        (pin, endpoint), least = min(first.items(), key=lambda item: item[1])
        short = sum(1 for spare in first.values() if spare < 0.0)
        fastest_margin = args.period - 2.0 * least
        fastest = args.period - 2.0 * (least + args.margin)
        lines.append("%s\t%d\t%d\t%.3f\t%s\t%s\t%.1f\t%.1f" % (name, len(first), short, least, pin,
                                                             endpoint, 1000.0 / fastest_margin, 1000.0 / fastest))

    lines.append("period_ns\t%.3f\tallowance_ns\t%.2f\tmargin_ns\t%.2f\thalf_period_rule_ns\t%.4f" %
                 (args.period, args.allowance, args.margin, half))
    lines += ["FAIL %s" % fault for fault in faults]
    lines.append("sram_read_scope: %s" % ("FAIL" if faults else "done, every path gains half the period change"))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
