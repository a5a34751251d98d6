#!/usr/bin/env python3
# Check of the Liberty timing models against flat timing of the final netlist

import argparse
import os
import re
import subprocess
import sys
import time

LIMIT_NS = 0.050


def fail(message):
    print("views_liberty_check: FAIL " + message)
    return False


def joined_lines(path):
    with open(path) as stream:
        return stream.read().replace("\\\n", " ").splitlines()


def read_budgets(sdc):
    """Reference pins, clock ports, and the ports bounded by a max delay that ignores clock latency."""
    references, clock_ports, unlatched = set(), set(), set()
    for line in joined_lines(sdc):
        references |= set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", line))
        if line.startswith("create_clock"):
            clock_ports |= set(re.findall(r"\[get_ports \{([^}]*)\}\]", line))
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            source = line.split(" -from ", 1)[1].split(" -to ", 1)[0] if " -from " in line else ""
            unlatched |= set(re.findall(r"\[get_ports \{([^}]*)\}\]", source))
    return references, clock_ports, unlatched


def write_wrapper(netlist, path):
    """A top that holds the model in place of the block, with the block's ports."""
    with open(netlist) as stream:
        head = stream.read(200000)
    start = head.find("module aclr_sem ")
    end = head.find(");", start)
    if start < 0 or end < 0:
        sys.exit("views_liberty_check: no module aclr_sem at the top of %s" % netlist)
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;", head[end:], re.M)
    names = [name for _, _, name in declarations]
    listed = re.sub(r"\s", "", head[head.find("(", start) + 1:end]).split(",")
    if sorted(names) != sorted(listed):
        sys.exit("views_liberty_check: the port declarations of %s differ from its port list" % netlist)
    lines = ["module aclr_sem_model_top (%s);" % ", ".join(names)]
    lines += ["  %s %s%s;" % (kind, bits + " " if bits else "", name) for kind, bits, name in declarations]
    lines.append("  aclr_sem u_block (%s);" % ", ".join(".%s(%s)" % (name, name) for name in names))
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(names)


def write_model_sdc(sdc, arrivals, path):
    """The hand-off constraints for the model: budgets moved from the reference register to the clock port.

    A budget with a reference pin counts from the clock's arrival at that register, so the model, whose clock pin
    is the block's port, takes the budget plus that arrival on inputs, and less it on outputs. The early arrival
    serves hold and the late one setup, as in flat timing. Derates of library cells are left out with those cells.
    """
    lines = ["# %s for the timing model, written by scripts/views_liberty_check.py" % os.path.basename(sdc)]
    for line in joined_lines(sdc):
        if line.startswith("current_design") or (line.startswith("set_timing_derate") and "get_lib_cells" in line):
            continue
        found = re.match(r"(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^}]*)\}\] (.*)", line)
        if not found:
            lines.append(line)
            continue
        command, kind, value, middle, reference, rest = found.groups()
        if reference not in arrivals:
            sys.exit("views_liberty_check: no clock arrival was reported at %s" % reference)
        early, late = arrivals[reference]
        sides = [side for side in ("-min", "-max") if side in middle.split()] or ["-min", "-max"]
        for side in sides:
            shift = late if side == "-max" else early
            delay = float(value) + (shift if kind == "input" else -shift)
            words = middle if side in middle.split() else middle.replace("-add_delay", side + " -add_delay")
            lines.append("%s %.6f %s %s" % (command, delay, words, rest))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run_timing(kind, corner, environment, work, threads):
    log_path = os.path.join(work, "%s_%s.log" % (kind, corner))
    start = time.time()
    run = subprocess.run([os.environ.get("STA", "sta"), "-no_splash", "-no_init", "-threads", str(threads), "-exit",
                          "scripts/views_timing.tcl"],
                         env=dict(os.environ, VIEWS_TIMING=kind, VIEWS_CORNER=corner, **environment),
                         capture_output=True, text=True, timeout=3600)
    log = run.stdout + run.stderr
    with open(log_path, "w") as stream:
        stream.write(log)
    problems = [line for line in log.splitlines() if re.match(r"(Warning|Error)\b", line)]
    if run.returncode != 0 or problems or "views_timing: %s done" % kind not in log:
        sys.exit("views_liberty_check: %s timing at %s did not run cleanly (exit %d, %s); see %s"
                 % (kind, corner, run.returncode, problems[:2], log_path))
    slacks = {}
    for port, delay, value in re.findall(r"^SLACK (\S+) (max|min) (\S+)$", log, re.M):
        slacks[(port, delay)] = None if value == "none" else float(value)
    arrivals = {pin: (float(early), float(late))
                for pin, clock, early, late in re.findall(r"^ARRIVAL (\S+) (\S+) (\S+) (\S+)$", log, re.M)}
    print("views_liberty_check: %s timing at %s took %.0f s" % (kind, corner, time.time() - start))
    return slacks, arrivals


