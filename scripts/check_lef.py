#!/usr/bin/env python3
"""Compare a level's abstract LEF with its routed DEF: pins, supply layers and obstructions."""

import argparse
import re
import sys

from lef_reader import LefError, read_lef


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def read_abstract(path, macro):
    """The macro's size, origin, pins by name and rectangular obstructions; a
    polygon obstruction is left out of the coverage rather than counted as its
    bounding box."""
    macros = read_lef(path)
    if macro not in macros:
        raise ValueError(f"no MACRO {macro} in {path}")
    found = macros[macro]
    return {"size": found["size"], "origin": found["origin"], "obstructions": found["obstructions"],
            "pins": {pin["name"]: pin for pin in found["pins"]}}


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    design = {"pins": {}, "routing_layers": set(), "units": None, "die": None}
    section = None
    entry = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif stripped.startswith("PINS "):
                    section = "PINS"
                elif stripped.startswith(("NETS ", "SPECIALNETS ")):
                    section = "NETS"
                continue
            if stripped.startswith("END PINS") or stripped.startswith("END NETS") or stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "NETS":
                design["routing_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)", stripped))
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                add_def_pin(design, " ".join(entry))
                entry = []
    if design["units"] is None or design["die"] is None:
        raise ValueError(f"no UNITS or DIEAREA in {path}")
    return design


def add_def_pin(design, text):
    name = text.split()[1]
    pin = design["pins"].setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
    if match := re.search(r"\+ DIRECTION (\w+)", text):
        pin["direction"] = match.group(1)
    if match := re.search(r"\+ USE (\w+)", text):
        pin["use"] = match.group(1)
    for port in re.split(r"\+ PORT", text)[1:] if "+ PORT" in text else [text]:
        placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not placed:
            raise ValueError(f"DEF pin {name} is not placed")
        x0, y0, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        turn = ORIENTATIONS[orient]
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            a = turn(int(x1), int(y1))
            b = turn(int(x2), int(y2))
            pin["shapes"].append((layer, (x0 + min(a[0], b[0]), y0 + min(a[1], b[1]), x0 + max(a[0], b[0]), y0 + max(a[1], b[1]))))


def edges(box, die):
    x1, y1, x2, y2 = box
    left, bottom, right, top = die
    found = set()
    if x1 <= left:
        found.add("west")
    if x2 >= right:
        found.add("east")
    if y1 <= bottom:
        found.add("south")
    if y2 >= top:
        found.add("north")
    return frozenset(found)


def covered_area(boxes, die):
    """Area of the die under the union of boxes, by coordinate compression."""
    clipped = []
    for x1, y1, x2, y2 in boxes:
        x1, y1 = max(x1, die[0]), max(y1, die[1])
        x2, y2 = min(x2, die[2]), min(y2, die[3])
        if x1 < x2 and y1 < y2:
            clipped.append((x1, y1, x2, y2))
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        height = 0
        start = end = None
        for low, high in spans:
            if end is None or low > end:
                if end is not None:
                    height += end - start
                start, end = low, high
            else:
                end = max(end, high)
        if end is not None:
            height += end - start
        area += height * (right - left)
    return area


