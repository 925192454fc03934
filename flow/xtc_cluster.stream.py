"""Merges the routed cluster's DEF with the kit's cell layouts and the lanes' GDS into one GDS, in KLayout."""

import re
import sys

import pya


def replace(layout, replacements):
    """Points every instance of each cell at its replacement, and deletes the cells."""
    parents = set()
    for index in replacements:
        parents.update(layout.cell(index).each_parent_cell())
    for parent_index in parents - set(replacements):
        for instance in list(layout.cell(parent_index).each_inst()):
            if instance.cell_index in replacements:
                instance.cell_index = replacements[instance.cell_index]
    for index in replacements:
        layout.delete_cell(index)


def same_drawing(layout, cell, other):
    """Whether two cells hold the same shapes on every layer, their children included."""
    for layer in layout.layer_indexes():
        if (pya.Region(cell.begin_shapes_rec(layer)) ^ pya.Region(other.begin_shapes_rec(layer))).count():
            return False
    return True


def main():
    names = ("design", "out", "tech", "lefs", "layouts", "blocks", "allow_empty")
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

    # Blocks
    # A block's GDS holds the kit's cells and the vias of its own DEF, whose names can be the
    # top's too. It is read with clashing cells renamed. The block's own cell then replaces its
    # empty twin, and a renamed copy that equals the top's cell of that name gives way to it. A
    # via that differs keeps its new name.
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
    for path in blocks.split():
        before = {cell.cell_index() for cell in layout.each_cell()}
        layout.read(path, block_options)
        added = [layout.cell(index) for index in layout.each_cell_top_down() if index not in before]
        replacements = {}
        for cell in added:
            base = cell.name.split("$")[0]
            original = layout.cell(base) if base != cell.name else None
            if original is None:
                continue
            if original.is_empty() and not cell.is_empty():
                original.copy_shapes(cell)
                original.copy_instances(cell)
                replacements[cell.cell_index()] = original.cell_index()
                print(f"stream: block {base} from {path}")
            elif same_drawing(layout, cell, original):
                replacements[cell.cell_index()] = original.cell_index()
            else:
                print(f"stream: {cell.name} from {path} differs from the top's {base}")
        replace(layout, replacements)

    # Every cell that the cluster uses has a layout, except those that may stay empty (the memory
    # and the receive macro, which have none)
    allowed = re.compile(allow_empty)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA") and not allowed.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream: no layout for {', '.join(sorted(empty))}")

    # Only the cluster's tree goes out, under its own name
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(out)
    print(f"stream: {out}, top cell {top.name}, {len(list(result.each_cell()))} cells")


main()
