#!/usr/bin/env python3
"""Run tb/stall_run_tb.sv over several seeds against the reference model, the freeze latency limit and the
top's guarantees at the tile pins."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

from design_sources import cell_models, rtl_files, simulator_command

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gce_model as gce  # noqa: E402

TOP = "stall_run_tb"
SOURCES = ("backpressure", "starvation")
TILES = 8
MAX_BRICKS = 16
RESET_EDGES_MIN = 8
DRAIN_GAP_MIN = 64
BREAKS = ("hold", "reset", "tag", "op", "freeze", "drain")
GUARANTEE_FIELDS = ("resets", "shortest", "quiet", "held", "frozen", "planes", "cut", "slots", "empty", "heads",
                    "stages", "reads", "gaps", "smallest_gap", "failures")

OUT = re.compile(r"^OUT (\d+) ([01]) ([0-9a-f]{32})$")
EVENT = re.compile(r"^EVENT (\d+) source (backpressure|starvation|both|none) start (\d+) length (\d+) "
                   r"since_product (-?\d+) result_loaded (\d+) result_held (\d+) latency ([\d,]+) active ([\d,]+)$")
PRODUCT = re.compile(r"^PRODUCT (\d+)$")
LATE = re.compile(r"^LATE brick (\d+) beat (\d+) cycle (\d+) wait (\d+) drained ([01])$")
REGISTER = re.compile(r"^REGISTER (BRICKS|STALL_OUTPUT|STALL_INPUT|ERROR|SATURATED) (\d+)$")
SOURCE = re.compile(r"^SOURCE (backpressure|starvation) cycles (\d+)$")
COUNTED = re.compile(r"^COUNTED STALL_INPUT (\d+) transits (\d+) open ([01])$")
BETWEEN = re.compile(r"^BETWEEN STALL_INPUT (\d+) counted (\d+) (\d+) open ([01]) brick (\d+) cycle (\d+)$")
STIMULUS = re.compile(r"^STIMULUS late_halves (\d+) plane_holds (\d+) aimed_holds (\d+) aimed_quiet (\d+)$")
FREEZE = re.compile(r"^FREEZE source (backpressure|starvation) tile (\d+) register (\S+) latency (\d+) active (\d+)$")
START = re.compile(r"^RUN START seed (\d+) bricks (\d+) levels ([01]{4})$")
KERNEL = re.compile(r"^RUN KERNEL writes (\d+) shift ([0-9a-f]{8}) cycle (\d+)$")
END = re.compile(r"^RUN END seed (\d+) bricks (\d+) beats (\d+) events (\d+) cycles (\d+) registers (\d+)$")
RUN_FAIL = re.compile(r"^RUN FAIL (.*)$")
GUARANTEE = re.compile(r"^GUARANTEE tile (\d+) " + " ".join(rf"{name} (-?\d+)" for name in GUARANTEE_FIELDS) + "$")
GUARANTEE_FAIL = re.compile(r"^GUARANTEE FAIL tile (\d+) edge (\d+) (.*)$")
CORE_RESET = re.compile(r"^RESET core cycle (\d+) out_beats (\d+) resume (\d+) tags_in_flight ([01]) frozen ([01])$")
BREAK = re.compile(r"^BREAK (\w+) tile ([\d-]+) edge (\d+)$")
GATE = re.compile(r"^GATE (\d+) on (\d+) off (\d+) failures (\d+)$")
GATE_FAIL = re.compile(r"^GATE FAIL (\d+) edge (\d+) enable ([01]) rises (-?\d+)$")
VOLATILE_ON = re.compile(r"^VOLATILE memory outputs inverted at edges without ce$")
VOLATILE = re.compile(r"^VOLATILE (\d+) held_inverted (\d+)$")
MEMORY_NAMES = [f"charge bank {bank}" for bank in range(8)] + ["potential memory 0", "potential memory 1",
                                                                "kernel memory"]
# Clock gates that the bench follows: the memories' and the bank read registers' of each tile
GATE_NAMES = MEMORY_NAMES + [f"bank read register of tile {tile}" for tile in range(8)]
PREFIXES = ("OUT", "EVENT", "PRODUCT", "LATE", "REGISTER", "SOURCE", "COUNTED", "BETWEEN", "STIMULUS", "FREEZE",
            "RUN", "GUARANTEE", "RESET", "BREAK", "GATE", "VOLATILE")

# what the simulator itself prints at $finish
SIMULATOR_LINES = (re.compile(r"^- \S+:\d+: Verilog \$finish$"),
                   re.compile(r"^- S i m u l a t i o n   R e p o r t: .*$"),
                   re.compile(r"^- Verilator: .*$"))


# Cases from the reference model
def signed_random(rng, bits):
    return rng.getrandbits(bits) - (1 << (bits - 1))


def tip_prefill(tipping, prefill, sums, shift):
    """Set about one prefill in 32 on or just beyond the limit on the side of its shifted sum."""
    for z in range(gce.BRICK):
        for y in range(gce.BRICK):
            for x in range(gce.BRICK):
                if tipping.randrange(32):
                    continue
                clipped = gce.saturate(gce.round_shift(sums[z][y][x], shift))
                excess = tipping.randint(-2, 3)
                if clipped >= 0:
                    prefill[z][y][x] = gce.saturate(gce.POT_MAX - clipped + excess)
                else:
                    prefill[z][y][x] = gce.saturate(gce.POT_MIN - clipped - excess)


def make_case(seed, bricks, folder):
    """Write info.hex, kernel.hex and in.hex for one seed and return the expected output beats and the
    model's count of saturated potentials for each brick."""
    rng = random.Random(1000 + seed)
    shifts = [rng.randint(12, 28) for _ in range(gce.LEVELS)]
    kernel = [rng.getrandbits(64) for _ in range(gce.KERNEL_WORDS)]
    drawn = []
    for _ in range(bricks):
        level = rng.randrange(gce.LEVELS)
        charge = [[[signed_random(rng, 16) for _ in range(gce.CUBE)] for _ in range(gce.CUBE)]
                  for _ in range(gce.CUBE)]
        prefill = [[[signed_random(rng, 32) for _ in range(gce.BRICK)] for _ in range(gce.BRICK)]
                   for _ in range(gce.BRICK)]
        drawn.append((level, charge, prefill))

    # Saturation in both steps: the level of the last brick, which a core reset never cuts short,
    # gets a shift of 2 or 3, and prefills are tipped over the limits. These draws come from a
    # generator of their own, so the data above stay as they were.
    tipping = random.Random(2000 + seed)
    shifts[drawn[-1][0]] = tipping.randint(2, 3)
    register = sum(shift << (8 * level) for level, shift in enumerate(shifts))
    in_lines = []
    expected = []
    levels = []
    saturated = []
    for level, charge, prefill in drawn:
        tip_prefill(tipping, prefill, gce.brick_sums(charge, kernel, level), shifts[level])
        potentials = gce.brick_potentials(charge, prefill, kernel, level, register)
        saturation = gce.brick_saturation(charge, prefill, kernel, level, register)
        in_lines += [gce.input_line(beat) for beat in gce.input_beats(charge, prefill, level)]
        expected += gce.output_beats(potentials)
        levels.append(level)
        saturated.append((saturation.count, len(saturation.round_only), len(saturation.add_only),
                          len(saturation.both)))

    os.makedirs(folder, exist_ok=True)
    for name, lines in (("info.hex", [f"{bricks:08x}", f"{register:08x}"]),
                        ("kernel.hex", [gce.kernel_line(word) for word in kernel]),
                        ("in.hex", in_lines),
                        ("out.hex", [gce.output_line(beat) for beat in expected])):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return expected, levels, shifts, saturated


