#!/usr/bin/env python3
"""Write the top's IR-drop feed points: the M9 supply straps under each bump pad."""

import argparse
import math
import os
import sys

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

DEF_PATH = "build/gce_top/final.def"
OUT_PATH = "signoff/gce_top_bumps.toml"
LAYER = "M9"
NETS = ("VDD", "VSS")

# Bump grid
PITCH_UM = 50.0
PAD_UM = 16.0

# Feed points for sign-off: the grid moved this far from its place centred on
# the die, which puts a VDD bump at (12, 68.5) um from the origin. This is the
# placement rule of the integration notes: every offset of one period at
# 25 um steps is within the top's share (runs/13), but at 12.5 um steps four
# of 32 are not (runs/15).
OFFSET_UM = (0.0, 37.5)

ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD")
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")


class BumpError(Exception):
    pass


def def_tokens(path):
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            yield from line.split()


def read_def(path):
    """Return the DEF's units, die box and the tokens of each special net."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise BumpError(f"missing or empty DEF {path}")
    units = None
    die = None
    nets = {}
    tokens = def_tokens(path)
    for token in tokens:
        if token == "UNITS":
            words = [next(tokens) for _ in range(4)]
            if words[:2] != ["DISTANCE", "MICRONS"]:
                raise BumpError(f"unexpected UNITS statement in {path}")
            units = int(words[2])
        elif token == "DIEAREA":
            words = []
            for word in tokens:
                if word == ";":
                    break
                words.append(word)
            numbers = [int(word) for word in words if word not in ("(", ")")]
            if len(numbers) != 4:
                raise BumpError(f"DIEAREA of {path} is not a rectangle")
            die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
        elif token == "SPECIALNETS":
            statement = None
            for word in tokens:
                if word == "END":
                    break
                if statement is None:
                    if word == "-":
                        name = next(tokens)
                        statement = nets.setdefault(name, [])
                    continue
                if word == ";":
                    statement = None
                else:
                    statement.append(word)
            break
    if units is None or die is None:
        raise BumpError(f"no UNITS or DIEAREA in {path}")
    if not nets:
        raise BumpError(f"no SPECIALNETS in {path}")
    return units, die, nets


def read_point(words, index, previous):
    # ( x y [extension] ), where * repeats the previous coordinate
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise BumpError(f"bad point {' '.join(words[index:end + 1])}")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise BumpError("a point repeats a coordinate with no point before it")
            point.append(previous[axis])
        else:
            point.append(int(value))
    return tuple(point), end + 1


def net_shapes(name, words, layer):
    """Rectangles (x0, y0, x1, y1) in DEF units of the net's wires and shapes on layer."""
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON"):
            kind, shape_layer = words[index + 1], words[index + 2]
            index += 3
            points = []
            while index < len(words) and words[index] == "(":
                point, index = read_point(words, index, points[-1] if points else None)
                points.append(point)
            if shape_layer != layer:
                continue
            xs = sorted({point[0] for point in points})
            ys = sorted({point[1] for point in points})
            if kind == "POLYGON" and (len(points) != 4 or len(xs) != 2 or len(ys) != 2):
                raise BumpError(f"{name} has a {layer} polygon that is not a rectangle")
            shapes.append((xs[0], ys[0], xs[-1], ys[-1]))
            continue
        starts_wire = word == "NEW" or (word == "+" and index + 1 < len(words)
                                        and words[index + 1] in ROUTE_STARTS)
        if not starts_wire:
            index += 1
            continue
        if word == "+":
            index += 2
            if words[index - 1] == "SHIELD":
                index += 1
        else:
            index += 1
        wire_layer, width = words[index], int(words[index + 1])
        index += 2
        while index + 1 < len(words) and words[index] == "+" and words[index + 1] in WIRE_OPTIONS:
            index += 3
        previous = None
        after_via = False
        while index < len(words) and words[index] not in ("+", "NEW"):
            if words[index] == "(":
                point, index = read_point(words, index, previous)
                if previous is not None and wire_layer == layer:
                    if after_via:
                        raise BumpError(f"{name} has a {layer} wire that continues past a via")
                    (x0, y0), (x1, y1) = previous, point
                    half = width // 2
                    if x0 == x1:
                        shapes.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                    elif y0 == y1:
                        shapes.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                    else:
                        raise BumpError(f"{name} has a diagonal {layer} wire")
                previous = point
            elif words[index] == "MASK":
                index += 2
            elif words[index] == "DO":
                index += 7
            else:
                after_via = previous is not None
                index += 1
    return shapes


