#!/usr/bin/env python3
"""Lists the layers on which two GDS files of one block differ, from the XOR of each layer's shapes
over the whole hierarchy, and fails on a difference outside the allowed layers. Run with a Python
that has KLayout's module ($PYTHON_EXE)."""

import argparse
import sys

import klayout.db as db

NAMES = {(19, 0): "M1", (20, 0): "M2", (30, 0): "M3", (40, 0): "M4", (50, 0): "M5", (60, 0): "M6",
         (70, 0): "M7", (80, 0): "M8", (90, 0): "M9", (18, 0): "V0", (21, 0): "V1", (25, 0): "V2",
         (35, 0): "V3", (45, 0): "V4", (55, 0): "V5", (65, 0): "V6", (75, 0): "V7", (85, 0): "V8",
         (95, 0): "V9"}


def read(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"GDS DIFF FAIL: cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"GDS DIFF FAIL: {path} has no cell {top}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--allowed", nargs="+", required=True, help="layers on which the files may differ")
    args = parser.parse_args()

    old_layout, old_top = read(args.old, args.top)
    new_layout, new_top = read(args.new, args.top)
    store = db.DeepShapeStore()
    keys = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                   for info in layout.layer_infos()})
    lines = ["layer gds differing_area_um2 shapes_old shapes_new"]
    changed = []
    for key in keys:
        regions = []
        for layout, top in ((old_layout, old_top), (new_layout, new_top)):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * old_layout.dbu ** 2
        name = NAMES.get(key, "-")
        lines.append(f"{name} {key[0]}/{key[1]} {area:.6f} {regions[0].count()} {regions[1].count()}")
        if not difference.is_empty():
            changed.append(name if name != "-" else f"{key[0]}/{key[1]}")
    with open(args.report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    outside = [layer for layer in changed if layer not in args.allowed]
    if outside:
        print(f"GDS DIFF FAIL: {args.top} differs on {', '.join(outside)}, outside {' '.join(args.allowed)}")
        return 1
    print(f"GDS DIFF PASS: {args.top} differs on {', '.join(changed) if changed else 'no layer'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
