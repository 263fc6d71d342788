#!/usr/bin/env python3
"""Hold the layout of both levels to the targets of the specification that the sign-off command
does not measure: SLVT share, tile utilization and outline, top outline, channels between tiles."""

import argparse
import os
import re
import sys

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# Tolerances around the plan's figures. The plan gives the tile as about
# 1.2:1 at 58% and the top as about 2:1, so we accept the band that a
# floorplan rounded to the row and track grid can reach.
TILE_ASPECT = (1.1, 1.3)
TILE_UTILIZATION = (54.0, 62.0)
TOP_ASPECT = (1.8, 2.2)
CHANNEL_LIMIT_UM = 10.0
SLVT_LIMIT_PCT = 25.0

# Cells that carry no logic: counted neither for the threshold mix nor for
# utilization, except taps, which hold core area.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")

NETLIST_KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing or empty file {path}")
    with open(path) as handle:
        return handle.read()


def netlist_cells(path):
    """{module: {cell type: count}} from a structural netlist; any other statement fails."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    current = None
    # endmodule has no semicolon, so it gets one
    text = re.sub(r"(?<!\S)endmodule(?!\S)", "endmodule;", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            current = statement.split()[1].split("(")[0]
            modules[current] = {}
        elif word == "endmodule":
            current = None
        elif word in NETLIST_KEYWORDS:
            if current is None:
                raise CheckError(f"{path}: statement outside a module: {statement[:80]}")
        else:
            match = INSTANCE.match(statement)
            if current is None or not match:
                raise CheckError(f"{path}: statement not understood: {statement[:120]}")
            cell = match.group(1)
            modules[current][cell] = modules[current].get(cell, 0) + 1
    if current is not None:
        raise CheckError(f"{path}: module {current} has no end")
    return modules


def lef_sizes(paths):
    """{macro: (width, height)} in microns."""
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, flags=re.S | re.M):
            match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
            if not match:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            sizes[name] = (float(match.group(1)), float(match.group(2)))
        for name, width, height in re.findall(r"^SITE\s+(\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, flags=re.S | re.M):
            sizes.setdefault(("site", name), (float(width), float(height)))
    return sizes


def read_def(path):
    """Die, rows and placed components of a DEF; every line of those sections must parse."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    rows = []
    for line in text.splitlines():
        if line.startswith("ROW "):
            match = re.match(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line)
            if not match:
                raise CheckError(f"{path}: row not understood: {line}")
            name, site, x, y, orient, columns, lines, step_x, step_y = match.groups()
            rows.append((site, int(x) / scale, int(y) / scale, int(columns), int(lines), int(step_x) / scale, int(step_y) / scale))
    if not rows:
        raise CheckError(f"{path}: no rows")

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"^- (\S+) (\S+)(?: \+ [A-Z]+(?: [^+ ]+)?)*? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)(?: \+ .*)?$", entry)
        if not match:
            raise CheckError(f"{path}: component not understood or not placed: {entry[:120]}")
        name, master, status, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return die, rows, components


