#!/usr/bin/env python3
"""Delay file in which the reset reaches the flops that end a FIFO push late, for storage without enable pins."""

import argparse
import re
import sys
from collections import defaultdict

FIFOS = (("request", "u_ring.u_request_fifo."), ("response", "u_ring.u_response_fifo."))
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "COUT", "SUM", "GCLK", "HI", "LO"}
RESET_PINS = ("RESET_B", "SET_B")
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE"}
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s|se|e)?(df|dl)")
TIE = re.compile(r"^sky130_fd_sc_hd__conb")
INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?:,|$)", re.S)
INTERCONNECT = re.compile(r"^(\s*\(INTERCONNECT\s+\S+\s+)(\S+)(\s+.*)$")
NUMBER = re.compile(r"-?\d+\.\d+|-?\d+")


class Unreadable(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\").strip()


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    cells = {}
    pins = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        name = clean(name)
        cells[name] = master
        pins[name] = {}
        if not master.startswith("sky130_fd_sc_hd__"):
            continue
        for pin, net in CONNECTION.findall(body.strip()):
            if not net:
                continue
            net = clean(net)
            pins[name][pin] = net
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise Unreadable(f"net {net} has two drivers")
                drivers[net] = name
    if not cells:
        raise Unreadable(f"no cells in {path}")
    return cells, pins, drivers


def input_cone(cells, pins, drivers, cell):
    """Flops that reach a cell's functional inputs through gates alone."""
    frontier = [net for pin, net in pins[cell].items()
                if pin not in OUTPUT_PINS and pin not in SCAN_PINS and pin not in CLOCK_PINS]
    seen = set()
    flops = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        source = drivers.get(net)
        if source is None or TIE.match(cells[source]):
            continue
        if SEQUENTIAL.match(cells[source]):
            flops.add(source)
            continue
        for pin, feed in pins[source].items():
            if pin not in OUTPUT_PINS:
                frontier.append(feed)
    return flops


def push_cone(cells, pins, drivers, prefix):
    """The storage flops, and the flops that reach the inputs of every one of them.

    Without an enable pin the write enable is merged into each storage flop's data input. The flops that
    reach every storage flop are those of the push and the write address; a flop of the write data reaches
    only its own bit. On release 1.2's layouts, which have enable pins, this finds the same flops as the cone
    of the enables.
    """
    storage = sorted(c for c in cells if c.startswith(prefix + "entry["))
    if not storage:
        raise Unreadable(f"no storage flops {prefix}entry[...]")
    flops = None
    for cell in storage:
        if "D" not in pins[cell] and "DE" not in pins[cell]:
            raise Unreadable(f"storage flop {cell} ({cells[cell]}) has neither a D nor a DE pin")
        cone = input_cone(cells, pins, drivers, cell)
        flops = cone if flops is None else flops & cone
    return storage, flops


def reset_pin(cells, pins, drivers, cell):
    for pin in RESET_PINS:
        net = pins[cell].get(pin)
        if net and not (net in drivers and TIE.match(cells[drivers[net]])):
            return pin, net
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the layout")
    parser.add_argument("sdf", help="delay file of the layout")
    parser.add_argument("output", help="delay file to write")
    parser.add_argument("--extra", type=float, default=2.0, help="delay added at each reset pin, in ns")
    parser.add_argument("--list", required=True, help="file for the list of delayed pins")
    args = parser.parse_args()

    try:
        cells, pins, drivers = read_netlist(args.netlist)

        # Flops that end a push: in the cone of the write enables, outside the FIFO, with a reset
        delayed = {}
        lines = []
        for fifo, prefix in FIFOS:
            storage, flops = push_cone(cells, pins, drivers, prefix)
            own = sorted(f for f in flops if f.startswith(prefix))
            sources = sorted(f for f in flops if not f.startswith(prefix))
            lines.append(f"# {fifo} FIFO: {len(storage)} storage flops, {len(flops)} flops in the cone of their "
                         f"enables, {len(own)} of them inside the FIFO")
            for cell in own:
                pin, net = reset_pin(cells, pins, drivers, cell)
                lines.append(f"# {fifo} FIFO kept: {cell} {cells[cell]} {pin or '-'} {net or '-'}")
            found = 0
            for cell in sources:
                pin, net = reset_pin(cells, pins, drivers, cell)
                if pin is None:
                    lines.append(f"# {fifo} push source without a reset: {cell} {cells[cell]}")
                    continue
                delayed[f"{sdf_name(cell)}.{pin}"] = (fifo, cell, cells[cell], pin, net)
                found += 1
            if found == 0:
                raise Unreadable(f"no flop with a reset ends a push into the {fifo} FIFO")

        # Add the delay to the wire into every listed reset pin
        changed = defaultdict(list)
        with open(args.sdf) as source, open(args.output, "w") as target:
            for line in source:
                match = INTERCONNECT.match(line)
                if match and match.group(2) in delayed:
                    old = match.group(3)
                    new = NUMBER.sub(lambda number: f"{float(number.group(0)) + args.extra:.4f}", old)
                    changed[match.group(2)].append((old.strip()[:-1].strip(), new.strip()[:-1].strip()))
                    line = match.group(1) + match.group(2) + new + "\n"
                target.write(line)
        missing = [key for key in delayed if len(changed[key]) != 1]
        if missing:
            raise Unreadable(f"{len(missing)} reset pins without exactly one wire in {args.sdf}, first "
                             f"{delayed[missing[0]][1]}.{delayed[missing[0]][3]}")
    except (Unreadable, OSError) as error:
        print(f"DELAY FAIL: {error}")
        return 1

    with open(args.list, "w") as handle:
        handle.write(f"# {args.netlist}\n# {args.sdf} with {args.extra:.3f} ns added at these reset pins\n")
        for line in lines:
            handle.write(line + "\n")
        for key, (fifo, cell, master, pin, net) in sorted(delayed.items(), key=lambda item: item[1]):
            old, new = changed[key][0]
            handle.write(f"{fifo} {cell} {master} {pin} {net} {old} -> {new}\n")
    for fifo, _ in FIFOS:
        names = sorted(v[1] for v in delayed.values() if v[0] == fifo)
        print(f"delay: {fifo} FIFO push ends at {len(names)} flops: {' '.join(names)}")
    print(f"DELAY DONE: {len(delayed)} reset pins {args.extra:.3f} ns later in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
