#!/usr/bin/env python3
"""SRAM read allowance: every path from an SRAM's read data keeps the specification's read delay in hand.

The SRAMs have a typical-only timing model, which times a read at 0.34 to 0.53 ns; the specification plans for up
to 3 ns at ss. A path's setup slack, as timed with the model, must therefore be at least the allowance less the
read delay as timed on that path, plus the margin that the releases keep (0.3 ns). The input is the table that
scripts/sram_read_timing.tcl writes: macro_pin, endpoint, slack_ns, read_delay_ns.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reads", help="sram_reads.tsv of scripts/sram_read_timing.tcl")
    parser.add_argument("--allowance", type=float, default=3.0, help="read delay to allow for, ns")
    parser.add_argument("--margin", type=float, default=0.3, help="setup margin to keep beyond it, ns")
    parser.add_argument("--macros", type=int, default=8, help="SRAM instances whose reads must all be timed")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    faults = []
    worst = {}
    failing = []
    rows = 0
    try:
        with open(args.reads) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["macro_pin", "endpoint", "slack_ns", "read_delay_ns"]:
                raise ValueError("unexpected header %s" % header)
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise ValueError("line %d has %d fields" % (number, len(fields)))
                pin, endpoint = fields[0], fields[1]
                slack, delay = float(fields[2]), float(fields[3])
                if not 0.0 < delay < args.allowance:
                    raise ValueError("line %d: read delay %.3f ns lies outside 0..%.1f ns" % (number, delay, args.allowance))
                macro = pin.split("/")[0]
                need = args.allowance - delay + args.margin
                spare = slack - need
                rows += 1
                if macro not in worst or spare < worst[macro][0]:
                    worst[macro] = (spare, slack, need, pin, endpoint)
                if spare < 0:
                    failing.append((spare, pin, endpoint))
    except (OSError, ValueError) as error:
        faults.append("cannot read %s: %s" % (args.reads, error))

    if not faults:
        if rows == 0:
            faults.append("no path from an SRAM's read data")
        if len(worst) != args.macros:
            faults.append("read paths from %d SRAMs, not %d" % (len(worst), args.macros))
        lines.append("paths\t%d" % rows)
        lines.append("allowance_ns\t%.2f\tmargin_ns\t%.2f" % (args.allowance, args.margin))
        lines.append("macro\tworst_spare_ns\tslack_ns\tneeded_ns\tpin\tendpoint")
        for macro in sorted(worst):
            spare, slack, need, pin, endpoint = worst[macro]
            lines.append("%s\t%.3f\t%.3f\t%.3f\t%s\t%s" % (macro, spare, slack, need, pin, endpoint))
        for spare, pin, endpoint in sorted(failing)[:20]:
            faults.append("%s to %s is %.3f ns short of the allowance" % (pin, endpoint, -spare))
        if len(failing) > 20:
            faults.append("and %d more paths short of the allowance" % (len(failing) - 20))

    lines += ["FAIL %s" % fault for fault in faults]
    if faults:
        lines.append("sram_read_check: FAIL, %d of %d paths short of the allowance" % (len(failing), rows))
    else:
        least = min(entry[0] for entry in worst.values())
        lines.append("sram_read_check: PASS, %d paths, the least %.3f ns beyond the allowance and margin" % (rows, least))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
