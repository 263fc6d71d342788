#!/usr/bin/env python3
"""Shift random patterns through every scan chain of the gce_top netlist, with the gce_tile netlist in
its tiles, capture once and shift a second pattern. Each chain must return both patterns at its scan_out
after as many cycles as it has flops, with the polarity that its members give, and must unload something
other than a shifted pattern after the capture."""

import argparse
import os
import re
import subprocess
import sys

from design_sources import simulator_command

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

CHAIN = re.compile(r"^chain (\d+) scan_in\[(\d+)\] -> scan_out\[(\d+)\] flops (\d+)$")
FLOP = re.compile(r"^  (\S+)$")
SCAN = re.compile(r"^SCAN (\d+) ([01]) ([0-9a-f]+) ([0-9a-f]+)$")
END = re.compile(r"^SCAN END cycles (\d+) chains (\d+)$")
ENABLE = re.compile(r"^SCAN ENABLE changes (\d+)$")
# Lines of the simulator's own summary
SIMULATOR = re.compile(r"^- (\S+: Verilog \$finish|S i m u l a t i o n   R e p o r t.*|Verilator: .*)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
INSTANCE_START = re.compile(r"^ (\\\S+|[A-Za-z_]\w*) (\\\S+ |[A-Za-z_][\w$]*) ?\(", re.M)
CELL_USE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)


class CheckError(Exception):
    pass


def package_value(name):
    with open(os.path.join("rtl", "gce_pkg.sv")) as handle:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)", handle.read())
    if not match:
        raise CheckError(f"no {name} in rtl/gce_pkg.sv")
    return int(match.group(1))


