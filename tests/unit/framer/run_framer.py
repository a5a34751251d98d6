#!/usr/bin/env python3
"""Framer unit test: stimulus, Verilator run and golden check."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(REPO, "build", "datapath")
HERE = os.path.dirname(os.path.abspath(__file__))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
MACRO_DIR = os.path.join(PDK, "sky130A", "libs.ref", "sky130_sram_macros", "verilog")
CELL_DIR = os.path.join(PDK, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8.v", "sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Cycles from a sample on the pins to its frame at the FFT input, when the
# frame's last sample arrives just in time for the launch decision.
LAST_SAMPLE_TO_SLOT = 7


def log(message):
    print(f"[framer] {message}", flush=True)


def copy_macros(build_folder):
    """Copy the SRAM models into the build folder with VERBOSE set to 0."""
    folder = os.path.join(build_folder, "macros")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in MACROS:
        text = open(os.path.join(MACRO_DIR, name)).read()
        text = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
        path = os.path.join(folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


def rtl_files(copies):
    """RTL of the unit, with each copy in place of the file of the same name."""
    names = ["aclr_framer.sv", "aclr_clock_gate.sv", "aclr_sram512.sv", "aclr_sram256.sv"]
    files = {name: os.path.join(REPO, "rtl", name) for name in names}
    for copy in copies:
        name = os.path.basename(copy)
        if name not in files:
            raise SystemExit(f"FAIL: {copy} is no RTL file of the framer")
        if not os.path.isfile(copy):
            raise SystemExit(f"FAIL: no file {copy}")
        files[name] = os.path.abspath(copy)
        log(f"using {copy}")
    return list(files.values())


def build(work, points, rtl, build_folder):
    sources = [os.path.join(HERE, "tb_framer.sv")] + rtl + [
        os.path.join(CELL_DIR, "primitives.v"),
        os.path.join(CELL_DIR, "sky130_fd_sc_hd.v"),
    ] + copy_macros(build_folder)
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2",
        "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-DFUNCTIONAL", "-DUNIT_DELAY=#0",
        "--top-module", "tb_framer", f"-GFFT_POINTS={points}",
        "--Mdir", os.path.join(work, "obj"), "-o", "tb_framer",
    ] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("verilator build failed")
    return os.path.join(work, "obj", "tb_framer")


def bitrev(value, bits):
    result = 0
    for b in range(bits):
        if value >> b & 1:
            result |= 1 << (bits - 1 - b)
    return result


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Script:
    """Per-cycle pin and control script of one segment."""

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.count_enable = 0

    def idle(self, cycles):
        for _ in range(cycles):
            self.lines.append([0, self.count_enable, 0, 0, 0, 0])

    def arm(self):
        self.lines.append([1, self.count_enable, 0, 0, 0, 0])

    def value(self):
        if self.rng.random() < 0.1:
            return self.rng.choice([-32768, 32767])
        return self.rng.randint(-32768, 32767)

    def sample(self, marker=0, spacing=2, extra=0):
        index = len(self.lines)
        self.lines.append([0, self.count_enable, marker, 1, self.value() & 0xFFFF, self.value() & 0xFFFF])
        self.idle(spacing - 1 + extra)
        return index

    def write(self, path):
        with open(path, "w") as handle:
            for arm, enable, marker, valid, i, q in self.lines:
                flags = arm << 3 | enable << 2 | marker << 1 | valid
                handle.write(f"{flags:01x}{i:04x}{q:04x}\n")


def random_extra(rng):
    roll = rng.random()
    if roll < 0.05:
        return rng.randint(20, 60)
    if roll < 0.25:
        return rng.randint(1, 4)
    return 0


def make_segments(rng, points):
    half = points // 2
    segments = []

    # Junk and a marker before the arm, unmarked samples after it
    script = Script(rng)
    script.idle(3)
    for n in range(6):
        script.sample(marker=1 if n == 3 else 0)
    index = script.sample()
    script.lines[index][0] = 1
    for _ in range(5):
        script.sample()
    script.sample(marker=1)
    for m in range(1, 5 * half + 200):
        if m == 37:
            script.count_enable = 1
        script.sample(extra=random_extra(rng))
    segments.append({"kind": 0, "span": 3, "settle": 1, "frames": 2, "gap": 5, "full_rate": False, "align": -1, "script": script})

    # Back-to-back frames at exactly one sample per two cycles
    script = Script(rng)
    script.arm()
    script.idle(7)
    script.count_enable = 1
    script.sample(marker=1)
    for _ in range(6 * half + 100):
        script.sample()
    segments.append({"kind": 0, "span": 7, "settle": 0, "frames": 4, "gap": 0, "full_rate": True, "align": -1, "script": script})

    # Re-arm after a marker, eligibility from an exact frame boundary
    script = Script(rng)
    script.arm()
    script.idle(2)
    script.sample(marker=1)
    for _ in range(150):
        script.sample(extra=random_extra(rng))
    script.arm()
    script.idle(1)
    for _ in range(3):
        script.sample()
    script.sample(marker=1)
    for m in range(1, 6 * half + 200):
        if m == half:
            script.count_enable = 1
        script.sample(extra=1 if rng.random() < 0.3 else 0)
    segments.append({"kind": 0, "span": 12, "settle": 2, "frames": 1, "gap": 40, "full_rate": False, "align": -1, "script": script})

    # Full rate with the frame completing just too late and just in time
    for wait in (points - 1, 0):
        script = Script(rng)
        script.arm()
        script.idle(3)
        script.count_enable = 1
        marker = script.sample(marker=1)
        for _ in range(6 * half + 100):
            script.sample()
        last_line = marker + 2 * (points - 1)
        align = (-(last_line + LAST_SAMPLE_TO_SLOT + wait)) % points
        segments.append({"kind": 0, "span": 9, "settle": 1, "frames": 2, "gap": 2 * points, "full_rate": True,
                         "align": align, "wait": wait, "script": script})

    # One sample per cycle, which must overrun
    script = Script(rng)
    script.arm()
    script.idle(2)
    script.count_enable = 1
    script.sample(marker=1, spacing=1)
    for _ in range(8 * points):
        script.sample(spacing=1)
    segments.append({"kind": 1, "span": 0, "settle": 15, "frames": 128, "gap": 3 * points, "full_rate": True, "align": -1, "script": script})
    return segments


def expected_frames(segment, start_cycle, start_count, points, coeff):
    """Frames of one segment from the framing and window rules."""
    half = points // 2
    bits = points.bit_length() - 1
    lines = segment["script"].lines
    last_arm = max(n for n, line in enumerate(lines) if line[0])
    marker = next(n for n, line in enumerate(lines) if n >= last_arm and line[3] and line[2])
    sample_lines = [n for n, line in enumerate(lines) if n >= marker and line[3]]

    def enable_at_write(line):
        return lines[min(line + 1, len(lines) - 1)][1]

    first = next(k for k in range(len(sample_lines) // half) if enable_at_write(sample_lines[k * half]))
    frames = []
    previous_slot = None
    for index in range(segment["settle"] + segment["frames"]):
        k = first + index
        last_cycle = start_cycle + sample_lines[k * half + points - 1]
        earliest = last_cycle + LAST_SAMPLE_TO_SLOT
        if previous_slot is not None:
            earliest = max(earliest, previous_slot + points)
        slot = earliest + (-(start_count + earliest - start_cycle)) % points
        data = []
        for j in range(points):
            n = bitrev(j, bits)
            line = lines[sample_lines[k * half + n]]
            weight = coeff[n if n < half else points - 1 - n] & 0xFFFF
            yi = (signed16(line[4]) * weight + 32768) >> 16
            yq = (signed16(line[5]) * weight + 32768) >> 16
            data.append((yi & 0xFFFF) << 16 | (yq & 0xFFFF))
        tag = (1 if index >= segment["settle"] else 0) << 4 | segment["span"]
        frames.append({"slot": slot, "tag": tag, "data": data, "frame": k})
        previous_slot = slot
    return frames


def check(log_path, stdout, segments, points, coeff):
    errors = []
    starts = {}
    outputs = []
    issued = []
    overruns = []
    idle_edges = []
    missed_edges = []
    gate_counts = None
    end_cycle = None
    for text in open(log_path):
        fields = text.split()
        if fields[0] == "S":
            starts[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "O":
            outputs.append(tuple(int(v) for v in fields[1:5]) + (int(fields[5], 16),))
        elif fields[0] == "F":
            issued.append(int(fields[1]))
        elif fields[0] == "V":
            overruns.append(int(fields[1]))
        elif fields[0] == "I":
            idle_edges.append(int(fields[1]))
        elif fields[0] == "M":
            missed_edges.append(int(fields[1]))
        elif fields[0] == "C":
            gate_counts = [int(v) for v in fields[1:4]]
        elif fields[0] == "T":
            errors.append(f"segment {fields[1]} did not finish")
        elif fields[0] == "E":
            end_cycle = int(fields[1])
    if end_cycle is None or gate_counts is None:
        errors.append("simulation did not reach its end")
        return errors

    # Gated clock against the unit's work
    busy, idle, edges = gate_counts
    log(f"gate: {edges} unit clock edges, {busy} cycles with work, {idle} without")
    if busy == 0 or idle == 0:
        errors.append(f"gate: watched {busy} cycles with work and {idle} without")
    if idle_edges:
        errors.append(f"gate: the unit clock ran in {len(idle_edges)} cycles without work, "
                      f"the first at cycle {idle_edges[0]}")
    if missed_edges:
        errors.append(f"gate: the unit clock stopped in {len(missed_edges)} cycles with work, "
                      f"the first at cycle {missed_edges[0]}")

    # Group the FFT input into frames
    frames = []
    for cycle, count, first, tag, data in outputs:
        if first:
            frames.append({"start": cycle, "count": count, "tag": tag, "data": [data], "cycles": [cycle]})
        elif frames:
            frames[-1]["data"].append(data)
            frames[-1]["cycles"].append(cycle)
        else:
            errors.append(f"input valid without a first sample at cycle {cycle}")
    for frame in frames:
        if frame["cycles"] != list(range(frame["start"], frame["start"] + points)):
            errors.append(f"frame at cycle {frame['start']} is not {points} consecutive cycles")
        if frame["count"] != 0:
            errors.append(f"frame at cycle {frame['start']} starts at slot count {frame['count']}")
    if issued != [frame["start"] for frame in frames]:
        errors.append("frame_issued pulses do not match the first samples")

    boundaries = [starts[s][0] for s in range(len(segments))] + [end_cycle + 1]
    checked = 0
    for s, segment in enumerate(segments):
        low, high = boundaries[s], boundaries[s + 1]
        seen = [frame for frame in frames if low <= frame["start"] < high]
        seg_overruns = [cycle for cycle in overruns if low <= cycle < high]
        if segment["kind"] == 1:
            if not seg_overruns:
                errors.append(f"segment {s}: no overrun at one sample per cycle")
            log(f"segment {s}: {len(seg_overruns)} overrun pulses at one sample per cycle")
            continue
        if seg_overruns:
            errors.append(f"segment {s}: unexpected overrun at cycle {seg_overruns[0]}")
        expect = expected_frames(segment, starts[s][0], starts[s][1], points, coeff)
        if len(seen) != len(expect):
            errors.append(f"segment {s}: {len(seen)} frames, expected {len(expect)}")
        for index, (got, want) in enumerate(zip(seen, expect)):
            where = f"segment {s} frame {index} (span frame {want['frame']})"
            if got["start"] != want["slot"]:
                errors.append(f"{where}: issued at cycle {got['start']}, expected {want['slot']}")
            if got["tag"] != want["tag"]:
                errors.append(f"{where}: tag {got['tag']:#x}, expected {want['tag']:#x}")
            wrong = [j for j in range(min(len(got["data"]), points)) if got["data"][j] != want["data"][j]]
            if wrong:
                j = wrong[0]
                errors.append(f"{where}: {len(wrong)} samples differ, first j={j} "
                              f"got {got['data'][j]:08x} expected {want['data'][j]:08x}")
            checked += 1
        if "wait" in segment and expect:
            lines = segment["script"].lines
            marker = next(n for n, line in enumerate(lines) if line[2] and line[3])
            ready = starts[s][0] + marker + 2 * (points - 1) + LAST_SAMPLE_TO_SLOT
            if expect[0]["slot"] - ready != segment["wait"]:
                errors.append(f"segment {s}: stimulus waits {expect[0]['slot'] - ready} cycles, "
                              f"meant {segment['wait']}")
        if segment["full_rate"]:
            slots = [frame["start"] for frame in seen]
            if any(b - a != points for a, b in zip(slots, slots[1:])):
                errors.append(f"segment {s}: frames are not in consecutive slots at full rate")
        log(f"segment {s}: {len(seen)} frames compared")

    # Same-word read and write on the history before the overrun test
    overrun_start = starts[len(segments) - 1][0]
    for match in re.finditer(r"^\s*(\d+) WARNING: Writing and reading", stdout, re.M):
        if (int(match.group(1)) + 10) // 20 - 1 < overrun_start:
            errors.append(f"history read and write of one word at time {match.group(1)}")
            break
    if checked == 0:
        errors.append("no frame was checked")
    return errors


def run(points, seed, build_folder, rtl):
    rng = random.Random(seed)
    work = os.path.join(build_folder, f"framer_n{points}")
    os.makedirs(work, exist_ok=True)
    log(f"N={points}: building")
    binary = build(work, points, rtl, build_folder)

    log(f"N={points}: writing stimulus (seed {seed})")
    coeff = [rng.getrandbits(32) for _ in range(points // 2)]
    coeff[0] = (coeff[0] & 0xFFFF0000) | 0xFFFF
    coeff[1] = coeff[1] & 0xFFFF0000
    with open(os.path.join(work, "coeff.hex"), "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in coeff)
    segments = make_segments(rng, points)
    with open(os.path.join(work, "segments.txt"), "w") as handle:
        handle.write(f"{len(segments)}\n")
        for s, segment in enumerate(segments):
            segment["script"].write(os.path.join(work, f"script_{s}.hex"))
            handle.write(f"{segment['kind']} {segment['span']} {segment['settle']} {segment['frames']} "
                         f"{len(segment['script'].lines)} {segment['gap']} {segment['align']}\n")

    log(f"N={points}: simulating")
    log_path = os.path.join(work, "framer.log")
    arguments = [f"+log={log_path}", f"+coeff={os.path.join(work, 'coeff.hex')}",
                 f"+segments={os.path.join(work, 'segments.txt')}", f"+script={os.path.join(work, 'script')}",
                 f"+slot_offset={rng.randrange(points)}"]
    with open(os.path.join(work, "arguments.txt"), "w") as handle:
        handle.write("\n".join(arguments) + "\n")
    result = subprocess.run([binary] + arguments, capture_output=True, text=True, cwd=work)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        return ["simulation failed"]
    log(f"N={points}: checking")
    return check(log_path, result.stdout, segments, points, coeff)


def main():
    parser = argparse.ArgumentParser(description="framer unit test")
    parser.add_argument("--build", default=BUILD, help="build folder")
    parser.add_argument("--source", action="append", default=[],
                        help="copy of an RTL file to build in place of the file of the same name")
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 1
    rtl = rtl_files(args.source)
    failures = 0
    for points, seed in ((256, 11), (128, 12)):
        errors = run(points, seed, os.path.abspath(args.build), rtl)
        for error in errors[:20]:
            log(f"N={points}: {error}")
        if errors:
            failures += 1
        log(f"N={points}: {'FAIL' if errors else 'pass'}")
    print("PASS" if failures == 0 else "FAIL", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
