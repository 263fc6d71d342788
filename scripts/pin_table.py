#!/usr/bin/env python3
"""Pin map of a hard macro's LEF abstract as an RST include."""

import argparse
import re
import sys
from collections import defaultdict

from lef_reader import LefError, read_lef

EDGE_ORDER = ["west", "south", "east", "north"]
SUPPLY_USES = {"POWER", "GROUND"}


# Placement of each pin on the outline

def edge_of(pin, width, height, origin):
    tolerance = 1e-4
    layers = sorted({layer for layer, _ in pin["shapes"]})
    boxes = [box for _, box in pin["shapes"]]
    x_low = min(box[0] for box in boxes) + origin[0]
    y_low = min(box[1] for box in boxes) + origin[1]
    x_high = max(box[2] for box in boxes) + origin[0]
    y_high = max(box[3] for box in boxes) + origin[1]
    touched = []
    if abs(x_low) < tolerance:
        touched.append(("west", (y_low + y_high) / 2))
    if abs(x_high - width) < tolerance:
        touched.append(("east", (y_low + y_high) / 2))
    if abs(y_low) < tolerance:
        touched.append(("south", (x_low + x_high) / 2))
    if abs(y_high - height) < tolerance:
        touched.append(("north", (x_low + x_high) / 2))
    if not touched:
        raise LefError(f"signal pin {pin['name']} lies on no edge of the outline")
    if len(touched) > 1:
        raise LefError(f"signal pin {pin['name']} touches several edges ({', '.join(e for e, _ in touched)})")
    edge, offset = touched[0]
    return edge, "/".join(layers), round(offset, 4)


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def runs_of(placed):
    """Consecutive pins of one bus, layer and index step become one row."""
    runs = []
    for edge, layer, offset, name in placed:
        base, index = split_name(name)
        last = runs[-1] if runs else None
        if (last and index is not None and last["base"] == base and last["layer"] == layer
                and last["edge"] == edge and last["indices"][-1] is not None):
            step = index - last["indices"][-1]
            if abs(step) == 1 and (len(last["indices"]) == 1 or step == last["step"]):
                last["indices"].append(index)
                last["offsets"].append(offset)
                last["step"] = step
                continue
        runs.append({"edge": edge, "layer": layer, "base": base, "indices": [index],
                     "offsets": [offset], "step": None})
    return runs


def number(value):
    return f"{value:.3f}"


def pitch_of(values):
    steps = sorted({round(b - a, 4) for a, b in zip(values, values[1:])})
    if not steps:
        return ""
    if len(steps) == 1:
        return number(steps[0])
    return f"{number(steps[0])} to {number(steps[-1])}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines


def signal_rows(macro):
    width, height = macro["size"]
    placed = []
    for pin in macro["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        edge, layer, offset = edge_of(pin, width, height, macro["origin"])
        placed.append((edge, layer, offset, pin["name"]))
    placed.sort(key=lambda item: (EDGE_ORDER.index(item[0]), item[2]))
    rows = []
    for run in runs_of(placed):
        if run["indices"][0] is None:
            port = f"``{run['base']}``"
        elif len(run["indices"]) == 1:
            port = f"``{run['base']}[{run['indices'][0]}]``"
        else:
            port = f"``{run['base']}[{run['indices'][0]}:{run['indices'][-1]}]``"
        first, last = run["offsets"][0], run["offsets"][-1]
        rows.append([run["edge"], run["layer"], port, str(len(run["offsets"])), number(first),
                     number(last) if len(run["offsets"]) > 1 else "", pitch_of(run["offsets"])])
    return rows


def supply_rows(macro):
    rows = []
    origin = macro["origin"]
    for pin in macro["pins"]:
        if pin["use"] not in SUPPLY_USES:
            continue
        groups = defaultdict(list)
        for layer, box in pin["shapes"]:
            box = (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])
            vertical = box[3] - box[1] >= box[2] - box[0]
            groups[(layer, vertical)].append(box)
        for (layer, vertical), boxes in sorted(groups.items()):
            if vertical:
                centres = sorted((box[0] + box[2]) / 2 for box in boxes)
                widths = {round(box[2] - box[0], 4) for box in boxes}
                spans = {(box[1], box[3]) for box in boxes}
                axis = "x"
            else:
                centres = sorted((box[1] + box[3]) / 2 for box in boxes)
                widths = {round(box[3] - box[1], 4) for box in boxes}
                spans = {(box[0], box[2]) for box in boxes}
                axis = "y"
            span = f"{number(min(low for low, _ in spans))} to {number(max(high for _, high in spans))}"
            rows.append([f"``{pin['name']}``", pin["use"].lower(), layer,
                         "vertical" if vertical else "horizontal", str(len(boxes)),
                         " / ".join(number(w) for w in sorted(widths)),
                         f"{axis} = {number(centres[0])}", f"{axis} = {number(centres[-1])}",
                         pitch_of(centres), span])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", help="the macro to tabulate, if the LEF holds several")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        if args.macro:
            if args.macro not in macros:
                raise LefError(f"{args.lef}: no MACRO {args.macro}")
            macro = macros[args.macro]
        elif len(macros) == 1:
            macro = next(iter(macros.values()))
        else:
            raise LefError(f"{args.lef}: {len(macros)} macros, name one with --macro")
        if macro["size"] is None:
            raise LefError(f"{args.lef}: macro {macro['name']} has no SIZE")
        if not macro["pins"]:
            raise LefError(f"{args.lef}: macro {macro['name']} has no pins")
        for pin in macro["pins"]:
            if not pin["shapes"]:
                raise LefError(f"{args.lef}: pin {pin['name']} has no shape")
        signals = signal_rows(macro)
        supplies = supply_rows(macro)
    except LefError as error:
        message = str(error)
        if not message.startswith(args.lef):
            message = f"{args.lef}: {message}"
        print(f"FAIL pin table: {message}", file=sys.stderr)
        return 1

    command = " ".join(["python3", "scripts/pin_table.py", args.lef]
                       + (["--macro", args.macro] if args.macro else []) + ["-o", args.output])
    width, height = macro["size"]
    signal_count = sum(1 for pin in macro["pins"] if pin["use"] not in SUPPLY_USES)
    lines = [f".. Generated by scripts/pin_table.py from {args.lef}; regenerate with: {command}", ""]
    lines.append(".. signal pins")
    lines.append("")
    lines.append(f"{signal_count} signal pins of ``{macro['name']}`` ({number(width)} x {number(height)} um). "
                 "Offsets are along the edge from the macro origin to the pin centre, in R0. A bus is "
                 "written with the bit at the lower offset first.")
    lines.append("")
    lines += list_table(["edge", "layer", "port", "pins", "from (um)", "to (um)", "pitch (um)"], signals)
    lines.append("")
    lines.append(".. supply pins")
    lines.append("")
    lines += list_table(["pin", "use", "layer", "straps", "count", "width (um)", "first centre (um)",
                         "last centre (um)", "pitch (um)", "extent (um)"], supplies)
    lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin table: {signal_count} signal pins in {len(signals)} rows, "
          f"{len(supplies)} supply rows, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
