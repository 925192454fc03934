"""Merges the routed lane's DEF with the kit's cell layouts into one GDS, in KLayout."""

import re
import sys

import pya


def main():
    names = ("design", "out", "tech", "lefs", "layouts", "allow_empty")
    missing = [name for name in names if name not in globals()]
    if missing:
        sys.exit(f"stream: missing -rd {', '.join(missing)}")

    # Technology and LEF files
    # The LEF files are given with their full paths, because those in the technology file count
    # from the folder of the DEF.
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.macro_resolution_mode = 1

    layout = pya.Layout()
    layout.read(design, options)
    top = layout.top_cell()

    # The cells keep their names and are refilled from the kit's layouts. Vias stay as the DEF
    # drew them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in layouts.split():
        layout.read(path)

    # Every cell that the lane uses has a layout, except those that may stay empty (the memory,
    # which the kit ships without one)
    allowed = re.compile(allow_empty)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA") and not allowed.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream: no layout for {', '.join(sorted(empty))}")

    # Only the lane's tree goes out, under its own name
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(out)
    print(f"stream: {out}, top cell {top.name}, {len(list(result.each_cell()))} cells")


main()