def bump_grid(die, units, offset=(0.0, 0.0)):
    """Bumps whose centre lies on the die. The grid is centred on the die and
    then moved by offset (um); a bump's supply follows its place in the
    chip's grid, so a move by one pitch swaps VDD and VSS."""
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.floor((width - PAD_UM) / PITCH_UM) + 1
    rows = math.floor((height - PAD_UM) / PITCH_UM) + 1
    if columns < 1 or rows < 1:
        raise BumpError(f"a {PAD_UM} um pad does not fit on the {width} x {height} um die")
    x0 = die[0] / units + (width - (columns - 1) * PITCH_UM) / 2 + offset[0]
    y0 = die[1] / units + (height - (rows - 1) * PITCH_UM) / 2 + offset[1]
    left, bottom = die[0] / units, die[1] / units
    first_column = math.ceil((left - x0) / PITCH_UM)
    first_row = math.ceil((bottom - y0) / PITCH_UM)
    bumps = []
    row = first_row
    while y0 + row * PITCH_UM <= bottom + height:
        column = first_column
        while x0 + column * PITCH_UM <= left + width:
            net = NETS[(row + column) % 2]
            bumps.append((net, row - first_row, column - first_column,
                          x0 + column * PITCH_UM, y0 + row * PITCH_UM))
            column += 1
        row += 1
    columns = max(bump[2] for bump in bumps) + 1
    rows = max(bump[1] for bump in bumps) + 1
    return bumps, columns, rows


def points_under_pad(straps, x, y, units):
    """One point on each strap whose whole width lies under the pad: on the
    pad's centre line, or where the strap ends if it ends under the pad."""
    half = PAD_UM / 2
    points = set()
    for x0, y0, x1, y1 in straps:
        x0, y0, x1, y1 = x0 / units, y0 / units, x1 / units, y1 / units
        if x1 - x0 <= y1 - y0:
            if x0 >= x - half and x1 <= x + half and y0 <= y + half and y1 >= y - half:
                points.add((round((x0 + x1) / 2, 4), round(min(max(y, y0), y1), 4)))
        else:
            if y0 >= y - half and y1 <= y + half and x0 <= x + half and x1 >= x - half:
                points.add((round(min(max(x, x0), x1), 4), round((y0 + y1) / 2, 4)))
    return sorted(points)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".") if value != int(value) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=DEF_PATH)
    parser.add_argument("--out", default=OUT_PATH)
    parser.add_argument("--offset", nargs=2, type=float, default=OFFSET_UM, metavar=("X", "Y"),
                        help="move the bump grid from its place centred on the die (um)")
    arguments = parser.parse_args()
    os.chdir(REPOSITORY)

    units, die, nets = read_def(arguments.def_path)

    straps = {}
    for net in NETS:
        if net not in nets:
            raise BumpError(f"no special net {net} in {arguments.def_path}")
        straps[net] = net_shapes(net, nets[net], LAYER)
        if not straps[net]:
            raise BumpError(f"no {LAYER} straps on {net} in {arguments.def_path}")

    bumps, columns, rows = bump_grid(die, units, tuple(arguments.offset))
    sources = {net: [] for net in NETS}
    unfed = []
    for net, row, column, x, y in bumps:
        points = points_under_pad(straps[net], x, y, units)
        if not points:
            # Only a bump that the die's edge cuts may miss every strap
            edge = min(x - die[0] / units, die[2] / units - x, y - die[1] / units, die[3] / units - y)
            if edge >= PAD_UM / 2:
                raise BumpError(f"no {LAYER} strap of {net} under the bump at ({x}, {y}) um")
            unfed.append((net, row, column, x, y))
            continue
        sources[net].append((row, column, x, y, points))
    for net in NETS:
        if not sources[net]:
            raise BumpError(f"no bump feeds {net}")

    command = "python3 scripts/bump_sources.py"
    if arguments.def_path != DEF_PATH:
        command += f" --def {arguments.def_path}"
    if arguments.out != OUT_PATH:
        command += f" --out {arguments.out}"
    if tuple(arguments.offset) != OFFSET_UM:
        command += f" --offset {number(arguments.offset[0])} {number(arguments.offset[1])}"
    lines = [
        f"# Generated by scripts/bump_sources.py from the routed DEF ({arguments.def_path});"
        f" regenerate with: {command}",
        f"# Bumps at a {PITCH_UM:g} um pitch, {columns} x {rows}, VDD and VSS alternating;"
        f" each is fed at the {LAYER} straps under its {PAD_UM:g} um pad",
        f"# Grid moved by {number(arguments.offset[0])}, {number(arguments.offset[1])} um from its place centred on the die",
        "",
        "[power]",
    ]
    for net, row, column, x, y in unfed:
        lines.append(f"# bump row {row} column {column} at {number(x)}, {number(y)} ({net}) reaches no strap at the die's edge")
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for row, column, x, y, points in sources[net]:
            lines.append(f"  # bump row {row} column {column} at {number(x)}, {number(y)}")
            for px, py in points:
                lines.append(f'  ["{LAYER}", {number(px)}, {number(py)}],')
        lines.append("]")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for net in NETS:
        count = sum(len(entry[4]) for entry in sources[net])
        print(f"{net}: {len(sources[net])} bumps, {count} points")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (BumpError, OSError, ValueError, IndexError) as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        sys.exit(1)
