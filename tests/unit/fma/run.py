#!/usr/bin/env python3
"""FMA unit test."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent

sys.path.insert(0, str(HERE))

from gen_vectors import CATEGORIES  # noqa: E402

RTL_FILES = ["aclr_fma_lzc.sv", "aclr_fma.sv"]


def run(command, log=None, **options):
    print("run:", " ".join(str(word) for word in command), flush=True)
    if log is None:
        return subprocess.run(command, check=True, **options)
    with open(log, "w") as handle:
        finished = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    if finished.returncode != 0:
        print(pathlib.Path(log).read_text()[-4000:])
        raise SystemExit(f"command failed, see {log}")
    return finished


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "unit" / "fma")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="folder holding aclr_fma.sv and aclr_fma_lzc.sv")
    args = parser.parse_args()

    # Take the FMA sources from the chosen RTL folder
    rtl = args.rtl.resolve()
    sources = [rtl / name for name in RTL_FILES]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        raise SystemExit(f"fma unit test: missing {', '.join(missing)}")
    sources.append(HERE / "tb_fma.sv")
    print(f"fma unit test: RTL from {rtl}", flush=True)

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    vectors = build / "vectors.txt"

    # Write vectors from the exact golden
    run([sys.executable, str(HERE / "gen_vectors.py"), "--output", str(vectors),
         "--seed", str(args.seed), "--scale", str(args.scale)])

    # Build the testbench
    run(["verilator", "--binary", "--timing", "-j", "2", "-Wall", "-Wno-fatal",
         "--top-module", "tb_fma", "--Mdir", str(build / "obj"), "-o", "tb_fma",
         *[str(source) for source in sources]],
        log=build / "verilator.log", env={**os.environ, "MAKEFLAGS": "-j2"})

    # Simulate and collect the verdict
    simulation = subprocess.run([str(build / "obj" / "tb_fma"), f"+vectors={vectors}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    verdict = None
    for line in simulation.stdout.splitlines():
        match = re.match(r"tb_fma: category (\d+): (.*)", line)
        if match:
            line = f"tb_fma: {CATEGORIES[int(match.group(1))]}: {match.group(2)}"
        print(line, flush=True)
        if re.match(r"tb_fma: (PASS|FAIL)", line):
            verdict = line
    if simulation.returncode != 0 or verdict is None or "PASS" not in verdict:
        print("fma unit test: FAIL")
        return 1
    print("fma unit test: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
