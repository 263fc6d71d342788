#!/usr/bin/env python3
"""Power of one sign-off run by functional group, in mW and in nJ per brick."""

import argparse
import collections
import json
import os
import re
import sys
import tomllib

# Output pins of the kit's cells and of the macros; everything else is an input
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}

# Groups by instance name, first match wins
GROUPS = {
    "gce_tile": [
        ("clock tree", r"^(clkbuf_|clock_|clkload|delay)"),
        ("clock gates", r"u_icg$"),
        ("charge shift register", r"^(u_charge_shift\.|charge_word\[)"),
        ("coefficient registers", r"(^coef\[|\.coef\[|\.tag_coef\[)"),
        ("multipliers", r"\.(partial_low|partial_high|product|tag_partial|tag_product)\["),
        ("accumulators", r"\.acc\["),
        ("result registers and readout", r"(\.result\[|^res_data\[|^res_sel\[|u_readout)"),
        ("stall and control", r"(stall|^tag\[|^charge_op\[|rst_n)"),
    ],
    "gce_top": [
        ("clock tree", r"^(clkbuf_|clock_|clkload|delay)"),
        ("memory clock gates", r"(u_sram|u_memory|u_kernel)\.u_clock_gate\."),
        ("charge bank wrappers", r"^u_charge_bank\."),
        ("charge writer", r"^u_charge_writer\."),
        ("bank read and rotator", r"^u_bank_read\."),
        ("sequencer and kernel wrapper", r"^u_sequencer\."),
        ("stream input and FIFO", r"^u_stream_in\."),
        ("stream output and FIFO", r"^u_stream_out\."),
        ("drain", r"^u_drain\."),
        ("potential unit and wrappers", r"^u_potential\."),
        ("stall control", r"^u_stall"),
        ("registers, AXI4-Lite and resets", r"^(u_control\.|u_regfile|u_reset|tile_rst_n)"),
    ],
}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"FAIL {path}: unexpected header {header}")
        total = header.index("total_w")
        internal = header.index("internal_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"FAIL {path}:{number}: {len(fields)} fields, {len(header)} expected")
            power[clean(fields[0])] = (fields[1], float(fields[total]) * 1000.0, float(fields[internal]) * 1000.0)
    if not power:
        sys.exit(f"FAIL {path}: no instances")
    return power


def read_netlist(path, top):
    """Instances of the top module as {name: (cell, {pin: net})}"""
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"FAIL {path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    instances = {}
    statement = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]*)\s*\)")
    for match in statement.finditer(body):
        cell, name, ports = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: clean(net) for pin, net in connection.findall(ports) if net.strip()}
        instances[clean(name)] = (cell, pins)
    if not instances:
        sys.exit(f"FAIL {path}: no instances in {top}")
    return instances


def group_of_name(level, name):
    for group, pattern in GROUPS[level]:
        if re.search(pattern, name):
            return group
    return None


def assign_groups(level, power, instances, macros):
    """Named cells by their name; every other cell is charged to the groups of the
    registers it feeds, and a cell that feeds only macros and ports to those that drive it."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)

    group = {}
    for name in power:
        named = group_of_name(level, name)
        if named:
            group[name] = named

    def search(start, step):
        seen = {start}
        frontier = [start]
        found = collections.Counter()
        for depth in range(64):
            following = []
            for name in frontier:
                for neighbour in step(name):
                    if neighbour in seen or neighbour in macros:
                        continue
                    seen.add(neighbour)
                    if neighbour in group and not group[neighbour].startswith("clock"):
                        found[group[neighbour]] += 1
                    else:
                        following.append(neighbour)
            if found:
                return found.most_common(1)[0][0]
            frontier = following
            if not frontier:
                return None
        return None

    def forward(name):
        cell, pins = instances.get(name, (None, {}))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                yield from loads.get(net, [])

    def backward(name):
        cell, pins = instances.get(name, (None, {}))
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net in drivers:
                yield drivers[net]

    for name, (cell, watts, internal) in power.items():
        if name in group or name in macros:
            continue
        if watts == 0.0:
            group[name] = "fill and decap"
            continue
        if name not in instances:
            group[name] = "not in the netlist"
            continue
        group[name] = search(name, forward) or search(name, backward) or "other"
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", help="limits file with the macros' added power")
    parser.add_argument("--tile-run", help="the tile's sign-off run, for the top")
    parser.add_argument("--bricks", type=int, required=True, help="bricks in the workload run")
    arguments = parser.parse_args()

    report = json.load(open(os.path.join(arguments.run, "report.json")))
    figures = report["figures"]
    for key in ("power_mw", "workload_ns", "workload_energy_nj"):
        if key not in figures:
            sys.exit(f"FAIL {arguments.run}: no figure {key}")
    power = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
    instances = read_netlist(arguments.netlist, arguments.level)

    added = {}
    if arguments.limits:
        limits = tomllib.load(open(arguments.limits, "rb"))
        added = limits.get("power", {}).get("macro_mw", {})
    tile_mw = None
    if arguments.tile_run:
        tile_mw = json.load(open(os.path.join(arguments.tile_run, "report.json")))["figures"]["power_mw"]

    # Macros: memories by name, tiles at their own run's power
    macros = {}
    rows = collections.OrderedDict()
    tiles = 0
    for name, (cell, pins) in instances.items():
        if cell.startswith("fakeram"):
            if cell not in added:
                sys.exit(f"FAIL no added power for {cell} in {arguments.limits}")
            if name not in power:
                sys.exit(f"FAIL memory {name} has no power row")
            macros[name] = cell
            label = "memory " + re.sub(r"\.(u_sram|u_memory)?\.?u_macro$", "", name)
            label = label.replace(".u_macro", "")
            label += f" (Liberty {power[name][1]:.2f}, internal {power[name][2]:.2f}; added {added[cell]:g})"
            rows[label] = power[name][1] + added[cell]
        elif cell == "gce_tile":
            if tile_mw is None:
                sys.exit("FAIL the top holds tiles: give --tile-run")
            macros[name] = cell
            tiles += 1

    if tiles:
        rows[f"tiles, {tiles} at {tile_mw:.3f} mW (their own runs)"] = tiles * tile_mw

    group = assign_groups(arguments.level, power, instances, macros)
    sums = collections.Counter()
    counts = collections.Counter()
    for name, (cell, watts, internal) in power.items():
        if name in macros:
            continue
        sums[group[name]] += watts
        counts[group[name]] += 1
    for name in sorted(sums, key=lambda key: -sums[key]):
        rows[f"{name} ({counts[name]} cells)"] = sums[name]

    total = sum(rows.values())
    nj_per_mw = figures["workload_ns"] / 1000.0 / arguments.bricks
    print(f"{arguments.level}: power_mw {figures['power_mw']:.2f}, workload {figures['workload_ns']:.0f} ns, "
          f"{arguments.bricks} bricks, {figures['workload_energy_nj'] / arguments.bricks:.1f} nJ per brick")
    print(f"{'group':72s} {'mW':>8s} {'nJ/brick':>9s} {'share':>6s}")
    for label, value in rows.items():
        print(f"{label:72s} {value:8.3f} {value * nj_per_mw:9.2f} {100 * value / total:5.1f}%")
    print(f"{'sum':72s} {total:8.3f} {total * nj_per_mw:9.2f}")
    if abs(total - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        sys.exit(f"FAIL groups add up to {total:.3f} mW, the run reports {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
