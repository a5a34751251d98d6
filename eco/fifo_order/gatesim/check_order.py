#!/usr/bin/env python3
"""Verdict on FIFO entry 0 in sweeps C and D of a gate-level reset run."""

import argparse
import re
import sys

FINISHED = re.compile(r"^gate reset: finished, (\d+) cases, (\d+) responses, (\d+) errors$")
FIRST_ERROR = re.compile(r"^gate reset: first error (.*)$")
SWEEP_C = re.compile(r"^gate reset: sweep C, held reads answered with data (\d+), with an error (\d+), "
                     r"with a wrong word (\d+), in (\d+) cases")
SWEEP_D = re.compile(r"^gate reset: sweep D, SPAN\[0\] old (\d+), new (\d+), corrupt (\d+), CH_RANGE\[1\] old (\d+), "
                     r"new (\d+), corrupt (\d+), not read back in (\d+), other registers changed in (\d+), of (\d+) cases")
ARRIVAL_C = re.compile(r"^gate reset: rst_n reaches the register side's state ([-0-9.]+) ns and the response FIFO's "
                       r"write pointer ([-0-9.]+) to ([-0-9.]+) ns after the pin")
ARRIVAL_D = re.compile(r"^gate reset: ring_rst_n reaches the ring side's framing and link flops ([-0-9.]+) ns and the "
                       r"request FIFO's write pointer ([-0-9.]+) to ([-0-9.]+) ns after the pin")
HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
ENTRY = re.compile(r"\.u_ring\.u_(request|response)_fifo\.entry\[(\d+)\]\[")


def read_log(path):
    found = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            for key, pattern in (("finished", FINISHED), ("first_error", FIRST_ERROR), ("c", SWEEP_C),
                                 ("d", SWEEP_D), ("arrival_c", ARRIVAL_C), ("arrival_d", ARRIVAL_D)):
                match = pattern.match(line)
                if match and key not in found:
                    found[key] = match.groups()
    return found


def read_annotation(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and all(word.isdigit() for word in words[1:]):
                values[words[0]] = [int(word) for word in words[1:]]
    return values


def read_violations(path):
    counts = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError("the timing check report has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise ValueError(f"line {number} of the timing check report does not parse")
        match = ENTRY.search(fields[1])
        if match:
            key = (match.group(1), int(match.group(2)))
            counts[key] = counts.get(key, 0) + 1
    return counts, len(lines) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="output of the simulation")
    parser.add_argument("--report", required=True, help="timing check report of the run")
    parser.add_argument("--annotation", required=True, help="annotation summary of the run")
    parser.add_argument("--margin", type=float, default=1.0,
                        help="least time by which the reset must reach the flops that end a push after the pointer, ns")
    parser.add_argument("--label", default="", help="name of the run in the output")
    args = parser.parse_args()

    def verdict(reasons):
        if not reasons:
            print("FIFO ORDER GATE PASS")
            return 0
        print("FIFO ORDER GATE FAIL: " + "; ".join(reasons))
        return 1

    if args.label:
        print(f"order: {args.label}")

    # Run and annotation
    try:
        annotation = read_annotation(args.annotation)
        log = read_log(args.log)
        violations, total = read_violations(args.report)
    except (OSError, ValueError) as error:
        return verdict([str(error)])
    if annotation.get("exit") != [0]:
        return verdict([f"the simulator exited with {annotation.get('exit', ['no status'])[0]}"])
    cells = annotation.get("cells")
    wires = annotation.get("interconnects")
    below = annotation.get("interconnects_below_resolution", [0])[0]
    if not cells or cells[0] != cells[1] or not wires or wires[1] - wires[0] != below:
        return verdict([f"delay file annotated cells {cells}, wires {wires}"])
    if "finished" not in log:
        return verdict(["the simulation did not finish"])
    if "c" not in log or "d" not in log or int(log["c"][3]) == 0 or int(log["d"][8]) == 0:
        return verdict(["sweep C or D ran no case"])
    if "arrival_c" not in log or "arrival_d" not in log:
        return verdict(["no reset arrival times in the log"])
    cases, responses, errors = (int(value) for value in log["finished"])
    print(f"order: {cases} cases, {responses} responses, {errors} testbench errors, {total} violations")

    # Late reset at the push's flops
    reasons = []
    for name, fifo, (source, first, last) in (("rst_n", "response", log["arrival_c"]),
                                              ("ring_rst_n", "request", log["arrival_d"])):
        late = float(source) - float(last)
        print(f"order: {name} reaches the flops that end a push {source} ns, the {fifo} FIFO's write pointer "
              f"{first} to {last} ns after the pin, {late:.3f} ns later")
        if late < args.margin:
            reasons.append(f"{name} reaches the flops that end a push only {late:.3f} ns after the {fifo} FIFO's "
                           f"write pointer, less than {args.margin:.3f} ns")

    # Outcomes of the sweeps and violations on the storage
    data, error_count, wrong, c_cases = (int(value) for value in log["c"][:4])
    d = [int(value) for value in log["d"]]
    print(f"order: sweep C, {c_cases} cases, held reads with data {data}, with an error {error_count}, "
          f"wrong words {wrong}")
    print(f"order: sweep D, {d[8]} cases, SPAN[0] old {d[0]} new {d[1]} corrupt {d[2]}, CH_RANGE[1] old {d[3]} "
          f"new {d[4]} corrupt {d[5]}, not read back {d[6]}, other registers changed {d[7]}")
    for fifo in ("response", "request"):
        entries = sorted(index for (name, index) in violations if name == fifo)
        text = ", ".join(f"entry {index} {violations[(fifo, index)]}" for index in entries) or "none"
        print(f"order: violations on {fifo} FIFO storage: {text}")
    entry0 = violations.get(("response", 0), 0) + violations.get(("request", 0), 0)
    if wrong:
        reasons.append(f"sweep C gave {wrong} wrong words")
    if d[2] or d[4] or d[5] or d[7]:
        reasons.append(f"sweep D corrupted SPAN[0] in {d[2]} cases, wrote CH_RANGE[1] in {d[4]} and corrupted it in "
                       f"{d[5]}, changed other registers in {d[7]}")
    if entry0:
        reasons.append(f"{entry0} violations on entry 0")
    if errors and not reasons:
        first = log.get("first_error", ("not printed",))[0]
        reasons.append(f"{errors} testbench errors, first {first}")
    return verdict(reasons)


if __name__ == "__main__":
    sys.exit(main())
