#!/usr/bin/env python3
"""Clock latency of two timing models of the block, and their difference."""

import argparse
import re
import sys

CLOCKS = ("clk", "ring_clk")
KINDS = ("max", "min")


def latencies(path):
    with open(path) as stream:
        text = stream.read()
    found = {}
    for clock in CLOCKS:
        start = re.search(r"\bpin\(\"?%s\"?\)\s*\{" % clock, text)
        if not start:
            raise ValueError("%s has no pin %s" % (path, clock))

        # Take the pin's group, up to its closing brace
        depth = 0
        for index in range(start.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start.end():index]
        for kind in KINDS:
            value = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([0-9.]+)" % kind,
                              body)
            if not value:
                raise ValueError("%s: pin %s has no %s_clock_tree_path" % (path, clock, kind))
            found[(clock, kind)] = float(value.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", help="LABEL:OLD.lib:NEW.lib")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = ["model\tclock\tlatest_old_ns\tlatest_new_ns\tlatest_change_ns\tearliest_old_ns\tearliest_new_ns\t"
             "earliest_change_ns"]
    faults = []
    for pair in args.pairs:
        label, old_path, new_path = pair.split(":")
        try:
            old, new = latencies(old_path), latencies(new_path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        print("model_latency: %s, %s against %s" % (label, new_path, old_path), flush=True)
        for clock in CLOCKS:
            late, early = (clock, "max"), (clock, "min")
            lines.append("%s\t%s\t%.3f\t%.3f\t%+.3f\t%.3f\t%.3f\t%+.3f" % (
                label, clock, old[late], new[late], new[late] - old[late], old[early], new[early],
                new[early] - old[early]))
    lines += ["FAIL %s" % fault for fault in faults]
    lines.append("model_latency: %s" % ("FAIL" if faults else "done"))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
