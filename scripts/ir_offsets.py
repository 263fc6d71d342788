#!/usr/bin/env python3
"""Static IR drop of the top at several offsets of the chip's bump grid, by the sign-off's ir check."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BUMPS = "signoff/gce_top_bumps.toml"

# One period of the VDD and VSS checkerboard: the grid repeats itself, supplies
# included, after 100 um in x and after (50, 50) um, so x from 0 to 100 um and
# y from 0 to 50 um hold every placement once. The offset of release 1.0's
# placement rule is run as well.
PERIOD_UM = (100.0, 50.0)
RULE_OFFSET = (0, 37.5)
DEF_PATH = "build/gce_top/final.def"


def offsets(step):
    """Every offset of one period at this step (um), and the rule's."""
    counts = [PERIOD_UM[axis] / step for axis in (0, 1)]
    if any(abs(count - round(count)) > 1e-9 for count in counts):
        raise ValueError(f"a step of {step} um does not divide the period {PERIOD_UM}")
    grid = [(x * step, y * step) for y in range(round(counts[1])) for x in range(round(counts[0]))]
    if RULE_OFFSET not in grid:
        grid.append(RULE_OFFSET)
    return grid


def in_period(offset):
    """The same placement within x from 0 to 100 um and y from 0 to 50 um:
    a move by (50, 50) um leaves the grid and its supplies as they were."""
    x, y = offset
    turns = (y // PERIOD_UM[1])
    x, y = x - turns * 50.0, y - turns * PERIOD_UM[1]
    return (round(x % PERIOD_UM[0], 6) + 0.0, round(y, 6) + 0.0)


def around(centre, step):
    """The eight points one step around centre, each brought into the period."""
    points = []
    for dy in (-step, 0.0, step):
        for dx in (-step, 0.0, step):
            if dx or dy:
                points.append(in_period((centre[0] + dx, centre[1] + dy)))
    return points


def label(value):
    return f"{value:g}"


def run_inputs(layout, config, bumps):
    digest = hashlib.sha256()
    for path in (layout, config, bumps):
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest() + "\n"


def run_offset(work, offset, timeout, config_path, layout=DEF_PATH, reuse=False):
    name = f"{label(offset[0])}_{label(offset[1])}"
    bumps = os.path.join(work, f"bumps_{name}.toml")
    config = os.path.join(work, f"gce_top_{name}.toml")
    out = os.path.join(work, f"run_{name}")
    subprocess.run([sys.executable, "scripts/bump_sources.py", "--def", layout, "--out", bumps,
                    "--offset", str(offset[0]), str(offset[1])], check=True)

    # The sign-off configuration with this offset's feed points in place of the rule's
    text = open(config_path).read()
    if text.count(f'"{BUMPS}"') != 1:
        raise RuntimeError(f"{config_path} does not include {BUMPS} once")
    text = text.replace(f'"{BUMPS}"', f'"{bumps}"')
    if layout != DEF_PATH:
        if text.count(f'def = "{DEF_PATH}"') != 1:
            raise RuntimeError(f"{config_path} does not name {DEF_PATH} once")
        text = text.replace(f'def = "{DEF_PATH}"', f'def = "{layout}"')
    with open(config, "w") as handle:
        handle.write(text)

    # A finished run is taken again only with --reuse, and only when the
    # layout, the configuration and the feed points are the same
    report = os.path.join(out, "report.json")
    inputs = run_inputs(layout, config, bumps)
    stamp = out + ".inputs"
    reused = (reuse and os.path.exists(report) and os.path.exists(stamp)
              and open(stamp).read() == inputs)
    if not reused:
        if os.path.exists(stamp):
            os.remove(stamp)
        with open(out + ".log", "w") as log:
            result = subprocess.run(["signoff", "run", config, "--only", "ir", "--out", out],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        if result.returncode == 0 and os.path.exists(report):
            with open(stamp, "w") as handle:
                handle.write(inputs)
    else:
        result = subprocess.CompletedProcess([], 0)
    if not os.path.exists(report):
        return offset, None, f"no report (exit {result.returncode}, see {out}.log)"
    check = json.load(open(report))["checks"].get("ir")
    if not check or not check.get("items"):
        return offset, None, f"no ir items in {report}"
    drops = {}
    for item in check["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([0-9.]+) %.*?mV at (\S+)", item["text"])
        if not match or not value:
            return offset, None, f"unread ir item {item}"
        drops[match.group(1)] = (float(value.group(1)), value.group(2), item["status"])
    return offset, drops, None


def tile_run_matches(report):
    """The top counts each tile at its own run's power only when that run judged the tile's GDS."""
    gds = "build/gce_tile/final.gds"
    if not os.path.exists(report) or not os.path.exists(gds):
        return f"missing {report} or {gds}"
    inputs = json.load(open(report)).get("inputs", {})
    with open(gds, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if inputs.get(gds) != digest:
        return f"the tile's own run did not judge {gds}, so the top's power would leave the tiles out"
    return None


def worst_drop(drops):
    return max(drop[0] for drop in drops.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--config", default="signoff/gce_top.toml", help="the top's sign-off configuration")
    parser.add_argument("--tile-report", default="build/signoff/gce_tile/report.json",
                        help="the tile's sign-off report at the same grade, whose power the top counts")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=float, default=2.5, help="the top's share of the drop (%%)")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--step", type=float, default=25.0, help="offset step in x and y (um)")
    parser.add_argument("--fine", type=float, action="append", default=[], metavar="STEP",
                        help="then the eight points this far around the worst so far (um); may be repeated")
    parser.add_argument("--point", nargs=2, type=float, action="append", metavar=("X", "Y"),
                        help="only these offsets (um) in place of the scan at --step")
    parser.add_argument("--def", dest="layout", default=DEF_PATH, help="the routed top's DEF")
    parser.add_argument("--reuse", action="store_true",
                        help="take a finished run of the same layout, configuration and feed points")
    arguments = parser.parse_args()
    points = [in_period(tuple(point)) for point in arguments.point] if arguments.point else offsets(arguments.step)
    os.chdir(REPOSITORY)
    os.makedirs(arguments.work, exist_ok=True)
    problem = tile_run_matches(arguments.tile_report)
    if problem:
        print(f"IR OFFSETS FAIL ({problem})")
        sys.exit(1)

    def run_all(batch):
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            return list(pool.map(lambda offset: run_offset(arguments.work, offset, arguments.timeout,
                                                           arguments.config, arguments.layout, arguments.reuse), batch))

    results = run_all(points)

    # Finer points around the worst offset so far, each level around the last one's worst
    for step in arguments.fine:
        read = [(offset, drops) for offset, drops, error in results if not error and drops]
        if not read:
            break
        centre = max(read, key=lambda entry: worst_drop(entry[1]))[0]
        done = {offset for offset, drops, error in results}
        batch = [point for point in dict.fromkeys(around(centre, step)) if point not in done]
        print(f"around {label(centre[0])}, {label(centre[1])} at {label(step)} um: {len(batch)} more offsets")
        results += run_all(batch)

    failed = 0
    print(f"{'offset x, y (um)':18s} {'VDD':>8s} {'VSS':>8s}  worst place")
    for offset, drops, error in results:
        place = f"{label(offset[0])}, {label(offset[1])}"
        if error:
            print(f"{place:18s} FAIL {error}")
            failed += 1
            continue
        if set(drops) != {"VDD", "VSS"}:
            print(f"{place:18s} FAIL nets {sorted(drops)}")
            failed += 1
            continue
        worst = max(drops, key=lambda net: drops[net][0])
        verdict = "pass" if worst_drop(drops) <= arguments.limit else "over"
        print(f"{place:18s} {drops['VDD'][0]:7.2f}% {drops['VSS'][0]:7.2f}%  {drops[worst][1]} ({worst}), {verdict}")
    if failed:
        print(f"IR OFFSETS FAIL ({failed} of {len(results)} offsets gave no figure)")
        sys.exit(1)
    worst = max(results, key=lambda entry: worst_drop(entry[1]))
    print(f"worst offset {label(worst[0][0])}, {label(worst[0][1])}: {worst_drop(worst[1]):.2f}%")
    over = [offset for offset, drops, error in results if worst_drop(drops) > arguments.limit]
    if over:
        print(f"IR OFFSETS FAIL ({len(over)} of {len(results)} offsets over {arguments.limit}%)")
        sys.exit(1)
    print(f"IR OFFSETS PASS (all {len(results)} offsets within {arguments.limit}%)")


if __name__ == "__main__":
    main()