# Build and run
def build(work, jobs, replacements):
    objects = os.path.join(work, "obj")
    os.makedirs(objects, exist_ok=True)
    sources = rtl_files() + cell_models() + [f"tb/{TOP}.sv"]
    for original in replacements:
        if original not in sources:
            raise RuntimeError(f"{original} is not a simulation source")
    command = simulator_command(TOP, objects, jobs, [replacements.get(path, path) for path in sources])
    built = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=900)
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(built.stdout + built.stderr)
    if built.returncode != 0:
        sys.stderr.write(built.stdout[-3000:] + built.stderr[-3000:])
        raise RuntimeError(f"build failed, see {work}/build.log")
    return os.path.join(objects, TOP)


def run_seeds(binary, work, seeds, jobs, watchdog, timeout, extra):
    """Run the seeds side by side, at most `jobs` at once; returns {seed: (code, text)}."""
    waiting = list(seeds)
    running = {}
    done = {}
    while waiting or running:
        while waiting and len(running) < jobs:
            seed = waiting.pop(0)
            folder = os.path.join(work, f"seed{seed}")
            log = open(os.path.join(folder, "sim.log"), "w")
            process = subprocess.Popen([binary, f"+seed={seed}", f"+case={folder}", f"+watchdog={watchdog}",
                                        *extra.get(seed, [])],
                                       cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT)
            running[seed] = (process, log, time.time())
        for seed, (process, log, started) in list(running.items()):
            if process.poll() is None and time.time() - started > timeout:
                process.kill()
                process.wait()
            if process.poll() is not None:
                log.close()
                with open(log.name) as handle:
                    done[seed] = (process.returncode, handle.read())
                del running[seed]
        time.sleep(0.5)
    return done


