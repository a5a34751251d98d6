#!/usr/bin/env python3
"""Verdict of a gate-level reset crossing run."""

import argparse
import bisect
import collections
import re
import sys

HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
DATA_CHECKS = {"$setup", "$hold", "$setuphold"}
RESET_CHECKS = {"$recovery", "$removal", "$recrem"}
FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__(s|se|e)?df")
FIRST_STAGE = re.compile(r"^stage1(\[\d+\])?(\$|$)")
FINISHED = re.compile(r"^gate reset: finished, (\d+) cases, (\d+) responses, (\d+) errors$")
FIRST_ERROR = re.compile(r"^gate reset: first error at ([0-9.]+) ns (.*)$")
SWEEP_START = re.compile(r"^gate reset: (sweep [A-Z][a-z ]*?) starts at ([0-9.]+) ns$")
CASE = re.compile(r"^gate reset: case \d+ at ([0-9.]+) ns, (sweep [A-Z][a-z ]*?) (?:coarse|fine) \d+/\d+, "
                  r"offset ([-0-9.]+) ns: ")
BIT_INDEX = re.compile(r"\[\d+\]$")


def read_annotation(path):
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and all(word.isdigit() for word in words[1:]):
                    values[words[0]] = [int(word) for word in words[1:]]
                elif words:
                    values[words[0]] = None
    except OSError:
        return None
    return values


def check_annotation(values):
    if values is None:
        return "no annotation summary from the simulator run"
    if values.get("exit") is None:
        return "the simulator's exit status is missing"
    if values["exit"][0] != 0:
        return f"the simulator exited with status {values['exit'][0]}"
    cells = values.get("cells")
    if not cells or len(cells) != 2:
        return "the simulator reported no annotation of the netlist"
    if cells[1] == 0 or cells[0] != cells[1]:
        return f"the delay file annotated {cells[0]} of {cells[1]} cells"
    for key, text in (("cells_not_found", "cells of the delay file not found"),
                      ("cell_type_mismatches", "cells of another type in the delay file"),
                      ("parse_errors", "parse errors in the delay file")):
        if not values.get(key) or values[key][0] != 0:
            return f"{values[key][0] if values.get(key) else 'unknown number of'} {text}"
    for key, text in (("delay_arcs", "cell delays"), ("interconnects", "wire delays"),
                      ("timing_checks", "timing checks"), ("macros", "SRAM macros")):
        pair = values.get(key)
        if not pair or len(pair) != 2 or pair[1] == 0:
            return f"no count of {text} annotated"
        # Wires of less than half a picosecond have nothing to apply
        missing = pair[1] - pair[0]
        if key == "interconnects" and values.get("interconnects_below_resolution"):
            missing -= values["interconnects_below_resolution"][0]
        if missing != 0:
            return f"{text} annotated: {pair[0]} of {pair[1]}"
    if not values.get("interconnects_unresolved") or values["interconnects_unresolved"][0] != 0:
        return "wire delays of the delay file left unresolved"
    if not values.get("unknown_on_violation") or values["unknown_on_violation"][0] != 1:
        return "the run did not turn timing violations into unknowns"
    return None


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle if line.startswith("gate reset:")]
    except OSError:
        return None, "no simulation log"
    finished = None
    first_error = None
    # Start of every sweep and case, to place the violations
    starts = []
    for line in lines:
        match = SWEEP_START.match(line)
        if match:
            starts.append((float(match.group(2)) * 1000.0, match.group(1), None))
        match = CASE.match(line)
        if match:
            starts.append((float(match.group(1)) * 1000.0, match.group(2), float(match.group(3))))
    for line in lines:
        match = FINISHED.match(line)
        if match:
            finished = tuple(int(value) for value in match.groups())
        match = FIRST_ERROR.match(line)
        if match and first_error is None:
            first_error = (float(match.group(1)) * 1000.0, f"testbench error at {match.group(1)} ns {match.group(2)}")
    if finished is None:
        return None, "the simulation did not finish"
    cases, responses, errors = finished
    if cases == 0:
        return None, "no case ran"
    if errors and first_error is None:
        first_error = (0.0, f"testbench reported {errors} errors")
    return {"cases": cases, "responses": responses, "errors": errors, "first_error": first_error,
            "starts": sorted(starts)}, None


def read_synchronizers(path):
    instances = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    return None, f"line {number} of {path} is not MODULE INSTANCE"
                instances.append(words[1])
    except OSError:
        return None, f"no synchronizer list {path}"
    if not instances:
        return None, f"no synchronizer in {path}"
    return instances, None


def judge(row, scope, instances):
    """Return (allowed, group, reason) for one violation."""
    name = row["instance"]
    if not name.startswith(scope + "."):
        return False, name, "outside the netlist"
    name = name[len(scope) + 1:]
    for instance in instances:
        if not name.startswith(instance + "."):
            continue
        local = name[len(instance) + 1:]
        if not FLOP_CELL.match(row["cell"]):
            return False, instance, f"on a {row['cell']} inside synchronizer {instance}"
        if row["check"] in RESET_CHECKS:
            return True, instance, None
        if row["check"] in DATA_CHECKS:
            if FIRST_STAGE.match(local):
                return True, instance, None
            return False, instance, f"data check on {local}, a later stage of synchronizer {instance}"
        return False, instance, f"{row['check']} check on synchronizer flop {local}"
    unit = ".".join(name.split(".")[:-1]) or name
    return False, unit, "outside every synchronizer"