def check_corner(flow_corner, library_corner, args):
    work = os.path.join(args.work, flow_corner)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(args.handoff, "aclr_sem.v")
    sdc = os.path.join(args.handoff, "aclr_sem.func.sdc")
    spef = os.path.join(args.handoff, "aclr_sem.%s.spef" % library_corner)
    model = os.path.join(args.handoff, "aclr_sem.%s.lib" % library_corner)
    for path in (netlist, sdc, spef, model):
        if not os.path.isfile(path):
            sys.exit("views_liberty_check: %s is missing" % path)
    references, clock_ports, unlatched = read_budgets(sdc)
    if not references:
        sys.exit("views_liberty_check: %s has no port budget with a reference pin" % sdc)
    reference_list = os.path.join(work, "reference_pins.txt")
    with open(reference_list, "w") as stream:
        stream.write("\n".join(sorted(references)) + "\n")

    # Flat timing of the netlist with the corner's parasitics
    base = {"FLOW_VIEWS": args.views, "VIEWS_SDC": sdc}
    flat, arrivals = run_timing("flat", flow_corner, dict(base, VIEWS_NETLIST=netlist, VIEWS_SPEF=spef,
                                                          VIEWS_REFERENCE_PINS=reference_list), work, args.threads)

    # Timing of the model with the budgets moved to the clock ports
    wrapper = os.path.join(work, "model_top.v")
    port_count = write_wrapper(netlist, wrapper)
    model_sdc = os.path.join(work, "model.sdc")
    write_model_sdc(sdc, arrivals, model_sdc)
    modeled, _ = run_timing("model", flow_corner, dict(base, VIEWS_MODEL=model, VIEWS_WRAPPER=wrapper,
                                                       VIEWS_SDC=model_sdc), work, args.threads)

    # Compare port by port
    good = True
    if set(flat) != set(modeled) or len(flat) < 2 * port_count:
        return fail("%s: flat timing reports %d port slacks and the model %d, for %d ports"
                    % (library_corner, len(flat), len(modeled), port_count))
    rows = []
    worst = (0.0, None)
    compared = 0
    for (port, delay), flat_slack in sorted(flat.items()):
        model_slack = modeled[(port, delay)]
        check = "setup" if delay == "max" else "hold"
        if port in clock_ports:
            note = "clock port"
        elif flat_slack is None and model_slack is None:
            note = "untimed in both"
        elif flat_slack is None or model_slack is None:
            note = "timed in one only"
            good = fail("%s: %s %s is timed in the %s only" % (library_corner, port, check,
                                                                 "model" if flat_slack is None else "flat netlist"))
        elif port in unlatched:
            note = "max delay without clock latency, which a model cannot hold"
        else:
            difference = model_slack - flat_slack
            compared += 1
            note = "over the limit" if abs(difference) > LIMIT_NS else ""
            if abs(difference) > abs(worst[0]):
                worst = (difference, "%s %s" % (port, check))
            if abs(difference) > LIMIT_NS:
                good = fail("%s: %s %s slack %.4f ns in the model, %.4f ns flat"
                            % (library_corner, port, check, model_slack, flat_slack))
        rows.append("%s\t%s\t%s\t%s\t%s" % (port, check, "-" if flat_slack is None else "%.4f" % flat_slack,
                                            "-" if model_slack is None else "%.4f" % model_slack, note))
    with open(os.path.join(args.work, "slacks_%s.tsv" % library_corner), "w") as stream:
        stream.write("port\tcheck\tflat_ns\tmodel_ns\tnote\n" + "\n".join(rows) + "\n")
    if compared == 0:
        return fail("%s: no port was timed in both" % library_corner)
    left_out = sorted({row.split("\t")[0] for row in rows if row.endswith("cannot hold")})
    print("views_liberty_check: %s %s worst difference %+.4f ns at %s over %d port checks (limit %.3f ns); "
          "left out: %s" % ("PASS" if good else "FAIL", library_corner, worst[0], worst[1], compared, LIMIT_NS,
                            " ".join(left_out) or "none"))
    return good


def main():
    parser = argparse.ArgumentParser(description="Check the Liberty models against flat timing of the netlist.")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--views", required=True, help="folder of the run-time SRAM views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", required=True, help="pairs of flow and library corner, as slow:ss_100C_1v60")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    good = True
    for pair in args.corners.split():
        flow_corner, library_corner = pair.split(":")
        good = check_corner(flow_corner, library_corner, args) and good
    if not good:
        sys.exit(1)
    print("views_liberty_check: all passed")


if __name__ == "__main__":
    main()