# Report of one seed
def parse(text):
    report = {"beats": [], "events": [], "products": [], "late": [], "registers": {}, "sources": {},
              "freeze": {}, "stimulus": None, "start": None, "kernel": None, "end": None, "guarantees": {},
              "guarantee_fails": [], "resets": [], "breaks": [], "gates": {}, "gate_fails": [],
              "volatile": False, "held_inverted": {}, "counted_input": None, "between": []}
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if not line.startswith(PREFIXES):
            if not any(pattern.match(line) for pattern in SIMULATOR_LINES):
                problems.append(f"line {number} not understood: {line[:120]}")
            continue
        if match := OUT.match(line):
            report["beats"].append((int(match.group(1)), int(match.group(2)), int(match.group(3), 16)))
        elif match := EVENT.match(line):
            values = match.groups()
            report["events"].append({
                "source": values[1], "start": int(values[2]), "length": int(values[3]),
                "since_product": int(values[4]), "loaded": int(values[5]), "held": int(values[6]),
                "latency": [int(value) for value in values[7].split(",")],
                "active": [int(value) for value in values[8].split(",")]})
        elif match := PRODUCT.match(line):
            report["products"].append(int(match.group(1)))
        elif match := LATE.match(line):
            report["late"].append(tuple(int(value) for value in match.groups()))
        elif match := REGISTER.match(line):
            report["registers"][match.group(1)] = int(match.group(2))
        elif match := SOURCE.match(line):
            report["sources"][match.group(1)] = int(match.group(2))
        elif match := COUNTED.match(line):
            report["counted_input"] = tuple(int(value) for value in match.groups())
        elif match := BETWEEN.match(line):
            report["between"].append(tuple(int(value) for value in match.groups()))
        elif match := STIMULUS.match(line):
            report["stimulus"] = tuple(int(value) for value in match.groups())
        elif match := FREEZE.match(line):
            source, tile, name, latency, active = match.groups()
            report["freeze"][(source, int(tile), name)] = (int(latency), int(active))
        elif match := START.match(line):
            report["start"] = (int(match.group(1)), int(match.group(2)))
        elif match := KERNEL.match(line):
            report["kernel"] = int(match.group(1))
        elif match := END.match(line):
            report["end"] = tuple(int(value) for value in match.groups())
        elif match := RUN_FAIL.match(line):
            problems.append(f"bench: {match.group(1)}")
        elif match := GUARANTEE_FAIL.match(line):
            report["guarantee_fails"].append(f"tile {match.group(1)} edge {match.group(2)}: {match.group(3)}")
        elif match := GUARANTEE.match(line):
            values = [int(value) for value in match.groups()]
            report["guarantees"][values[0]] = dict(zip(GUARANTEE_FIELDS, values[1:]))
        elif match := CORE_RESET.match(line):
            reset_cycle, beats_seen, resume, tags, frozen = (int(value) for value in match.groups())
            # bricks not fully out at a core reset are sent again, so their beats so far are dropped
            if beats_seen != len(report["beats"]):
                problems.append(f"core reset at cycle {reset_cycle} after {beats_seen} output beats, "
                                f"{len(report['beats'])} reported")
            report["beats"] = report["beats"][:resume * gce.OUTPUT_BEATS]
            report["resets"].append({"cycle": reset_cycle, "resume": resume, "tags": tags, "frozen": frozen})
        elif match := GATE_FAIL.match(line):
            gate, edge, enable, rises = (int(value) for value in match.groups())
            report["gate_fails"].append(f"{GATE_NAMES[gate]}: edge {edge} with enable {enable} gave {rises} rises")
        elif match := GATE.match(line):
            gate, on, off, failures = (int(value) for value in match.groups())
            report["gates"][gate] = (on, off, failures)
        elif match := BREAK.match(line):
            report["breaks"].append((match.group(1), match.group(2), int(match.group(3))))
        elif VOLATILE_ON.match(line):
            report["volatile"] = True
        elif match := VOLATILE.match(line):
            report["held_inverted"][int(match.group(1))] = int(match.group(2))
        else:
            problems.append(f"line {number} not understood: {line[:120]}")
    return report, problems


def compare(beats, expected, columns):
    """Compare every lane of every beat with the model; returns (potentials compared, problems)."""
    problems = []
    compared = 0
    if len(beats) != len(expected):
        problems.append(f"{len(beats)} output beats, {len(expected)} expected")
    for index, (number, last, data) in enumerate(beats[:len(expected)]):
        expected_last, expected_data = expected[index]
        brick, beat = divmod(index, gce.OUTPUT_BEATS)
        if number != index:
            problems.append(f"output beat numbered {number} at position {index}")
        if last != expected_last:
            problems.append(f"brick {brick} beat {beat}: tlast {last}, expected {expected_last}")
        z, y, half = beat // 16, (beat // 2) % 8, beat % 2
        for lane in range(4):
            x = 4 * half + lane
            seen = (data >> (32 * lane)) & 0xFFFFFFFF
            wanted = (expected_data >> (32 * lane)) & 0xFFFFFFFF
            if x < columns:
                compared += 1
            if seen != wanted:
                problems.append(f"brick {brick} point x {x} y {y} z {z}: potential {gce.signed(seen, 32)}, "
                                f"model {gce.signed(wanted, 32)}")
    return compared, problems


def event_sources(event):
    if event["source"] == "both":
        return SOURCES
    return (event["source"],) if event["source"] in SOURCES else ()


def check_guarantees(report, core_resets):
    """Problems of the guarantee assertions of one seed."""
    problems = [f"guarantee {failure}" for failure in report["guarantee_fails"][:20]]
    if len(report["guarantee_fails"]) > 20:
        problems.append(f"{len(report['guarantee_fails']) - 20} more guarantee failures")
    if len(report["resets"]) != core_resets:
        problems.append(f"{len(report['resets'])} core resets in mid-traffic, {core_resets} requested")
    for tile in range(TILES):
        counts = report["guarantees"].get(tile)
        if counts is None:
            problems.append(f"tile {tile}: no guarantee counts reported")
            continue
        if counts["failures"]:
            problems.append(f"tile {tile}: {counts['failures']} guarantee assertions failed")
        if counts["resets"] < 1 + core_resets:
            problems.append(f"tile {tile}: {counts['resets']} resets checked, {1 + core_resets} expected")
    return problems


def check_gates(report):
    """Problems of the clock-gate assertions of one seed."""
    problems = [f"gate {failure}" for failure in report["gate_fails"][:20]]
    for gate, name in enumerate(GATE_NAMES):
        if gate not in report["gates"]:
            problems.append(f"{name}: no gate counts reported")
        elif report["gates"][gate][2]:
            problems.append(f"{name}: {report['gates'][gate][2]} edges with the wrong number of gated clock rises")
    return problems


