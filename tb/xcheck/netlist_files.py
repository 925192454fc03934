#!/usr/bin/env python3
"""File list for the four-state check of routed netlists, with the kit's cell models for every Vt."""

import argparse
import glob
import os
import re
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
KIT_VT = "R"
OTHER_VTS = ["L", "SL"]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(\s*(\)?)", re.M)
MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_]\w*)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror or error}") from error


def used_cells(text):
    """Cell names of the netlist's instances, each with whether every instance has no pins."""
    cells = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        cells[cell] = cells.get(cell, True) and match.group(3) == ")"
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", required=True, help="file list of the models and the bench")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, blocks first")
    parser.add_argument("--out", required=True, help="file list to write")
    args = parser.parse_args()
    try:
        write_list(args)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    return 0


def write_list(args):
    work = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(work, exist_ok=True)

    # Models and bench first, because the kit's files set a 10 ps precision that carries into the
    # files after them, and the macro model launches its samples at 355 ps.
    sources = []
    for line in read(args.sources).splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            if not os.path.exists(line):
                raise CheckError(f"{args.sources} names {line}, which does not exist")
            sources.append(os.path.abspath(line))

    # The kit has models of its RVT cells only. The other flavours have the same functions, so they
    # get renamed copies, without the shared primitives.
    kit = sorted(glob.glob(os.path.join(PLATFORM_DIR, "verilog", "stdcell", f"asap7sc7p5t_*_{KIT_VT}VT_*.v")))
    if not kit:
        raise CheckError(f"no cell models in {PLATFORM_DIR}/verilog/stdcell")
    copies = []
    for vt in OTHER_VTS:
        text = "\n".join(read(path) for path in kit)
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        text = re.sub(r"^(module\s+\w+_ASAP7_75t_)" + KIT_VT + r"\b", r"\g<1>" + vt, text, flags=re.M)
        path = os.path.join(work, f"cells_{vt}.v")
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(text)
        copies.append(path)

    # Every cell needs a model. Cells without pins (fill and tap) get an empty one.
    defined = set()
    for path in sources + kit + copies + args.netlist:
        defined.update(MODULE.findall(read(path)))
    used = {}
    for path in args.netlist:
        for cell, bare in used_cells(read(path)).items():
            used[cell] = used.get(cell, True) and bare
    missing = sorted(cell for cell in used if cell not in defined)
    lacking = [cell for cell in missing if not used[cell]]
    if lacking:
        raise CheckError(f"{len(lacking)} cells have no model, such as {lacking[0]}")
    extra = []
    if missing:
        path = os.path.join(work, "cells_without_pins.v")
        with open(path, "w", encoding="utf-8") as handle:
            handle.write("".join(f"module {cell};\nendmodule\n" for cell in missing))
        extra.append(path)

    with open(args.out, "w", encoding="utf-8") as handle:
        for path in sources + kit + copies + extra + [os.path.abspath(path) for path in args.netlist]:
            handle.write(path + "\n")
    print(f"INFO  {len(used)} cell types in {len(args.netlist)} netlists, {len(missing)} without pins; "
          f"list in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
