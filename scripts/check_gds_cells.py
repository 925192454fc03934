#!/usr/bin/env python3
"""Checks that every cell of a GDS has a layout, except the abstract-only cells named."""

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="name the top cell must have")
    parser.add_argument("--abstract", action="append", default=[],
                        help="a cell that may stay empty, because only its abstract is delivered")
    parser.add_argument("--require", action="append", default=[],
                        help="a cell that must be placed under the top with a layout")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"GDS FAIL: {args.gds} is missing")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"GDS FAIL: {args.gds} cannot be read: {error}")

    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        listed = ", ".join(tops[:5]) + (f" and {len(tops) - 5} more" if len(tops) > 5 else "")
        failures.append(f"top cells {listed or 'none'}, expected {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"GDS FAIL: {'; '.join(failures)}")

    # A cell counts as laid out when its tree holds a shape on some layer.
    used = set(top.called_cells()) | {top.cell_index()}
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).bbox().empty())
    for name in empty:
        if name not in args.abstract:
            failures.append(f"{name} has no layout")

    # Placements in the flattened top, counted down the hierarchy
    copies = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            copies[child] = copies.get(child, 0) + copies.get(index, 0) * instance.size()
    placed = {layout.cell(index).name: count for index, count in copies.items() if index in used}
    for name in args.require:
        if not placed.get(name):
            failures.append(f"{name} is not placed")

    print(f"{args.gds}: top {args.top}, {len(used)} cells")
    for name in args.require + [name for name in args.abstract if name in empty]:
        if name not in empty:
            state = "laid out"
        else:
            state = "empty, abstract only" if name in args.abstract else "empty"
        print(f"  {name:24} {placed.get(name, 0):4} placed, {state}")
    if failures:
        print("GDS FAIL:\n  " + "\n  ".join(failures))
        sys.exit(1)
    print("GDS PASS")


main()