def summarize_gates(reports):
    """Clock-gate counts over the seeds, as (lines, key-value lines, problems)."""
    problems = []
    lines = ["clock gates, each gated clock rising at exactly the edges with its enable, over all seeds:"]
    values = []
    for gate, name in enumerate(GATE_NAMES):
        on = sum(report["gates"].get(gate, (0, 0, 0))[0] for report in reports.values())
        off = sum(report["gates"].get(gate, (0, 0, 0))[1] for report in reports.values())
        failures = sum(report["gates"].get(gate, (0, 0, 0))[2] for report in reports.values())
        # a gate that was never both open and closed was not checked
        if on == 0 or off == 0:
            problems.append(f"{name}: {on} enabled and {off} disabled edges, both needed")
        lines.append(f"  {name}: {on} edges enabled, {off} disabled ({100.0 * on / max(on + off, 1):.1f}% open), "
                     f"{failures} failures")
        values.append(f"gate_{gate} {on} {off} {failures}")
    return lines, values, problems


def summarize_volatile(reports, wanted):
    """Memory outputs made volatile between accesses, and how often each hold register covered one."""
    problems = []
    for seed, report in reports.items():
        if report["volatile"] != wanted:
            problems.append(f"seed {seed}: memory outputs {'kept' if wanted else 'volatile'} against the option")
        if sorted(report["held_inverted"]) != list(range(len(MEMORY_NAMES))):
            problems.append(f"seed {seed}: hold counts for memories {sorted(report['held_inverted'])}")
    totals = [sum(report["held_inverted"].get(memory, 0) for report in reports.values())
              for memory in range(len(MEMORY_NAMES))]
    if not wanted:
        return ["memory outputs kept between accesses (--kept-memory-outputs)"], ["volatile_memories 0"], problems
    lines = ["memory outputs inverted at every edge without ce, as the model gives them ungated; falling edges at",
             "which the wrapper showed its hold register over an inverted macro output, all seeds:"]
    for memory, name in enumerate(MEMORY_NAMES):
        lines.append(f"  {name:20s} {totals[memory]}")
        if totals[memory] == 0:
            problems.append(f"{name}: the hold register never covered an inverted macro output")
    values = ["volatile_memories 1", f"held_inverted {' '.join(str(total) for total in totals)}"]
    return lines, values, problems


