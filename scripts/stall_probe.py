#!/usr/bin/env python3
"""Build and run tb/stall_probe_tb.sv, and hold its freeze and operand latencies to the limits."""

import argparse
import os
import re
import subprocess
import sys

from design_sources import cell_models, rtl_files, simulator_command

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

FREEZE = re.compile(r"^FREEZE tile (\d+) register (\S+) latency (\d+) observed (\d+)$")
COEFFICIENT = re.compile(r"^OPERAND tile (\d+) coefficient latency (\d+) earliest (\d+) samples (\d+)$")
CHARGE = re.compile(r"^OPERAND tile (\d+) charge word (\d) latency (\d+) earliest (\d+) samples (\d+)$")
FORCED = re.compile(r"^PROBE FORCED (\d+) LOST (\d+)$")
END = re.compile(r"^PROBE END tiles (\d+) registers (\d+)$")
PREFIXES = ("FREEZE", "OPERAND", "PROBE")


def source_files():
    return rtl_files() + cell_models() + ["tb/stall_probe_tb.sv"]


def build_and_run(build, jobs, seed):
    os.makedirs(build, exist_ok=True)
    command = simulator_command("stall_probe_tb", build, jobs, source_files())
    built = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=900)
    if built.returncode != 0:
        sys.stderr.write(built.stdout[-4000:] + built.stderr[-4000:])
        raise RuntimeError("build failed")
    binary = os.path.join(build, "stall_probe_tb")
    ran = subprocess.run([binary, f"+seed={seed}"], cwd=REPOSITORY, capture_output=True, text=True, timeout=300)
    log = os.path.join(build, "stall_probe.log")
    with open(log, "w") as handle:
        handle.write(ran.stdout + ran.stderr)
    if ran.returncode != 0:
        raise RuntimeError(f"simulation ended with code {ran.returncode}, see {log}")
    return ran.stdout


def check(report, freeze_limit, operand_limit):
    problems = []
    freeze = {}
    coefficient = {}
    charge = {}
    forced = None
    end = None

    # every report line must be understood
    for number, line in enumerate(report.splitlines(), 1):
        line = line.strip()
        if not line.startswith(PREFIXES):
            continue
        if match := FREEZE.match(line):
            tile, name, latency, observed = match.groups()
            freeze[(int(tile), name)] = (int(latency), int(observed))
        elif match := COEFFICIENT.match(line):
            tile, latency, earliest, samples = (int(value) for value in match.groups())
            coefficient[tile] = (latency, earliest, samples)
        elif match := CHARGE.match(line):
            tile, word, latency, earliest, samples = (int(value) for value in match.groups())
            charge[(tile, word)] = (latency, earliest, samples)
        elif match := FORCED.match(line):
            forced = tuple(int(value) for value in match.groups())
        elif match := END.match(line):
            end = tuple(int(value) for value in match.groups())
        else:
            problems.append(f"line {number} not understood: {line}")

    if end is None:
        return problems + ["report has no end line"]
    tiles, registers = end
    if forced is None:
        problems.append("report has no forced-stall line")
    elif forced[1] != 0:
        problems.append(f"{forced[1]} memory reads never reached an operand register")

    # freeze latency of every register of every tile
    for tile in range(tiles):
        names = [name for (where, name) in freeze if where == tile]
        if len(names) != registers:
            problems.append(f"tile {tile}: {len(names)} registers reported, {registers} expected")
    for (tile, name), (latency, observed) in sorted(freeze.items()):
        if observed == 0:
            problems.append(f"tile {tile} {name}: never seen to change while a stall took effect")
        if latency > freeze_limit:
            problems.append(f"tile {tile} {name}: freeze latency {latency}, limit {freeze_limit}")

    # operand latency of coefficients and of each charge word
    for tile in range(tiles):
        if tile not in coefficient:
            problems.append(f"tile {tile}: no coefficient figure")
        elif coefficient[tile][2] == 0:
            problems.append(f"tile {tile}: no coefficient read measured")
        elif coefficient[tile][0] > operand_limit:
            problems.append(f"tile {tile}: coefficient latency {coefficient[tile][0]}, limit {operand_limit}")
        for word in range(4):
            if (tile, word) not in charge:
                problems.append(f"tile {tile}: no figure for charge word {word}")
            elif charge[(tile, word)][2] == 0:
                problems.append(f"tile {tile}: no read of charge word {word} measured")
            elif charge[(tile, word)][0] > operand_limit:
                problems.append(f"tile {tile}: charge word {word} latency {charge[(tile, word)][0]}, "
                                f"limit {operand_limit}")

    # summary per tile
    print("tile  freeze  coefficient  charge words 0-3")
    for tile in range(tiles):
        worst = max((latency for (where, _), (latency, _) in freeze.items() if where == tile), default=-1)
        coef = coefficient.get(tile, (-1, 0, 0))[0]
        words = " ".join(str(charge.get((tile, word), (-1, 0, 0))[0]) for word in range(4))
        print(f"{tile:4d}  {worst:6d}  {coef:11d}  {words}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--freeze-limit", type=int, default=3)
    parser.add_argument("--operand-limit", type=int, default=5)
    parser.add_argument("--build", default="build/tb/stall_probe")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log", help="check a saved report instead of building and running")
    args = parser.parse_args()

    os.chdir(REPOSITORY)
    try:
        if args.log:
            with open(args.log) as handle:
                report = handle.read()
        else:
            report = build_and_run(args.build, args.jobs, args.seed)
        problems = check(report, args.freeze_limit, args.operand_limit)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        problems = [str(error)]

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"STALL PROBE FAIL ({len(problems)} problems)")
        return 1
    print(f"STALL PROBE PASS (freeze limit {args.freeze_limit}, operand limit {args.operand_limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