def read_report(path, scope, instances):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return None, "no timing check report"
    if not lines or lines[0].split("\t") != HEADER:
        return None, "the timing check report has no header line"
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            return None, f"line {number} of the timing check report does not parse: {line!r}"
        row = dict(zip(HEADER, fields))
        try:
            for key in ("t", "t_ref", "t_event", "limit", "short_by"):
                row[key] = int(row[key])
        except ValueError:
            return None, f"line {number} of the timing check report does not parse: {line!r}"
        row["allowed"], row["group"], row["reason"] = judge(row, scope, instances)
        rows.append(row)
    return rows, None


def row_text(row):
    return (f"{row['check']} on {row['instance']} ({row['cell']}) at {row['t'] / 1000.0:.3f} ns, "
            f"short by {row['short_by']} ps of {row['limit']} ps")


def place(rows, starts, scope):
    """Print the refused violations by sweep and flop, with the offsets of their cases."""
    times = [start[0] for start in starts]
    places = collections.defaultdict(list)
    for row in rows:
        if row["allowed"]:
            continue
        index = bisect.bisect_right(times, row["t"]) - 1
        sweep, offset = (starts[index][1], starts[index][2]) if index >= 0 else ("start", None)
        name = row["instance"][len(scope) + 1:] if row["instance"].startswith(scope + ".") else row["instance"]
        flop = BIT_INDEX.sub("[*]", name.split("$")[0])
        places[(sweep, flop, row["check"])].append(offset)
    for (sweep, flop, check), offsets in sorted(places.items()):
        swept = sorted({offset for offset in offsets if offset is not None})
        where = "in its calibration" if not swept else (
            f"at offsets {swept[0]:.3f} to {swept[-1]:.3f} ns "
            f"({len(swept)} {'case' if len(swept) == 1 else 'cases'})")
        print(f"check: {sweep}: {len(offsets)} {check} on {flop} {where}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="timing check report of the run")
    parser.add_argument("--log", required=True, help="output of the simulation")
    parser.add_argument("--annotation", required=True, help="annotation summary of the run")
    parser.add_argument("--synchronizers", required=True, help="list of MODULE INSTANCE lines")
    parser.add_argument("--scope", default="tb_gate_reset.dut", help="path of the netlist in the testbench")
    parser.add_argument("--label", default="", help="name of the run in the output")
    args = parser.parse_args()

    def verdict(reason):
        if reason is None:
            print("GATE RESET PASS")
            return 0
        print(f"GATE RESET FAIL: {reason}")
        return 1

    if args.label:
        print(f"check: {args.label}")

    # Run and annotation
    annotation = read_annotation(args.annotation)
    problem = check_annotation(annotation)
    if problem:
        return verdict(problem)
    cells = annotation["cells"]
    print(f"check: {cells[0]} of {cells[1]} cells annotated, {annotation['timing_checks'][0]} timing checks")

    log, problem = read_log(args.log)
    if problem:
        return verdict(problem)
    print(f"check: {log['cases']} cases, {log['responses']} responses, {log['errors']} testbench errors")

    # Timing checks
    instances, problem = read_synchronizers(args.synchronizers)
    if problem:
        return verdict(problem)
    rows, problem = read_report(args.report, args.scope, instances)
    if problem:
        return verdict(problem)
    expected = annotation.get("violations")
    if expected is None or expected[0] != len(rows):
        count = expected[0] if expected else "no"
        return verdict(f"the report lists {len(rows)} violations, the simulator counted {count}")

    allowed = collections.Counter()
    refused = collections.Counter()
    first_refused = None
    for row in rows:
        key = (row["group"], row["check"])
        if row["allowed"]:
            allowed[key] += 1
        else:
            refused[key] += 1
            if first_refused is None or row["t"] < first_refused["t"]:
                first_refused = row
    print(f"check: {len(rows)} violations, {sum(allowed.values())} on synchronizers as allowed, "
          f"{sum(refused.values())} elsewhere")
    for (group, check), count in sorted(allowed.items()):
        print(f"check: allowed {count:6d} {check:10s} {group}")
    for (group, check), count in sorted(refused.items()):
        print(f"check: refused {count:6d} {check:10s} {group}")
    place(rows, log["starts"], args.scope)

    # First reason in simulated time
    reasons = []
    if log["first_error"]:
        reasons.append(log["first_error"])
    if first_refused:
        reasons.append((float(first_refused["t"]), f"{row_text(first_refused)}, {first_refused['reason']}"))
    if reasons:
        return verdict(min(reasons)[1])
    return verdict(None)


if __name__ == "__main__":
    sys.exit(main())