def check_seed(seed, code, text, expected, saturated, bricks, limit, registers, core_resets):
    report, problems = parse(text)
    if code != 0:
        problems.append(f"simulation ended with code {code}")
    if report["end"] is None:
        return report, 0, problems + ["report has no end line"]
    end_seed, end_bricks, end_beats, end_events, _, end_registers = report["end"]
    if end_seed != seed or end_bricks != bricks:
        problems.append(f"end line names seed {end_seed} with {end_bricks} bricks")
    if end_events != len(report["events"]):
        problems.append(f"{len(report['events'])} event lines, end line counts {end_events}")
    if end_registers != registers:
        problems.append(f"bench measures {end_registers} registers per tile, {registers} expected")
    if report["stimulus"] is None or report["start"] is None or report["kernel"] is None:
        problems.append("report lacks its start, kernel or stimulus line")

    # potentials
    compared, mismatches = compare(report["beats"], expected, gce.MAC_COLUMNS)
    problems += mismatches[:20]
    if len(mismatches) > 20:
        problems.append(f"{len(mismatches) - 20} more output differences")

    # registers of the engine
    registers_read = report["registers"]
    for name in ("BRICKS", "STALL_OUTPUT", "STALL_INPUT", "ERROR", "SATURATED"):
        if name not in registers_read:
            problems.append(f"register {name} not read")
    # the brick count and the saturation report restart at a core reset
    resume = report["resets"][-1]["resume"] if report["resets"] else 0
    counted_bricks = bricks - resume
    if registers_read.get("BRICKS", counted_bricks) != counted_bricks:
        problems.append(f"BRICKS reads {registers_read['BRICKS']}, {counted_bricks} bricks sent since the last reset")
    report["saturated_model"] = min(sum(count for count, *_ in saturated[resume:]), gce.SATURATED_MAX)
    if report["saturated_model"] == 0:
        problems.append(f"no potential saturates in bricks {resume} to {bricks - 1}")
    if registers_read.get("SATURATED", report["saturated_model"]) != report["saturated_model"]:
        problems.append(f"SATURATED reads {registers_read['SATURATED']}, the model counts {report['saturated_model']} "
                        f"in bricks {resume} to {bricks - 1}")
    error = 2 if report["saturated_model"] else 0
    if registers_read.get("ERROR", error) != error:
        problems.append(f"ERROR reads {registers_read['ERROR']}, {error} expected")
    for name in ("STALL_OUTPUT", "STALL_INPUT"):
        if registers_read.get(name, 1) == 0:
            problems.append(f"{name} reads 0")
    for source in SOURCES:
        if source not in report["sources"]:
            problems.append(f"no cycle count of source {source}")

    # the bench's view of the sources against the engine's own counters; the output source is idle
    # outside the bench's count. STALL_INPUT counts the missing-brick source only while a brick is in
    # transit, which the bench follows at the port from the core reset on; with no brick in transit
    # at the read the count cannot move, so the two must be equal.
    counted = report["sources"]
    if "STALL_OUTPUT" in registers_read and "backpressure" in counted:
        if registers_read["STALL_OUTPUT"] != counted["backpressure"]:
            problems.append(f"STALL_OUTPUT reads {registers_read['STALL_OUTPUT']}, the bench saw back-pressure "
                            f"in {counted['backpressure']} cycles")
    if report["counted_input"] is None:
        problems.append("no count of the input stall cycles")
    else:
        cycles, transits, still_open = report["counted_input"]
        if still_open:
            problems.append("a brick was still in transit when STALL_INPUT was read")
        if transits == 0:
            problems.append("no brick in transit since the last core reset")
        if "STALL_INPUT" in registers_read and registers_read["STALL_INPUT"] != cycles:
            problems.append(f"STALL_INPUT reads {registers_read['STALL_INPUT']}, the bench counts {cycles} cycles "
                            f"of the missing-brick source in transit ({transits} transits)")
        if "starvation" in counted and cycles > counted["starvation"]:
            problems.append(f"bench: {cycles} input stall cycles, but starvation in {counted['starvation']} only")
    # one read between two bricks, where a count that lags or leads the transit by a cycle shows
    if len(report["between"]) != 1:
        problems.append(f"{len(report['between'])} reads of STALL_INPUT between bricks, 1 expected")
    for value, before, after, still_open, brick, edge in report["between"]:
        if still_open or before != after:
            problems.append(f"bench: the count moved during the read of STALL_INPUT before brick {brick}")
        elif value != before:
            problems.append(f"STALL_INPUT reads {value} before brick {brick} (cycle {edge}), the bench counts {before}")

    # events over the limit, counted per source with the first one named
    late_events = {}
    for event in report["events"]:
        if event["source"] == "none":
            problems.append(f"stall register set at edge {event['start']} with neither source asserted")
        if len(event["latency"]) != TILES or len(event["active"]) != TILES:
            problems.append(f"event at edge {event['start']} reports {len(event['latency'])} tiles")
            continue
        tiles = [tile for tile, latency in enumerate(event["latency"]) if latency > limit]
        if tiles:
            late_events.setdefault(event["source"], []).append((event, tiles))
    for source, found in sorted(late_events.items()):
        event, tiles = found[0]
        problems.append(f"{len(found)} {source} stalls froze a tile later than {limit} cycles, first at edge "
                        f"{event['start']} ({event['length']} edges): tiles {tiles} after "
                        f"{max(event['latency'])} cycles")

    # worst latency of every register per source, registers over the limit grouped over the tiles
    for source in SOURCES:
        for tile in range(TILES):
            names = [name for (where, number, name) in report["freeze"] if where == source and number == tile]
            if len(names) != registers:
                problems.append(f"{source} tile {tile}: {len(names)} registers reported, {registers} expected")
    late_registers = {}
    for (source, tile, name), (latency, _) in sorted(report["freeze"].items()):
        if latency > limit:
            late_registers.setdefault((source, name), []).append((tile, latency))
    for (source, name), found in sorted(late_registers.items()):
        problems.append(f"{source} {name}: freeze latency {max(latency for _, latency in found)}, limit {limit}, "
                        f"in tiles {' '.join(str(tile) for tile, _ in found)}")

    problems += check_guarantees(report, core_resets)
    problems += check_gates(report)
    return report, compared, problems


def product_distance(event, products):
    """Edges from the stall's start to the next last product of a plane, or None."""
    later = [edge - event["start"] for edge in products if edge >= event["start"]]
    return min(later) if later else None


def describe(lengths):
    if not lengths:
        return "none"
    ordered = sorted(lengths)
    short = sum(1 for length in ordered if length < 100)
    return (f"shortest {ordered[0]}, median {ordered[len(ordered) // 2]}, longest {ordered[-1]}, "
            f"{short} under 100, {len(ordered) - short} of 100 or more")