def check(lef_path, def_path, macro, max_layer, supply_layers):
    failures = []
    lines = []
    design = read_def(def_path)
    abstract = read_abstract(lef_path, macro)
    units = design["units"]

    def to_dbu(box):
        ox, oy = abstract["origin"]
        return tuple(round((value + (ox if i % 2 == 0 else oy)) * units) for i, value in enumerate(box))

    die = design["die"]
    if abstract["size"] is None:
        failures.append("LEF has no SIZE")
    else:
        size = (round(abstract["size"][0] * units), round(abstract["size"][1] * units))
        if size != (die[2] - die[0], die[3] - die[1]):
            failures.append(f"LEF size {abstract['size']} differs from the DEF die {die}")

    # Signal pins: every one of the DEF in the LEF, on the same layer, edge and place
    def_signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(def_signals):
        pin = def_signals[name]
        if name not in lef_signals:
            failures.append(f"signal pin {name} is missing from the LEF")
            continue
        other = lef_signals[name]
        if pin["direction"] != other["direction"]:
            failures.append(f"signal pin {name} is {other['direction']} in the LEF and {pin['direction']} in the DEF")
        lef_shapes = [(layer, to_dbu(box)) for layer, box in other["shapes"]]
        for layer, box in pin["shapes"]:
            side = edges(box, die)
            if not side:
                failures.append(f"signal pin {name} of the DEF is on no edge of the die")
            same_layer = [shape for shape in lef_shapes if shape[0] == layer]
            if not same_layer:
                failures.append(f"signal pin {name} is on {layer} in the DEF and on "
                                f"{','.join(sorted({shape[0] for shape in lef_shapes})) or 'no layer'} in the LEF")
                continue
            if not any(edges(shape[1], die) == side for shape in same_layer):
                failures.append(f"signal pin {name} is on the {'/'.join(sorted(side))} edge in the DEF, not in the LEF")
            elif not any(max(abs(a - b) for a, b in zip(shape[1], box)) <= 1 for shape in same_layer):
                failures.append(f"signal pin {name} on {layer} lies elsewhere on its edge in the LEF")
    for name in sorted(set(lef_signals) - set(def_signals)):
        failures.append(f"signal pin {name} of the LEF is not in the DEF")
    lines.append(f"signal pins: {len(def_signals)} in the DEF, {len(lef_signals)} in the LEF")

    # Supply pins on the DEF's layers and on the required ones
    def_supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not def_supplies:
        failures.append("the DEF has no supply pins")
    for name in sorted(def_supplies):
        pin = def_supplies[name]
        def_layers = {layer for layer, _ in pin["shapes"]}
        other = abstract["pins"].get(name)
        if other is None or other["use"] != pin["use"]:
            failures.append(f"supply pin {name} ({pin['use']}) is missing from the LEF")
            continue
        lef_layers = {layer for layer, _ in other["shapes"]}
        needed = def_layers | set(supply_layers)
        for layer in sorted(needed - lef_layers):
            failures.append(f"supply pin {name} has no shape on {layer} in the LEF")
        lef_boxes = {(layer, to_dbu(box)) for layer, box in other["shapes"]}
        missing = [shape for shape in pin["shapes"]
                   if not any(shape[0] == layer and max(abs(a - b) for a, b in zip(shape[1], box)) <= 1
                              for layer, box in lef_boxes)]
        if missing:
            failures.append(f"supply pin {name}: {len(missing)} of {len(pin['shapes'])} DEF shapes are not in the LEF")
        lines.append(f"supply pin {name}: DEF on {','.join(sorted(def_layers))}, LEF on {','.join(sorted(lef_layers))}, "
                     f"{len(pin['shapes']) - len(missing)} of {len(pin['shapes'])} shapes alike")

    # Obstructions over the whole die on every layer the level routes or may route
    top = layer_number(max_layer)
    if top is None:
        raise ValueError(f"routing layer {max_layer} is not named M<n>")
    needed = {f"M{n}" for n in range(1, top + 1)} | design["routing_layers"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    obstructed = {}
    for layer, box in abstract["obstructions"]:
        obstructed.setdefault(layer, []).append(to_dbu(box))
    for layer in sorted(needed, key=layer_number):
        share = covered_area(obstructed.get(layer, []), die) / die_area
        used = "routed" if layer in design["routing_layers"] else "not routed"
        lines.append(f"obstruction {layer}: {100 * share:.2f}% of the die ({used} in the DEF)")
        if share < 1 - 1e-9:
            failures.append(f"obstructions on {layer} cover {100 * share:.2f}% of the die")
    return lines, failures, len(def_signals), needed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--max-layer", required=True, help="the level's MAX_ROUTING_LAYER")
    parser.add_argument("--supply-layer", action="append", default=[], help="a layer every supply pin must be on")
    args = parser.parse_args()

    print(f"{args.macro}: {args.lef} against {args.def_file}")
    try:
        lines, failures, signals, layers = check(args.lef, args.def_file, args.macro, args.max_layer, args.supply_layer)
    except (OSError, ValueError, IndexError, KeyError, LefError) as error:
        print(f"LEF CHECK FAIL ({args.macro}: {error})")
        return 1
    for line in lines:
        print(f"  {line}")
    for failure in failures[:50]:
        print(f"  FAIL {failure}")
    if len(failures) > 50:
        print(f"  ... {len(failures) - 50} more")
    if failures:
        print(f"LEF CHECK FAIL ({args.macro}: {len(failures)} problems)")
        return 1
    ordered = sorted(layers, key=layer_number)
    print(f"LEF CHECK PASS ({args.macro}: {signals} signal pins, obstructions on {ordered[0]} to {ordered[-1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