def read_chains(path):
    """[(input port, output port, flops, member names)] from the flow's chain report; every line must parse."""
    if not os.path.isfile(path):
        raise CheckError(f"missing chain report {path}")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if match := CHAIN.match(line):
                chains.append((int(match.group(2)), int(match.group(3)), int(match.group(4)), []))
            elif (match := FLOP.match(line)) and chains:
                chains[-1][3].append(match.group(1).replace("\\[", "[").replace("\\]", "]"))
            else:
                raise CheckError(f"{path} line {number} not understood: {line}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for scan_in, _, flops, members in chains:
        if flops != len(members):
            raise CheckError(f"{path}: chain from scan_in[{scan_in}] declares {flops} flops and lists {len(members)}")
    return chains


def instance_cells(path):
    """Cell of every instance of a netlist, by the name the chain report gives it."""
    with open(path) as handle:
        return {name.lstrip("\\"): cell for cell, name in CELL_USE.findall(handle.read())}


def inversions(members, cells, path):
    """Inverting stages along a chain. A scan flop (SDFH) gives only QN. A flop with a clear gives QN
    behind the scan mux that the scan swap put ahead of it (an AO22, which keeps the polarity)."""
    count = 0
    for name in members:
        cell = cells.get(name)
        if cell is None:
            raise CheckError(f"chain member {name} is not in {path}")
        if cell.startswith("SDFH"):
            count += 1
        elif cell.startswith("DFFASRHQN") and cells.get(f"{name}_scan_mux", "").startswith("AO22"):
            count += 1
        else:
            raise CheckError(f"chain member {name} in {path} is a {cell}, not a scan flop or a flop with a scan mux")
    return count


def cell_types(paths):
    types = set()
    for path in paths:
        with open(path) as handle:
            for cell, _ in CELL_USE.findall(handle.read()):
                types.add(cell)
    return types


def write_models(folder, libraries, netlists):
    """Cell models from the Liberty functions, and the clock gates, which Liberty gives as a table."""
    os.makedirs(folder, exist_ok=True)
    cells = os.path.join(folder, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    ran = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"],
                         capture_output=True, text=True, timeout=600)
    if ran.returncode != 0 or not os.path.isfile(cells):
        raise CheckError(f"cell models not written: {ran.stderr[-2000:]}")
    with open(cells) as handle:
        modelled = set(re.findall(r"^module (\S+?)\(", handle.read(), flags=re.M))

    # Clock gates and physical cells that Liberty leaves without a function
    extra = os.path.join(folder, "extra_cells.v")
    with open(extra, "w") as handle:
        handle.write("// Written by scripts/scan_shift.py\n")
        for cell in sorted(cell_types(netlists)):
            if cell in modelled or not cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
                continue
            if GATE.match(cell):
                handle.write(f"module {cell} (GCLK, ENA, SE, CLK);\n"
                             "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
                             "  always_latch if (!CLK) enable = ENA | SE;\n"
                             "  assign GCLK = CLK & enable;\nendmodule\n")
            elif PHYSICAL.match(cell):
                handle.write(f"module {cell};\nendmodule\n")
            else:
                raise CheckError(f"no model for cell {cell}")
    return [cells, extra]


def simulation_copy(path, folder):
    """The netlist with every instance that shares its name with a net renamed, which the simulator's
    C++ cannot hold; the connections are unchanged."""
    with open(path) as handle:
        text = handle.read()
    nets = set(re.findall(r"^\s*(?:input|output|inout|wire)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, flags=re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = match.group(2).strip()
        if name not in nets:
            return match.group(0)
        renamed += 1
        new = f"{name}_cell " if name.startswith("\\") else f"{name}_cell"
        return f" {match.group(1)} {new}{match.group(0)[match.end(2) - match.start(0):]}"

    text = INSTANCE_START.sub(rename, text)
    copy = os.path.join(folder, os.path.basename(os.path.dirname(path)) + "_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(f"// Written by scripts/scan_shift.py from {path}, {renamed} instances renamed\n")
        handle.write(text)
    return copy, renamed


def build_simulation(build, models, netlists, jobs):
    memories = sorted(os.path.join("rtl", "models", name) for name in os.listdir(os.path.join("rtl", "models")))
    sources = [os.path.join("rtl", "gce_pkg.sv")] + models + memories + netlists + [os.path.join("tb", "scan_shift_tb.sv")]
    command = simulator_command("scan_shift_tb", os.path.join(build, "obj"), jobs, sources,
                                ["-O1", "--x-initial", "unique", "--x-assign", "unique"])
    built = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    with open(os.path.join(build, "build.log"), "w") as handle:
        handle.write(built.stdout + built.stderr)
    if built.returncode != 0:
        raise CheckError(f"simulation build failed, see {build}/build.log")
    return os.path.join(build, "obj", "scan_shift_tb")


def simulate(binary, build, cycles, seed, reset):
    """One run of two loads of the given length around a capture; reset 0 holds both reset ports
    asserted throughout."""
    ran = subprocess.run([binary, f"+cycles={cycles}", f"+seed={seed}", f"+reset={reset}", "+verilator+rand+reset+2",
                          f"+verilator+seed+{seed}"], capture_output=True, text=True, timeout=900)
    log = os.path.join(build, f"scan_shift_reset_{reset}.log")
    with open(log, "w") as handle:
        handle.write(ran.stdout + ran.stderr)
    if ran.returncode != 0:
        raise CheckError(f"simulation ended with code {ran.returncode}, see {log}")
    return ran.stdout


def read_trace(text, width, cycles):
    inputs, outputs, enables = [], [], []
    end = None
    changes = None
    for number, line in enumerate(text.splitlines(), 1):
        if match := SCAN.match(line):
            if int(match.group(1)) != len(inputs) + 1:
                raise CheckError(f"trace line {number}: cycle {match.group(1)} out of order")
            enables.append(int(match.group(2)))
            inputs.append(int(match.group(3), 16))
            outputs.append(int(match.group(4), 16))
        elif match := ENABLE.match(line):
            changes = int(match.group(1))
        elif match := END.match(line):
            end = (int(match.group(1)), int(match.group(2)))
        elif not SIMULATOR.match(line):
            raise CheckError(f"trace line {number} not understood: {line}")
    if end is None:
        raise CheckError("trace has no end line")
    if end != (len(inputs), width):
        raise CheckError(f"trace ends with {end}, but has {len(inputs)} cycles of {width} chains")

    # The testbench checks every scan_en change against the interface rule
    if not changes:
        raise CheckError("trace shows no scan_en change with clk running, so the scan_en rule was not exercised")
    if enables != [1] * cycles + [0] + [1] * cycles:
        captures = [str(number) for number, enable in enumerate(enables, 1) if not enable]
        raise CheckError(f"trace is not {cycles} shift edges, one capture and {cycles} shift edges: "
                         f"{len(enables)} edges, capture at {', '.join(captures) or 'none'}")
    return inputs, outputs, changes


def bits(words, index):
    return [(word >> index) & 1 for word in words]


def delay_found(sent, received, longest):
    """The delay and inversion at which a chain returns what was sent, or None."""
    for delay in range(1, longest + 1):
        for inverted in (0, 1):
            if all(received[n] == sent[n - delay + 1] ^ inverted for n in range(delay, len(sent))):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="final", help="netlist stage of both levels (scan_stitch on)")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files with every cell")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=200, help="cycles beyond the longest chain")
    args = parser.parse_args()
    os.chdir(REPOSITORY)

    problems = []
    lines = []
    try:
        tiles = package_value("TILES")
        tile_chains = package_value("TILE_SCAN_CHAINS")
        width = tiles * tile_chains + package_value("TOP_SCAN_CHAINS")

        netlists = [os.path.join(args.build, level, f"{args.stage}.v") for level in ("gce_tile", "gce_top")]
        for path in netlists + args.lib:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        tile_cells, top_cells = (instance_cells(path) for path in netlists)

        # Chains as the top's ports see them, with the inversions of their members
        expected = {}
        tile_report = read_chains(os.path.join(args.build, "gce_tile", "reports", "scan_chains.txt"))
        if len(tile_report) != tile_chains:
            raise CheckError(f"tile report has {len(tile_report)} chains, TILE_SCAN_CHAINS is {tile_chains}")
        for tile in range(tiles):
            for scan_in, scan_out, flops, members in tile_report:
                expected[tile * tile_chains + scan_in] = (tile * tile_chains + scan_out, flops,
                                                          inversions(members, tile_cells, netlists[0]),
                                                          f"tile {tile} chain {scan_in}")
        for scan_in, scan_out, flops, members in read_chains(os.path.join(args.build, "gce_top", "reports", "scan_chains.txt")):
            if scan_in in expected:
                raise CheckError(f"top chain from scan_in[{scan_in}] overlaps a tile chain")
            clears = sum(1 for name in members if top_cells.get(name, "").startswith("DFFASRHQN"))
            label = f"top chain {scan_in}" + (f", {clears} with a clear" if clears else "")
            expected[scan_in] = (scan_out, flops, inversions(members, top_cells, netlists[1]), label)
        if sorted(expected) != list(range(width)) or sorted(out for out, _, _, _ in expected.values()) != list(range(width)):
            raise CheckError(f"chains do not cover scan_in and scan_out 0..{width - 1} once each")
        longest = max(flops for _, flops, _, _ in expected.values())
        os.makedirs(args.work, exist_ok=True)
        models = write_models(os.path.join(args.work, "models"), args.lib, netlists)
        copies = []
        for path in netlists:
            copy, renamed = simulation_copy(path, args.work)
            copies.append(copy)
            lines.append(f"{path}: {renamed} instances named like a net renamed for the simulator")
        netlists = copies
        cycles = longest + args.margin
        binary = build_simulation(args.work, models, netlists, args.jobs)
        lines.insert(0, f"scan shift of the {args.stage} netlists, {width} chains, {cycles} cycles, seed {args.seed}")

        # Run with the resets released, then with both held asserted: scan_en
        # holds every clear off, so the chains must shift the same.
        for reset, title in ((1, "resets released"), (0, "resets asserted")):
            inputs, outputs, changes = read_trace(simulate(binary, args.work, cycles, args.seed, reset), width, cycles)
            lines.append(f"load, capture and load with {title}, {changes} scan_en changes with clk running "
                         "kept the 8.0 ns rule")
            lines.append(f"{'scan_in':>7} {'scan_out':>8} {'flops':>5} {'polarity':>8}  result  chain")
            compare(expected, inputs, outputs, cycles, longest + args.margin // 2, title, lines, problems)
    except (OSError, CheckError, subprocess.TimeoutExpired, ValueError) as error:
        problems.append(f"the check could not run: {error}")

    for line in lines:
        print(line)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"SCAN SHIFT FAIL ({len(problems)} problems)")
        return 1
    print(f"SCAN SHIFT PASS ({len(expected)} chains, two loads around a capture, resets released and asserted)")
    return 0


def load_result(sent, received, flops, inverted, search):
    """None if the chain returns what was sent, else what it returned."""
    if all(received[n] == sent[n - flops + 1] ^ inverted for n in range(flops, len(sent))):
        return None
    found = delay_found(sent, received, search)
    return "no delay matches" if found is None else \
        f"matches after {found[0]} cycles, {'inverted' if found[1] else 'same'}"


def capture_shifted(sent, received, flops, inverted, capture):
    """Whether the unload after the capture edge is what a shift at that edge would have given."""
    return all(received[n] == sent[n - flops + 1] ^ inverted for n in range(capture, capture + flops))


def compare(expected, inputs, outputs, cycles, search, title, lines, problems):
    """Each chain's scan_out against its scan_in in both loads, delayed by its length and inverted by its
    members. The first outputs of the second load are the captured bits, which only have to differ from
    a shift."""
    for scan_in in sorted(expected):
        scan_out, flops, inverting, label = expected[scan_in]
        sent = bits(inputs, scan_in)
        received = bits(outputs, scan_out)
        inverted = inverting % 2
        polarity = "inverted" if inverted else "same"
        faults = []
        for load, start in (("first load", 0), ("second load", cycles + 1)):
            seen = load_result(sent[start:start + cycles], received[start:start + cycles], flops, inverted, search)
            if seen:
                faults.append(f"{load} {seen}")
        if capture_shifted(sent, received, flops, inverted, cycles):
            faults.append("the capture edge shifted")
        if not faults:
            lines.append(f"{scan_in:7d} {scan_out:8d} {flops:5d} {polarity:>8}  pass    {label}")
            continue
        lines.append(f"{scan_in:7d} {scan_out:8d} {flops:5d} {polarity:>8}  FAIL    {label}: {', '.join(faults)}")
        problems.append(f"{title}, {label} (scan_in[{scan_in}] -> scan_out[{scan_out}], {flops} flops): "
                        f"{', '.join(faults)}")


if __name__ == "__main__":
    sys.exit(main())