def summarize(reports, seeds, limit, compared, registers):
    """Totals over all seeds, as (lines for the report, key-value lines, problems)."""
    problems = []
    events = {source: 0 for source in SOURCES}
    conclusive = {source: 0 for source in SOURCES}
    both = 0
    plane_end = 0
    tile_events = {source: [0] * TILES for source in SOURCES}
    tile_worst = {source: [0] * TILES for source in SOURCES}
    to_next_product = {source: None for source in SOURCES}
    since_last_product = {source: None for source in SOURCES}
    idle = {source: set() for source in SOURCES}
    late = 0
    holds = [0, 0, 0]
    lengths = {source: [] for source in SOURCES}

    for report in reports.values():
        late += len(report["late"])
        if report["stimulus"]:
            holds = [total + count for total, count in zip(holds, report["stimulus"][1:])]
        for event in report["events"]:
            sources = event_sources(event)
            for source in sources:
                lengths[source].append(event["length"])
            if len(sources) == 2:
                both += 1
            if event["loaded"] or event["held"]:
                plane_end += 1
            ahead = product_distance(event, report["products"])
            for source in sources:
                events[source] += 1
                if event["length"] >= limit and sum(event["active"]) > 0:
                    conclusive[source] += 1
                for tile in range(TILES):
                    if event["active"][tile]:
                        tile_events[source][tile] += 1
                    tile_worst[source][tile] = max(tile_worst[source][tile], event["latency"][tile])
                if ahead is not None and (to_next_product[source] is None or ahead < to_next_product[source]):
                    to_next_product[source] = ahead
                since = event["since_product"]
                if since >= 0 and (since_last_product[source] is None or since < since_last_product[source]):
                    since_last_product[source] = since
        for source in SOURCES:
            for (where, tile, name), (_, count) in report["freeze"].items():
                if where == source and count == 0:
                    idle[source].add(f"{tile}:{name}")

    # a register never seen to move after a stall of any source was not measured at all
    unmeasured = sorted(idle["backpressure"] & idle["starvation"])
    unmeasured_names = sorted({entry.split(":", 1)[1] for entry in unmeasured})
    idle_names = {source: sorted({entry.split(":", 1)[1] for entry in idle[source]}) for source in SOURCES}

    for source in SOURCES:
        if events[source] == 0:
            problems.append(f"source {source} never raised a stall")
        elif conclusive[source] == 0:
            problems.append(f"no {source} stall lasted {limit} edges with a register moving after its start")
    # Back-pressure can only rise while the drain writes the output FIFO, and
    # the drain follows the result load, so a stall of either source starts
    # after a plane's last product. That is measured and reported, not failed.
    notes = []
    if plane_end == 0:
        notes.append("note: no stall started around a plane's last product, so the result registers were not "
                     "measured by this run (nearest starts after a last product: backpressure "
                     f"{since_last_product['backpressure']}, starvation {since_last_product['starvation']} edges; "
                     f"before one: backpressure {to_next_product['backpressure']}, starvation "
                     f"{to_next_product['starvation']} edges); the forced-stall probe measures them")

    lines = [f"seeds {' '.join(str(seed) for seed in seeds)}, freeze limit {limit} cycles, "
             f"{registers} registers in each of {TILES} tiles",
             f"potentials compared {compared}",
             f"late halves {late}, output holds across plane ends {holds[0]}, holds timed to a plane's drain "
             f"{holds[1]} (output FIFO waiting at 4 entries in {holds[2]})",
             f"stall events: backpressure {events['backpressure']}, starvation {events['starvation']} "
             f"(both at once {both}); lasting {limit} edges or more with registers moving: "
             f"backpressure {conclusive['backpressure']}, starvation {conclusive['starvation']}",
             f"events at a plane's last product {plane_end}",
             *notes,
             *[f"{source} stall lengths (edges): {describe(lengths[source])}" for source in SOURCES],
             f"nearest stall start after a last product (edges): backpressure {since_last_product['backpressure']}, "
             f"starvation {since_last_product['starvation']}",
             f"nearest stall start before a last product (edges): backpressure {to_next_product['backpressure']}, "
             f"starvation {to_next_product['starvation']}",
             "",
             "source        tile  events  worst latency"]
    for source in SOURCES:
        for tile in range(TILES):
            lines.append(f"{source:12s}  {tile:4d}  {tile_events[source][tile]:6d}  {tile_worst[source][tile]:13d}")
    lines.append("")
    for source in SOURCES:
        lines.append(f"registers never seen to move during a {source} stall: {len(idle[source])} of "
                     f"{registers * TILES} ({', '.join(idle_names[source]) if idle_names[source] else 'none'})")
    lines.append(f"registers measured by neither source: {len(unmeasured)} of {registers * TILES}")

    values = [f"seeds {' '.join(str(seed) for seed in seeds)}",
              f"freeze_limit {limit}",
              f"potentials_compared {compared}",
              f"events_backpressure {events['backpressure']}",
              f"events_starvation {events['starvation']}",
              f"events_both {both}",
              f"events_conclusive_backpressure {conclusive['backpressure']}",
              f"events_conclusive_starvation {conclusive['starvation']}",
              f"events_plane_last_product {plane_end}",
              f"nearest_start_after_product_backpressure {since_last_product['backpressure']}",
              f"nearest_start_after_product_starvation {since_last_product['starvation']}",
              f"nearest_start_before_product_backpressure {to_next_product['backpressure']}",
              f"nearest_start_before_product_starvation {to_next_product['starvation']}",
              f"late_halves {late}",
              f"plane_end_holds {holds[0]}",
              f"timed_holds {holds[1]}"]
    for source in SOURCES:
        values.append(f"tile_events_{source} {' '.join(str(count) for count in tile_events[source])}")
        values.append(f"worst_latency_{source} {' '.join(str(value) for value in tile_worst[source])}")
        values.append(f"worst_latency_{source}_all {max(tile_worst[source])}")
    worst = max(max(tile_worst[source]) for source in SOURCES)
    values.append(f"worst_latency_all {worst}")
    for source in SOURCES:
        values.append(f"idle_registers_{source} {len(idle[source])}")
    values.append(f"unmeasured_registers {len(unmeasured)}")
    values.append(f"unmeasured_register_names {','.join(unmeasured_names) if unmeasured_names else '-'}")
    return lines, values, problems, worst


def spread(values):
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low} to {high}"


