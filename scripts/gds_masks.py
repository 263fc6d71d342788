#!/usr/bin/env python3
"""GDS layers whose shapes differ between two streams of one block, cell by cell: the
masks that a change needs. Fails unless every such layer is a metal or via layer of the
allowed range and both streams hold the same cells with the same placements."""

import argparse
import collections
import re
import sys

import klayout.db as pya

PURPOSE = re.compile(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>")


def layer_names(properties):
    """{(layer, datatype): mask name} from the kit's layer properties."""
    names = {}
    with open(properties) as handle:
        for found in PURPOSE.finditer(handle.read()):
            names[(int(found.group(1)), int(found.group(2)))] = found.group(3)
    if not names:
        raise ValueError(f"{properties}: no layer names read")
    return names


def placements(layout, cell):
    """Sorted child placements of a cell: the child's name and the array's transformation."""
    found = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        found.append((layout.cell(array.cell_index).name, str(array.trans), array.na, array.nb,
                      str(array.a), str(array.b)))
    return sorted(found)


def via_layers(layout, name, names, allowed):
    """Layers of a cell that holds only shapes on allowed masks and no child, or None."""
    cell = layout.cell(name)
    if cell is None or cell.child_cells() > 0:
        return None
    found = []
    for index in layout.layer_indexes():
        if cell.shapes(index).is_empty():
            continue
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if not allowed.fullmatch(names.get(key, "")):
            return None
        found.append(key)
    return found or None


def shapes(layout, cell, index):
    """The cell's own polygons on one layer as a merged region, and its texts."""
    region = pya.Region(cell.shapes(index))
    region.merge()
    texts = sorted((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each()
                   if shape.is_text())
    return region, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--allowed", required=True,
                        help="regular expression of the mask names that may differ")
    arguments = parser.parse_args()

    problems = []
    try:
        names = layer_names(arguments.layers)
        before = pya.Layout()
        before.read(arguments.before)
        after = pya.Layout()
        after.read(arguments.after)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL {error}")
        print("GDS MASKS FAIL")
        return 1

    cells_before = {cell.name: cell for cell in before.each_cell()}
    cells_after = {cell.name: cell for cell in after.each_cell()}
    for name in sorted(set(cells_before) ^ set(cells_after)):
        problems.append(f"cell {name} is in one stream only")

    allowed = re.compile(arguments.allowed)
    layers = sorted({(info.layer, info.datatype) for layout in (before, after)
                     for info in layout.layer_infos()})
    differing = {}
    compared = 0
    for name in sorted(set(cells_before) & set(cells_after)):
        old = cells_before[name]
        new = cells_after[name]
        # A via is a child cell of wiring alone: its placements may differ, and its
        # layers then count as changed. Any other child must stand where it stood.
        moved = collections.Counter(placements(before, old))
        moved.subtract(collections.Counter(placements(after, new)))
        for child in sorted({item[0] for item, count in moved.items() if count}):
            child_layers = via_layers(after if after.cell(child) else before, child, names, allowed)
            if child_layers is None:
                problems.append(f"cell {name}: the placements of child {child} differ")
                continue
            for key in child_layers:
                differing.setdefault(key, []).append(f"{name} (via {child})")
        for layer, datatype in layers:
            old_region, old_texts = shapes(before, old, before.layer(layer, datatype))
            new_region, new_texts = shapes(after, new, after.layer(layer, datatype))
            compared += 1
            if not (old_region ^ new_region).is_empty() or old_texts != new_texts:
                differing.setdefault((layer, datatype), []).append(name)

    masks = set()
    for key, cells in sorted(differing.items()):
        mask = names.get(key, f"{key[0]}/{key[1]}")
        masks.add(mask)
        print(f"layer {key[0]}/{key[1]} ({mask}) differs in {len(cells)} cells: {' '.join(cells[:5])}")
        if not allowed.fullmatch(mask):
            problems.append(f"layer {key[0]}/{key[1]} ({mask}) is not a mask that may change")
    print(f"{len(cells_before)} and {len(cells_after)} cells, {len(layers)} layers, {compared} cell layers compared")
    print(f"masks to renew: {' '.join(sorted(masks, key=lambda m: (m[0], int(m[1:]) if m[1:].isdigit() else 0))) or 'none'}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print("GDS MASKS FAIL")
        return 1
    print("GDS MASKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
