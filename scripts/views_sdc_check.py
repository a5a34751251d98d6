#!/usr/bin/env python3
# Check that the hand-off constraints stand alone

import argparse
import os
import re
import subprocess
import sys

# Tcl and the sign-off helper, which the source constraints may use and the hand-off ones must not need
TCL_WORDS = {"set", "source", "foreach", "if", "proc", "lappend", "puts"}


def commands(lines):
    return {line.split()[0] for line in lines if line.strip() and not line.lstrip().startswith("#")}


def spare_clock_pins(log):
    """The unclocked-pin warning and its count, where every pin that it lists is a spare flop's clock pin"""
    lines = log.splitlines()
    for at, line in enumerate(lines):
        found = re.match(r"Warning: There are (\d+) unclocked register/latch pins\.$", line)
        if not found:
            continue
        count = int(found.group(1))
        pins = [entry.strip() for entry in lines[at + 1:at + 1 + count]]
        if len(pins) == count and all(re.match(r"spare_g\d+_df[a-z]+_\d+/CLK$", pin) for pin in pins):
            return line, count
        return None
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off constraints stand alone.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--views", required=True, help="folder of the run-time SRAM views")
    parser.add_argument("--constraints", default="constraints", help="folder of the source constraints")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", required=True, help="pairs of flow and library corner, as slow:ss_100C_1v60")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.handoff, "aclr_sem.v")
    faults = 0

    for mode in args.modes.split():
        sdc = os.path.join(args.handoff, "aclr_sem.%s.sdc" % mode)
        if not os.path.isfile(sdc):
            print("views_sdc_check: FAIL %s is missing" % sdc)
            faults += 1
            continue
        with open(sdc) as stream:
            lines = stream.read().replace("\\\n", " ").splitlines()

        # Text: no sourced file, no path into the sign-off installation, no helper call
        sourced = [line for line in lines if line.split()[:1] == ["source"]]
        helpers = [line for line in lines if re.search(r"/opt/signoff|at_mean_arrival|mean_clock_arrival", line)]
        with open(os.path.join(args.constraints, "aclr_sem.%s.sdc" % mode)) as stream:
            wanted = commands(stream.read().replace("\\\n", " ").splitlines()) - TCL_WORDS
        missing = sorted(wanted - commands(lines))
        if sourced or helpers or missing:
            print("views_sdc_check: FAIL %s: %d source lines, %d helper references, commands of the source "
                  "constraints missing: %s" % (mode, len(sourced), len(helpers), " ".join(missing) or "none"))
            faults += 1
        else:
            print("views_sdc_check: PASS %s: no source line or helper, all %d commands of the source constraints"
                  % (mode, len(wanted)))

        # OpenSTA reads the file alone, at each corner, without a warning
        for pair in args.corners.split():
            corner = pair.split(":")[0]
            command = [os.environ.get("STA", "sta"), "-no_splash", "-no_init", "-exit", "scripts/views_sdc_read.tcl"]
            run = subprocess.run(command,
                                 env=dict(os.environ, FLOW_VIEWS=args.views, VIEWS_CORNER=corner,
                                          VIEWS_NETLIST=netlist, VIEWS_SDC=sdc),
                                 capture_output=True, text=True, timeout=1800)
            log = run.stdout + run.stderr
            log_path = os.path.join(args.work, "%s_%s.log" % (mode, corner))
            with open(log_path, "w") as stream:
                stream.write(log)
            # Spare flops have their clock pins tied low, so they are the only unclocked pins allowed
            spares = spare_clock_pins(log)
            problems = [line for line in log.splitlines() if re.match(r"(Warning|Error)\b", line)
                        and not (spares and line == spares[0])]
            clocks = re.search(r"^views_sdc_read: clocks (.*)$", log, re.M)
            untimed = [line for line in log.splitlines()
                       if re.search(r"unconstrained|no clock|unclocked|not constrained", line, re.I)
                       and not (spares and line == spares[0])]
            if run.returncode != 0 or problems or not clocks or "views_sdc_read: done" not in log:
                print("views_sdc_check: FAIL %s at %s: OpenSTA does not read it cleanly (exit %d, %s); see %s"
                      % (mode, corner, run.returncode, problems[:2], log_path))
                faults += 1
            elif untimed:
                print("views_sdc_check: FAIL %s at %s: check_setup reports %s" % (mode, corner, untimed[:2]))
                faults += 1
            else:
                print("views_sdc_check: PASS %s reads cleanly into OpenSTA at %s, clocks %s%s"
                      % (mode, corner, clocks.group(1),
                         ", unclocked only the %d tied clock pins of spare flops" % spares[1] if spares else ""))

    if faults:
        print("views_sdc_check: %d faults" % faults)
        sys.exit(1)
    print("views_sdc_check: all passed")


if __name__ == "__main__":
    main()