def summarize_guarantees(reports):
    """Guarantee counts of every tile summed over the seeds, as (lines, key-value lines, problems)."""
    problems = []
    totals = {tile: {name: 0 for name in GUARANTEE_FIELDS} for tile in range(TILES)}
    for tile in range(TILES):
        shortest = [report["guarantees"][tile]["shortest"] for report in reports.values()
                    if tile in report["guarantees"] and report["guarantees"][tile]["shortest"] > 0]
        gaps = [report["guarantees"][tile]["smallest_gap"] for report in reports.values()
                if tile in report["guarantees"] and report["guarantees"][tile]["smallest_gap"] >= 0]
        for report in reports.values():
            for name, value in report["guarantees"].get(tile, {}).items():
                totals[tile][name] += value
        totals[tile]["shortest"] = min(shortest) if shortest else 0
        totals[tile]["smallest_gap"] = min(gaps) if gaps else -1

    # a guarantee that no event exercised was not checked
    checked = {"resets": "resets", "quiet": "edges with cleared feeds", "held": "held edges",
               "frozen": "frozen edges", "planes": "planes", "slots": "plane slots", "heads": "heads",
               "stages": "stages", "reads": "drain reads", "gaps": "drain gaps"}
    for tile in range(TILES):
        for name, words in checked.items():
            if totals[tile][name] == 0:
                problems.append(f"tile {tile}: no {words} checked")

    def column(name):
        return [totals[tile][name] for tile in range(TILES)]

    mid_resets = sum(len(report["resets"]) for report in reports.values())
    in_flight = sum(reset["tags"] for report in reports.values() for reset in report["resets"])
    frozen = sum(reset["frozen"] for report in reports.values() for reset in report["resets"])
    gaps = column("smallest_gap")
    lines = [f"guarantees at the pins of all {TILES} tiles, counts per tile over all seeds:",
             f"  reset length: {spread(column('resets'))} resets ({len(reports)} initial, {mid_resets} in mid-traffic, "
             f"{in_flight} with tags in flight, {frozen} with frozen tiles), shortest {spread(column('shortest'))} "
             f"edges, at least {RESET_EDGES_MIN} required",
             f"  feeds cleared while rst_n is low and in the cycle after: {spread(column('quiet'))} edges",
             f"  hold only with stall: {spread(column('held'))} held edges",
             f"  tag and op kept over edges that load no operand register: {spread(column('frozen'))} frozen edges",
             f"  valid in every slot of a plane: {spread(column('planes'))} planes, {spread(column('slots'))} slots, "
             f"{spread(column('cut'))} planes cut by a reset, {spread(column('empty'))} empty slots outside planes",
             f"  head right after a stage: {spread(column('heads'))} heads, {spread(column('stages'))} stages "
             f"each followed by a head",
             f"  drain reads outside the column's last-product window: {spread(column('reads'))} reads, "
             f"{spread(column('gaps'))} followed by a last product",
             f"  smallest gap from a drain read to the column's next last product, tiles 0 to {TILES - 1}: "
             f"{' '.join(str(gap) for gap in gaps)} cycles, at least {DRAIN_GAP_MIN} required",
             f"  failed guarantee assertions: {sum(column('failures'))}"]
    values = [f"core_resets {mid_resets}",
              f"guarantee_resets {' '.join(str(value) for value in column('resets'))}",
              f"guarantee_shortest_reset {min(column('shortest'))}",
              f"guarantee_quiet_edges {min(column('quiet'))}",
              f"guarantee_held_edges {min(column('held'))}",
              f"guarantee_frozen_edges {min(column('frozen'))}",
              f"guarantee_planes {min(column('planes'))}",
              f"guarantee_heads {min(column('heads'))}",
              f"guarantee_drain_reads {min(column('reads'))}",
              f"guarantee_drain_gaps {' '.join(str(gap) for gap in gaps)}",
              f"guarantee_failures {sum(column('failures'))}"]
    return lines, values, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/checks/stall_run", help="folder of the summary")
    parser.add_argument("--work", default="build/stall_run_work", help="simulator build and seed folders")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--bricks", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--freeze-limit", type=int, default=3)
    parser.add_argument("--watchdog", type=int, default=400000, help="cycles a seed may take")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a seed may take")
    parser.add_argument("--corrupt-potential", action="store_true",
                        help="flip one bit of one potential in the model's output of the first seed")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=FILE",
                        help="simulate FILE in place of the source SOURCE, for example a mutated copy of a tile module")
    parser.add_argument("--reuse", action="store_true", help="check the logs of the last run again")
    parser.add_argument("--no-core-reset", action="store_true",
                        help="leave out the core reset that every seed gets in mid-traffic")
    parser.add_argument("--break-guarantee", choices=BREAKS,
                        help="force one violation of this guarantee in the first seed")
    parser.add_argument("--kept-memory-outputs", action="store_true",
                        help="leave the memory outputs as the gated model keeps them between accesses")
    parser.add_argument("--no-memory-hold", action="store_true",
                        help="force the kernel and potential wrappers to show the macro output in every cycle "
                             "in the first seed, as if they had no hold register")
    args = parser.parse_args()
    replacements = dict(entry.split("=", 1) for entry in args.replace)

    os.chdir(REPOSITORY)
    started = time.time()
    problems = []
    reports = {}
    compared = 0
    registers = 5 + 11 + 9 * gce.MAC_COLUMNS
    if len(set(args.seeds)) < 2:
        problems.append("fewer than two seeds")
    if not 2 <= args.bricks <= MAX_BRICKS:
        problems.append(f"{args.bricks} bricks a seed, the bench takes 2 to {MAX_BRICKS}")
    try:
        expected = {}
        saturated = {}
        for seed in args.seeds:
            beats, levels, shifts, counts = make_case(seed, args.bricks, os.path.join(args.work, f"seed{seed}"))
            expected[seed] = beats
            saturated[seed] = counts
            print(f"seed {seed}: {args.bricks} bricks, levels {levels}, shifts {shifts}")
            print(f"seed {seed}: saturated potentials by brick (round only, add only, both): "
                  f"{' '.join(f'{count}({only_round},{only_add},{both})' for count, only_round, only_add, both in counts)}")
        if args.corrupt_potential:
            seed = args.seeds[0]
            last, data = expected[seed][gce.OUTPUT_BEATS + 37]
            expected[seed][gce.OUTPUT_BEATS + 37] = (last, data ^ (1 << 64))
            print(f"seed {seed}: model output corrupted at brick 1, point x 6 y 2 z 2")
        core_resets = 0 if args.no_core_reset else 1
        extra = {seed: [] if args.no_core_reset else ["+core_reset"] for seed in args.seeds}
        if args.break_guarantee:
            extra[args.seeds[0]].append(f"+break={args.break_guarantee}")
        if not args.kept_memory_outputs:
            for seed in args.seeds:
                extra[seed].append("+volatile_memories")
        if args.no_memory_hold:
            extra[args.seeds[0]].append("+no_memory_hold")

        if args.reuse:
            results = {}
            for seed in args.seeds:
                with open(os.path.join(args.work, f"seed{seed}", "sim.log")) as handle:
                    results[seed] = (0, handle.read())
        else:
            for original, replacement in replacements.items():
                print(f"simulating {replacement} in place of {original}")
            binary = build(args.work, args.jobs, replacements)
            print(f"built in {time.time() - started:.0f} s")
            results = run_seeds(binary, args.work, args.seeds, args.jobs, args.watchdog, args.timeout, extra)

        for seed in args.seeds:
            code, text = results[seed]
            report, seed_compared, seed_problems = check_seed(seed, code, text, expected[seed], saturated[seed],
                                                              args.bricks, args.freeze_limit, registers, core_resets)
            reports[seed] = report
            compared += seed_compared
            problems += [f"seed {seed}: {problem}" for problem in seed_problems]
            cycles = report["end"][4] if report["end"] else -1
            print(f"seed {seed}: {cycles} cycles, {len(report['events'])} stall events, "
                  f"{seed_compared} potentials compared")
            print(f"seed {seed}: SATURATED reads {report['registers'].get('SATURATED', 'nothing')}, the model counts "
                  f"{report.get('saturated_model', 'nothing')} since the last core reset")
            for value, before, _, _, brick, edge in report["between"]:
                print(f"seed {seed}: STALL_INPUT reads {value} before brick {brick} (cycle {edge}), the bench counts "
                      f"{before}")
            if report["counted_input"] is not None:
                print(f"seed {seed}: STALL_INPUT reads {report['registers'].get('STALL_INPUT', 'nothing')}, the bench "
                      f"counts {report['counted_input'][0]} in {report['counted_input'][1]} transits")
            for reset in report["resets"]:
                print(f"seed {seed}: core reset at cycle {reset['cycle']}, bricks from {reset['resume']} sent again, "
                      f"tags in flight {reset['tags']}, tiles frozen {reset['frozen']}")
            for name, tile, edge in report["breaks"]:
                if name == "memory_hold":
                    print(f"seed {seed}: hold registers of the kernel and potential wrappers forced off")
                else:
                    print(f"seed {seed}: guarantee {name} broken at tiles {tile}, edge {edge}")
            if args.break_guarantee and seed == args.seeds[0] and \
                    not any(name == args.break_guarantee for name, _, _ in report["breaks"]):
                problems.append(f"seed {seed}: the {args.break_guarantee} violation was never forced")
            if args.no_memory_hold and seed == args.seeds[0] and \
                    not any(name == "memory_hold" for name, _, _ in report["breaks"]):
                problems.append(f"seed {seed}: the wrappers' hold registers were never forced off")
    except (OSError, RuntimeError, subprocess.TimeoutExpired, ValueError) as error:
        problems.append(str(error))

    lines, values, worst = [], [], None
    if reports:
        lines, values, summary_problems, worst = summarize(reports, args.seeds, args.freeze_limit, compared,
                                                           registers)
        guarantee_lines, guarantee_values, guarantee_problems = summarize_guarantees(reports)
        gate_lines, gate_values, gate_problems = summarize_gates(reports)
        volatile_lines, volatile_values, volatile_problems = summarize_volatile(reports, not args.kept_memory_outputs)
        lines += [""] + guarantee_lines + [""] + gate_lines + [""] + volatile_lines
        values += guarantee_values + gate_values + volatile_values
        values.append("saturated " + " ".join(f"{report['registers'].get('SATURATED', -1)}/"
                                              f"{report.get('saturated_model', -1)}" for report in reports.values()))
        problems += summary_problems + guarantee_problems + gate_problems + volatile_problems
    print()
    print("\n".join(lines))

    verdict = "PASS" if not problems else "FAIL"
    os.makedirs(args.build, exist_ok=True)
    with open(os.path.join(args.build, "summary.txt"), "w") as handle:
        handle.write("# written by scripts/stall_run.py\n")
        handle.write("\n".join(values + [f"problems {len(problems)}", f"result {verdict}"]) + "\n")

    for problem in problems:
        print(f"FAIL: {problem}")
    elapsed = time.time() - started
    if problems:
        print(f"STALL RUN FAIL ({len(problems)} problems, {elapsed:.0f} s)")
        return 1
    print(f"STALL RUN PASS ({len(args.seeds)} seeds, {compared} potentials, worst freeze latency {worst} cycles, "
          f"{elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
