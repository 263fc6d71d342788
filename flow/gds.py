"""GDS of a level: the final DEF streamed with the kit's layer map, and every
cell filled in from the cells' GDS files (the tile's own at the top)."""

import os
import re
import sys

import klayout.db as pya


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    design = os.environ["DESIGN_NAME"]
    lef_files = [os.environ["TECH_LEF"]] + os.environ["LEF_FILES"].split()
    gds_files = os.environ["GDS_FILES"].split()
    def_file = os.environ["GDS_DEF"]
    out_file = os.environ["GDS_OUT"]
    # The kit's memories have no layout; they stay as their abstracts' outlines.
    allowed_empty = re.compile(r"fakeram.*")

    # DEF with the layer map of the kit's technology file. The LEF files are
    # named with full paths, because the technology file's own paths count
    # from the DEF's folder and the vias would be lost without a word.
    technology = pya.Technology()
    technology.load(os.environ["LAYER_MAP"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: no cell {design} in {def_file}")

    # Cells from LEF macros are emptied and filled from the GDS files
    macros = macro_names(lef_files)
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in gds_files:
        layout.read(path, merge)

    # Every cell in use must have a layout now
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout: {' '.join(sorted(empty)[:10])}")

    # Only the design's own tree goes out
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)
    result.write(out_file)
    print(f"gds: wrote {out_file}, {len(top.called_cells())} cells under {design}")


main()