def core_box(rows, sizes):
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in rows:
        if ("site", site) not in sizes:
            raise CheckError(f"site {site} not in the LEF files")
        width, height = sizes[("site", site)]
        boxes.append((x, y, x + max(columns - 1, 0) * step_x + width, y + max(lines - 1, 0) * step_y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def vt_counts(cells):
    counts = {"L": 0, "R": 0, "SL": 0}
    for cell, count in cells.items():
        if PHYSICAL.match(cell):
            continue
        match = VT.search(cell)
        if match:
            counts[match.group(1)] += count
    return counts


def logic_count(components, sizes):
    """Standard cells of a DEF that carry logic (no taps, fill, decap or blocks)."""
    return sum(1 for _, master, *_ in components if not PHYSICAL.match(master) and VT.search(master))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--build", default="build")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with every cell and block")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT)
    parser.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()
    os.chdir(REPOSITORY)

    results = []
    problems = []

    def check(ok, text):
        results.append(("PASS" if ok else "FAIL") + " " + text)
        if not ok:
            problems.append(text)

    try:
        sizes = lef_sizes(args.lef)
        levels = {}
        for level in ("gce_tile", "gce_top"):
            netlist = os.path.join(args.build, level, f"{args.stage}.v")
            modules = netlist_cells(netlist)
            if level not in modules:
                raise CheckError(f"{netlist} has no module {level}")
            die, rows, components = read_def(os.path.join(args.build, level, f"{args.stage}.def"))
            levels[level] = (modules[level], die, rows, components)

            # The netlist and the layout hold the same logic cells
            counts = vt_counts(modules[level])
            in_layout = logic_count(components, sizes)
            if sum(counts.values()) != in_layout:
                raise CheckError(f"{level}: {sum(counts.values())} logic cells in the netlist, {in_layout} in the DEF")

        # Threshold mix, per level and for the engine with every tile
        tile_counts = vt_counts(levels["gce_tile"][0])
        top_counts = vt_counts(levels["gce_top"][0])
        instances = levels["gce_top"][0].get("gce_tile", 0)
        if instances != args.tiles:
            raise CheckError(f"the top instantiates {instances} tiles, {args.tiles} expected")
        engine = {vt: top_counts[vt] + instances * tile_counts[vt] for vt in tile_counts}
        for label, counts in (("tile", tile_counts), ("top", top_counts), (f"engine (top + {instances} tiles)", engine)):
            total = sum(counts.values())
            if total == 0:
                raise CheckError(f"no logic cells counted for the {label}")
            share = 100.0 * counts["SL"] / total
            check(share <= args.slvt_limit,
                  f"SLVT share of the {label} {share:.1f}% of {total} cells (LVT {counts['L']}, RVT {counts['R']}, "
                  f"SLVT {counts['SL']}), limit {args.slvt_limit:g}%")

        # Tile outline and utilization
        _, die, rows, components = levels["gce_tile"]
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = width / height
        check(TILE_ASPECT[0] <= aspect <= TILE_ASPECT[1],
              f"tile outline {width:.3f} x {height:.3f} um, aspect {aspect:.3f} within {TILE_ASPECT[0]} to {TILE_ASPECT[1]}")
        core = core_box(rows, sizes)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cell_area = 0.0
        for name, master, *_ in components:
            if FILL.match(master):
                continue
            if master not in sizes:
                raise CheckError(f"cell {master} of {name} not in the LEF files")
            cell_area += sizes[master][0] * sizes[master][1]
        utilization = 100.0 * cell_area / core_area
        check(TILE_UTILIZATION[0] <= utilization <= TILE_UTILIZATION[1],
              f"tile utilization {utilization:.1f}% ({cell_area:.1f} of {core_area:.1f} um2 of core, fill and decap "
              f"left out) within {TILE_UTILIZATION[0]:g} to {TILE_UTILIZATION[1]:g}%")

        # Top outline
        _, die, _, components = levels["gce_top"]
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = width / height
        check(TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
              f"top outline {width:.3f} x {height:.3f} um, aspect {aspect:.3f} within {TOP_ASPECT[0]} to {TOP_ASPECT[1]}")

        # Channels between neighbouring tiles of a row
        tile_width, tile_height = sizes.get("gce_tile", (None, None))
        if tile_width is None:
            raise CheckError("gce_tile not in the LEF files")
        boxes = []
        for name, master, x, y, orient in components:
            if master != "gce_tile":
                continue
            w, h = (tile_height, tile_width) if orient in ("E", "W", "FE", "FW") else (tile_width, tile_height)
            boxes.append((name, x, y, x + w, y + h))
        if len(boxes) != args.tiles:
            raise CheckError(f"{len(boxes)} tiles placed in the top DEF, {args.tiles} expected")
        rows_of_tiles = []
        for box in sorted(boxes, key=lambda b: b[2]):
            for row in rows_of_tiles:
                if box[2] < row[0][4] and row[0][2] < box[4]:
                    row.append(box)
                    break
            else:
                rows_of_tiles.append([box])
        check(len(rows_of_tiles) == 2 and all(len(row) == args.tiles // 2 for row in rows_of_tiles),
              f"tiles in two rows of {args.tiles // 2} ({[len(row) for row in rows_of_tiles]})")
        for row in rows_of_tiles:
            row.sort(key=lambda b: b[1])
            for left, right in zip(row, row[1:]):
                gap = right[1] - left[3]
                check(0.0 <= gap <= CHANNEL_LIMIT_UM,
                      f"channel {left[0]} | {right[0]} {gap:.3f} um, at most {CHANNEL_LIMIT_UM:g}")
    except (OSError, CheckError, ValueError, ZeroDivisionError) as error:
        problems.append(f"the check could not run: {error}")

    print(f"targets of the {args.stage} layouts")
    for line in results:
        print(line)
    for problem in problems:
        if not any(line.endswith(problem) for line in results):
            print(f"FAIL {problem}")
    if problems:
        print(f"TARGETS FAIL ({len(problems)} problems)")
        return 1
    print("TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
