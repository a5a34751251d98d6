#!/usr/bin/env python3
"""Functional ECO plan of one unit: the patched synthesis' gates that the release layout lacks."""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "COUT", "SUM", "GCLK", "HI", "LO"}
CLOCK_PINS = {"CLK", "GATE"}
REGISTER = re.compile(r"sky130_fd_sc_hd__(s?e?df|s?dl(?!y))")
INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?:,|$)", re.S)
WORDS = 48
RELEASE = "\x00"
MASK = (1 << 64) - 1


class Unreadable(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def layout_name(name):
    """The name that the layout database gives an instance or net."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_functions(liberty):
    """Output functions of every cell, as Python expressions over its input pins."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell and pin:
            expression = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
            if expression.strip() == "1":
                expression = "ONE"
            functions[cell][pin] = compile(expression, cell + "/" + pin, "eval")
    return functions


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.ports = set()
        for body in re.findall(r"^\s*(?:input|output|inout)\s+(.*?);", text, re.M):
            for name in body.split(","):
                name = re.sub(r"\[.*?\]\s*", "", name).strip()
                if name:
                    self.ports.add(clean(name))
        for master, name, body in INSTANCE.findall(text):
            name = clean(name)
            pins = {}
            for pin, net in CONNECTION.findall(body.strip()):
                if net:
                    pins[pin] = clean(net)
            if not pins:
                raise Unreadable("instance %s has no connections" % name)
            self.cells[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.drivers:
                        raise Unreadable("net %s has two drivers" % net)
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        if not self.cells:
            raise Unreadable("no cells in %s" % path)

    @staticmethod
    def is_output(master, pin):
        if master.startswith("sky130_sram"):
            return pin.startswith("dout")
        return pin in OUTPUT_PINS

    def is_register(self, name):
        return bool(REGISTER.match(self.cells[name]))

    def is_port(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.ports


def register_class(master):
    """A register's function without its scan twin's prefix and its drive strength: sdfrtp_2 and dfrtp_1 agree."""
    kind = re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))
    return kind[1:] if re.match(r"s(e?df|dl)", kind) else kind


def register_base(name):
    """A layout register's name without the copy number of a cloned clock gate and without the cell type that
    synthesis appends, which changes when only the register's enable logic changes."""
    name = re.sub(r"(_copy\d+)+$", "", name)
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def leaf_value(name):
    """Random words for a leaf, the same in both netlists, with a bias that changes from word to word so that
    wide gates switch too."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    words = []
    for _ in range(WORDS):
        word = generator.getrandbits(64)
        for _ in range(generator.choice((0, 0, 1, 2, 3))):
            if generator.random() < 0.5:
                word &= generator.getrandbits(64)
            else:
                word |= generator.getrandbits(64)
        words.append(word)
    return tuple(words)


def simulate(netlist, functions, key=lambda name: name, preset=None):
    """Values of every net over random states of the registers, memories and ports."""
    values = dict(preset or {})

    def value(net):
        if net in values:
            return values[net]
        if re.fullmatch(r"\d+'[bh]0+", net):
            result = (0,) * WORDS
        elif re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            result = (MASK,) * WORDS
        elif net not in netlist.drivers:
            result = leaf_value("net:" + net)
        else:
            cell, pin = netlist.drivers[net]
            master = netlist.cells[cell]
            if netlist.is_register(cell) or master.startswith("sky130_sram") or pin == "GCLK":
                base = leaf_value("cell:" + key(cell) + "/" + ("Q" if pin in ("Q", "Q_N") else pin))
                result = tuple(w ^ MASK for w in base) if pin == "Q_N" else base
            else:
                function = functions.get(master, {}).get(pin)
                if function is None:
                    raise Unreadable("no function for %s/%s" % (master, pin))
                values[net] = None
                inputs = {p: value(n) for p, n in netlist.pins[cell].items() if not netlist.is_output(master, p)}
                result = tuple(eval(function, {"ONE": MASK}, {p: v[i] for p, v in inputs.items()}) & MASK
                               for i in range(WORDS))
        values[net] = result
        return result

    return value


def tcl_quote(item):
    """One element of a Tcl list, braced where list parsing would change it."""
    if not item or re.search(r'[\s\\\[\]{}$";]', item):
        return "{%s}" % item
    return item


def tcl_list(items):
    return "{" + " ".join(tcl_quote(item) for item in items) + "}"


def tcl_target(target):
    """A plan's source as a Tcl list: kind, then names and pins, or a list of candidates."""
    kind, _, rest = target.partition(" ")
    if kind in ("peer", "any"):
        return "%s %s" % (kind, rest)
    return " ".join([kind] + [tcl_quote(part) for part in rest.split()])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="release netlist")
    parser.add_argument("new", help="patched netlist")
    parser.add_argument("--liberty", required=True, help="cell library with the output functions")
    parser.add_argument("--unit", required=True, action="append",
                        help="instance prefix of a changed unit, such as u_ring.; may be given more than once")
    parser.add_argument("--registered-full", action="append", default=[], metavar="REGISTER:POINTER:SYNC",
                        help="a FIFO full flag that the release computes from the write pointer POINTER and the "
                             "synchronized read pointer SYNC (Gray, one lap apart) and the patch holds in REGISTER: "
                             "the release's net is read as the register, and its readers move to the register")
    parser.add_argument("--layout", action="store_true",
                        help="the release netlist is a routed layout's: scan twins, repair and clock buffers")
    parser.add_argument("--plan", required=True, help="Tcl plan for the layout script")
    parser.add_argument("--summary", required=True, help="counts and names, one per line")
    args = parser.parse_args()
    unit = tuple(args.unit)

    try:
        functions = read_functions(args.liberty)
        old = Netlist(args.old)
        new = Netlist(args.new)
        key = register_base if args.layout else (lambda name: name)
        value_old = simulate(old, functions, key)
        value_new = simulate(new, functions, key)

        # Full flags that the patch registers: find the release's net by its function, read it as the register
        moved = {}
        for spec in args.registered_full:
            base, pointer, sync = spec.split(":")
            found = [c for c in new.cells if new.is_register(c) and register_base(c) == base]
            if len(found) != 1:
                raise Unreadable("%d registers %s in the patch" % (len(found), base))
            register = found[0]
            bits = sorted((int(re.search(r"\[(\d+)\]", register_base(c)).group(1)), c) for c in old.cells
                          if old.is_register(c) and re.fullmatch(re.escape(pointer) + r"\[\d+\]", register_base(c)))
            if not bits:
                raise Unreadable("no pointer %s in the release" % pointer)
            flag = [MASK] * WORDS
            for index, _ in bits:
                written = leaf_value("cell:%s[%d]/Q" % (pointer, index))
                seen = leaf_value("cell:%s[%d]/Q" % (sync, index))
                lap = MASK if index >= len(bits) - 2 else 0
                flag = [f & ~(w ^ r ^ lap) & MASK for f, w, r in zip(flag, written, seen)]
            roots = [n for n in old.drivers if value_old(n) == tuple(flag) and not old.is_register(old.drivers[n][0])
                     and not any(value_old(i) == tuple(flag) for p, i in old.pins[old.drivers[n][0]].items()
                                 if not old.is_output(old.cells[old.drivers[n][0]], p))]
            if len(roots) != 1:
                raise Unreadable("full flag of %s: %d release nets compute it" % (pointer, len(roots)))
            output = [n for p, n in new.pins[register].items() if new.is_output(new.cells[register], p)][0]
            moved[roots[0]] = output
            print("eco_netlist_diff: release net %s is the full flag of %s, now %s" % (roots[0], pointer, register))
        if moved:
            value_old = simulate(old, functions, key, {net: value_new(output) for net, output in moved.items()})

        # Release nets that the unit may read: its own, what it reads from outside, registers, ports and the
        # top level's own gates (reset and scan distribution)
        offer = {}
        for net in sorted(set(old.drivers) | set(old.sinks)):
            driver = old.drivers.get(net)
            inside = driver is not None and driver[0].startswith(unit)
            read = any(c.startswith(unit) for c, _ in old.sinks.get(net, []))
            register = driver is not None and old.is_register(driver[0])
            top = driver is not None and "." not in driver[0]
            if not (inside or read or register or top or old.is_port(net)):
                continue
            offer.setdefault(value_old(net), []).append(net)

        unit_old = sorted(c for c in old.cells if c.startswith(unit))
        unit_new = sorted(c for c in new.cells if c.startswith(unit))
        # A layout's register stands for the patch's register of the same base name and function; clock gate
        # copies stand with their original
        alias = {}
        if args.layout:
            old_by_base = {}
            for c in unit_old:
                if old.is_register(c):
                    old_by_base.setdefault(register_base(c), []).append(c)
            for c in unit_new:
                if not new.is_register(c):
                    continue
                candidates = [o for o in sorted(old_by_base.get(register_base(c), []), key=lambda o: ("_copy" in o, o))
                              if register_class(old.cells[o]) == register_class(new.cells[c])]
                if candidates:
                    alias[c] = candidates[0]
            kept_bases = {register_base(c) for c in alias}
            registers_removed = [c for c in unit_old if old.is_register(c) and register_base(c) not in kept_bases]
        else:
            alias = {c: c for c in unit_new if new.is_register(c) and old.cells.get(c) == new.cells[c]}
            registers_removed = [c for c in unit_old if old.is_register(c) and c not in alias]
        registers_kept = set(alias)

        # Pins whose signal changed, and the gates of the patch that they need
        added = []
        connections = []
        created = {}
        inverters = {}
        inverted = {}

        def release_source(net):
            """A release net with the same values, preferring the unit's own and the unbuffered."""
            candidates = offer.get(value_new(net), [])
            if not candidates:
                return None
            def rank(name):
                driver = old.drivers.get(name)
                return (0 if driver and driver[0].startswith(unit) else 1 if driver else 2, name)
            return sorted(candidates, key=rank)

        def origin(found):
            """The layout's source of one of several release nets with the same values."""
            driver = old.drivers.get(found[0])
            if driver is None:
                return "port " + layout_name(found[0])
            if not driver[0].startswith(unit):
                return "any " + tcl_list("%s/%s" % (layout_name(old.drivers[n][0]), old.drivers[n][1])
                                         for n in found if n in old.drivers)
            return "cell %s %s" % (layout_name(driver[0]), driver[1])

        def source(net):
            if re.fullmatch(r"\d+'[bh]0+", net):
                return "const 0"
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                return "const 1"
            if inverted.get(net):
                return "new " + layout_name(net)
            found = release_source(net)
            if found:
                return origin(found)
            # The complement of a release net costs one inverter, where the patch would copy a whole cone
            inverse = offer.get(tuple(w ^ MASK for w in value_new(net)))
            if inverse and not (new.drivers.get(net, ("",))[0].startswith(unit) and
                                new.is_register(new.drivers[net][0])):
                name = "%seco_inv_%d" % (unit[0], len(inverters))
                inverters[name] = "sky130_fd_sc_hd__inv_1"
                added.append(name)
                connections.append((layout_name(name), "A", origin(inverse)))
                connections.append((layout_name(name), "Y", "new " + layout_name(net)))
                inverted[net] = True
                return "new " + layout_name(net)
            driver = new.drivers.get(net)
            top_gate = driver is not None and "." not in driver[0] and not new.is_register(driver[0])
            if driver is None or not (driver[0].startswith(unit) or top_gate) or driver[0] in registers_kept:
                raise Unreadable("net %s has no source in the release layout" % net)
            if driver[0] not in created:
                build(driver[0])
            return "new " + layout_name(net)

        def build(cell):
            created[cell] = True
            added.append(cell)
            master = new.cells[cell]
            for pin, net in sorted(new.pins[cell].items()):
                if new.is_output(master, pin):
                    connections.append((layout_name(cell), pin, "new " + layout_name(net)))
                elif pin in CLOCK_PINS and new.is_register(cell):
                    peers = ["%s/%s" % (layout_name(alias[c]), p) for c, p in new.sinks.get(net, [])
                             if c in registers_kept and p in CLOCK_PINS and not re.search(r"__s?dl", new.cells[c])]
                    if not peers:
                        raise Unreadable("clock net %s of %s has no kept register" % (net, cell))
                    connections.append((layout_name(cell), pin, "peer " + tcl_list(peers)))
                else:
                    connections.append((layout_name(cell), pin, source(net)))

        for cell in unit_new:
            if new.is_register(cell) and cell not in registers_kept and cell not in created:
                build(cell)
        for cell in sorted(registers_kept):
            master = new.cells[cell]
            for pin, net in sorted(new.pins[cell].items()):
                if new.is_output(master, pin) or pin in CLOCK_PINS:
                    continue
                if value_new(net) != value_old(old.pins[alias[cell]][pin]):
                    connections.append((layout_name(alias[cell]), pin, source(net)))

        # Readers of a registered full flag move to the register
        for net, output in sorted(moved.items()):
            for cell, pin in sorted(old.sinks.get(net, [])):
                connections.append((RELEASE + layout_name(cell), pin, "new " + layout_name(output)))

        # What the rest of the design reads from the unit must keep its values
        for net in sorted(old.drivers):
            driver = old.drivers[net]
            if not driver[0].startswith(unit) or old.is_register(driver[0]):
                continue
            # In a layout, top-level repair and clock buffers pass the unit's nets on; only other units read them
            outside = [(c, p) for c, p in old.sinks.get(net, []) if not c.startswith(unit) and
                       not (args.layout and "." not in c)]
            if not outside and not old.is_port(net):
                continue
            if value_old(net) not in {value_new(n) for n in new.drivers if new.drivers[n][0].startswith(unit)} | \
                    {value_new(n) for n in new.sinks if any(not c.startswith(unit) for c, _ in new.sinks[n])}:
                raise Unreadable("the unit no longer drives the value of release net %s, read by %s" % (net, outside[:3]))

        # Rewire a release gate instead of adding its twin, where the twin's readers are exactly that gate's
        # readers and nothing else reads the gate: its output net, buffers and wires then stay
        used = {t.split()[1] for _, _, t in connections if t.startswith("cell ")}
        rewired = {}
        for cell in list(added):
            if cell in inverters or new.is_register(cell):
                continue
            master = new.cells[cell]
            outputs = [p for p in new.pins[cell] if new.is_output(master, p)]
            if len(outputs) != 1:
                continue
            target = "new " + layout_name(new.pins[cell][outputs[0]])
            readers = {(i, p) for i, p, t in connections if t == target and i not in {layout_name(c) for c in added}}
            if not readers:
                continue
            for candidate in unit_old:
                if old.cells[candidate] != master or old.is_register(candidate) or candidate in rewired.values():
                    continue
                if layout_name(candidate) in used:
                    continue
                release_readers = {(layout_name(c), p) for c, p in old.sinks.get(old.pins[candidate][outputs[0]], [])}
                if release_readers == readers:
                    rewired[cell] = candidate
                    break
        for cell, candidate in rewired.items():
            master = new.cells[cell]
            output = [p for p in new.pins[cell] if new.is_output(master, p)][0]
            target = "new " + layout_name(new.pins[cell][output])
            readers = {(layout_name(c), p) for c, p in old.sinks.get(old.pins[candidate][output], [])}
            kept_connections = []
            for inst, pin, where in connections:
                if where == target and (inst, pin) in readers:
                    continue
                if inst == layout_name(cell) and pin == output:
                    continue
                if inst == layout_name(cell):
                    inst = RELEASE + layout_name(candidate)
                if where == target:
                    where = "cell %s %s" % (layout_name(candidate), output)
                kept_connections.append((inst, pin, where))
            connections = kept_connections
            added.remove(cell)

        # In a layout, a patch gate whose readers are the ends of a release net's buffer tree drives that tree's
        # root instead, so the buffers and their wires stay. The release gate that drove the root moves to a net of
        # its own with the tree's other ends, or is left unread.
        detached = []
        taken = set()
        if args.layout:
            def is_buffer(cell):
                return re.search(r"__(buf|clkbuf|dlygate|dlymetal)", old.cells[cell]) is not None

            def is_inverter(cell):
                return re.search(r"__(inv|clkinv)_", old.cells[cell]) is not None

            def tree_ends(net, inverted=False, depth=0):
                """Pins that a net reaches through buffers and pairs of inverters; None where a pin reads it
                inverted."""
                ends = set()
                for cell, pin in old.sinks.get(net, []):
                    output = old.pins[cell].get("X") if is_buffer(cell) else old.pins[cell].get("Y") \
                        if is_inverter(cell) else None
                    if output is not None and depth < 12:
                        below = tree_ends(output, inverted ^ is_inverter(cell), depth + 1)
                        if below is None:
                            return None
                        ends |= below
                    elif inverted:
                        return None
                    else:
                        ends.add((layout_name(cell), pin))
                return ends

            trees = []
            for net, (cell, pin) in sorted(old.drivers.items()):
                if not cell.startswith(unit) or old.is_register(cell) or is_buffer(cell) or is_inverter(cell):
                    continue
                if any(is_buffer(c) or is_inverter(c) for c, _ in old.sinks.get(net, [])):
                    ends = tree_ends(net)
                    if ends:
                        trees.append((net, cell, pin, frozenset(ends)))
            added_names = {layout_name(c) for c in added}
            for cell in list(added):
                if cell in inverters or new.is_register(cell):
                    continue
                master = new.cells[cell]
                outputs = [p for p in new.pins[cell] if new.is_output(master, p)]
                if len(outputs) != 1:
                    continue
                target = "new " + layout_name(new.pins[cell][outputs[0]])
                readers = frozenset((i, p) for i, p, t in connections if t == target and i not in added_names)
                if len(readers) < 2:
                    continue
                fits = [tree for tree in trees if readers <= tree[3] and tree[0] not in taken]
                if not fits:
                    continue
                net, driver, pin, ends = min(fits, key=lambda tree: (len(tree[3]), tree[0]))
                taken.add(net)
                root = sorted(sink for sink in old.sinks[net] if is_buffer(sink[0]) or is_inverter(sink[0]))[0]
                where = "cell %s %s" % (layout_name(root[0]), root[1])
                split = "new " + layout_name(net) + "_cut"
                connections = [(i, p, where if t == target else t) for i, p, t in connections
                               if not (t == target and (i, p) in readers)]
                connections.append((RELEASE + layout_name(driver), pin, split))
                elsewhere = {(i.lstrip(RELEASE), p) for i, p, _ in connections}
                for reader, reader_pin in sorted(ends - readers - elsewhere):
                    connections.append((RELEASE + reader, reader_pin, split))
                if not ends - readers - elsewhere:
                    detached.append((driver, pin))
        detached_pins = set(detached)

        # Release gates that nothing reads any more, which the layout script removes as it finds them
        reconnected = {(i.lstrip(RELEASE), p) for i, p, _ in connections}
        sources = {t.split()[1] for _, _, t in connections if t.startswith("cell ")}
        rewired_names = {layout_name(c) for c in rewired.values()}
        live = set()
        work = []
        for cell in old.cells:
            gate = cell.startswith(unit) and not old.is_register(cell)
            if (not gate and cell not in registers_removed) or layout_name(cell) in sources | rewired_names:
                work.append(cell)
        while work:
            cell = work.pop()
            if cell in live:
                continue
            live.add(cell)
            master = old.cells[cell]
            for pin, net in old.pins[cell].items():
                if old.is_output(master, pin) or (layout_name(cell), pin) in reconnected:
                    continue
                driver = old.drivers.get(net)
                if driver and driver[0].startswith(unit) and not old.is_register(driver[0]) and \
                        driver not in detached_pins:
                    work.append(driver[0])
        dead = sorted(c for c in unit_old if not old.is_register(c) and c not in live)
    except (OSError, Unreadable) as error:
        print("eco_netlist_diff: %s" % error, file=sys.stderr)
        return 1

    # Gates of the patch whose names the release gave to other gates get a suffix
    masters = dict(new.cells)
    masters.update(inverters)
    renamed = {}
    for cell in added:
        if cell in old.cells:
            name = cell + "_eco"
            while name in old.cells:
                name += "_eco"
            renamed[layout_name(cell)] = layout_name(name)
    connections = [(i[1:] if i.startswith(RELEASE) else renamed.get(i, i), p, t) for i, p, t in connections]

    with open(args.plan, "w") as plan:
        plan.write("# Written by scripts/eco_netlist_diff.py from %s and %s\n" % (args.old, args.new))
        plan.write("set eco_remove %s\n" % tcl_list(layout_name(c) for c in registers_removed))
        plan.write("set eco_add {%s}\n" % " ".join(
            "{%s %s}" % (tcl_quote(renamed.get(layout_name(c), layout_name(c))), masters[c]) for c in added))
        plan.write("set eco_connect {%s}\n" % " ".join(
            "{%s %s {%s}}" % (tcl_quote(i), p, tcl_target(t)) for i, p, t in connections))

    registers_added = [c for c in added if c in new.cells and new.is_register(c)]
    with open(args.summary, "w") as summary:
        summary.write("unit_cells_release %d\n" % len(unit_old))
        summary.write("unit_cells_patch %d\n" % len(unit_new))
        summary.write("registers_removed %d\n" % len(registers_removed))
        summary.write("cells_added %d\n" % len(added))
        summary.write("registers_added %d\n" % len(registers_added))
        summary.write("gates_rewired %d\n" % len(rewired))
        summary.write("gates_unread %d\n" % len(dead))
        summary.write("connections %d\n" % len(connections))
        if args.layout:
            summary.write("trees_kept %d\n" % len(taken))
        for cell in dead:
            summary.write("unread %s %s\n" % (cell, old.cells[cell]))
        for cell, candidate in sorted(rewired.items()):
            summary.write("rewired %s %s\n" % (candidate, old.cells[candidate]))
        for cell in registers_removed:
            summary.write("removed %s %s\n" % (cell, old.cells[cell]))
        for cell, pin in detached:
            summary.write("cut %s %s\n" % (cell, old.cells[cell]))
        for cell in added:
            name = renamed.get(layout_name(cell), layout_name(cell)).replace("\\[", "[").replace("\\]", "]")
            summary.write("added %s %s\n" % (name, masters[cell]))
    print("eco_netlist_diff: %s removes %d registers and %d unread gates, adds %d cells (%d registers), rewires %d "
          "gates, %d connections" % (" ".join(unit), len(registers_removed), len(dead), len(added), len(registers_added),
                                     len(rewired), len(connections)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
