#!/usr/bin/env python3
"""Skew and insertion delay of each clock at each corner."""

import argparse
import os
import statistics
import subprocess
import sys
from pathlib import Path


def arrivals(openroad, corner, env):
    print(f"clock_report: timing the clock trees at {corner}", flush=True)
    run = subprocess.run([openroad, "-no_init", "-exit", "scripts/clock_latency.tcl"],
                         env=dict(env, CLOCK_CORNER=corner), capture_output=True, text=True)
    found = {}
    for line in run.stdout.splitlines():
        if line.startswith("ARRIVAL "):
            _, _, clock, _, time = line.split()
            found.setdefault(clock, []).append(float(time))
    if run.returncode != 0 or not found:
        sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
        sys.exit(f"clock_report: the timer gave no arrivals at {corner}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--skew-ps", type=float, default=250.0)
    parser.add_argument("--insertion-ns", type=float, default=2.5)
    parser.add_argument("--target-clocks", default="clk", help="clocks that the targets apply to")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()

    work = Path(args.out).parent
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, CLOCK_DEF=args.def_file, FLOW_VIEWS=args.views, CLOCK_WORK=str(work),
               QT_QPA_PLATFORM="offscreen")
    rows = []
    failed = []
    for corner in args.corners.split():
        for clock, times in sorted(arrivals(args.openroad, corner, env).items()):
            skew = (max(times) - min(times)) * 1000.0
            row = (clock, corner, len(times), min(times), statistics.mean(times), max(times), skew)
            rows.append(row)
            if corner == "slow" and clock in args.target_clocks.split():
                if skew > args.skew_ps:
                    failed.append(f"{clock} skew {skew:.0f} ps over {args.skew_ps:.0f} ps")
                if max(times) > args.insertion_ns:
                    failed.append(f"{clock} insertion {max(times):.3f} ns over {args.insertion_ns:.3f} ns")

    timed = {row[0] for row in rows if row[1] == "slow"}
    failed += [f"{clock} has no registers at slow" for clock in args.target_clocks.split() if clock not in timed]

    lines = ["clock\tcorner\tregisters\tearliest_ns\tmean_ns\tlatest_ns\tskew_ps"]
    lines += ["%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.0f" % row for row in rows]
    lines.append(f"targets at slow for {args.target_clocks}: skew {args.skew_ps:.0f} ps, insertion {args.insertion_ns:.2f} ns")
    lines += [f"FAIL {item}" for item in failed] or [f"PASS {args.target_clocks} meets the targets at slow"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
