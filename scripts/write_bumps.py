#!/usr/bin/env python3
"""Writes the cluster's bump map from the layout settings, and checks it against the abstract's supply pins."""

import argparse
import csv
import os
import re
import subprocess
import sys


def read_bumps(settings):
    """(net, x, y) of each bump, as the layout's Tcl settings give them, and the pad width if they give one."""
    script = (f"source {{{settings}}}\n"
              "puts [expr {[info exists bump_pad] ? $bump_pad : {}}]\n"
              "foreach bump $bumps { puts [join $bump ,] }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        sys.exit(f"BUMPS FAIL: {settings}: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    pad = float(lines[0]) if lines and lines[0] else None
    bumps = []
    for line in lines[1:]:
        fields = line.split(",")
        try:
            bumps.append((fields[0], float(fields[1]), float(fields[2])))
        except (IndexError, ValueError):
            sys.exit(f"BUMPS FAIL: {settings}: cannot read bump '{line}'")
        if len(fields) != 3:
            sys.exit(f"BUMPS FAIL: {settings}: cannot read bump '{line}'")
    if not bumps:
        sys.exit(f"BUMPS FAIL: {settings} holds no bumps")
    return bumps, pad


def supply_pins(lef, layer):
    """{net: [(x0, y0, x1, y1)]} of the supply pins' shapes on one layer, and the macro's size."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
    if not size:
        sys.exit("BUMPS FAIL: the abstract has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", lef, re.S | re.M):
        body = match.group(2)
        if not re.search(r"USE (POWER|GROUND) ;", body):
            continue
        shapes = pins.setdefault(match.group(1), [])
        current = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                shapes.append(tuple(float(word) for word in words[1:5]))
    return pins, (float(size.group(1)), float(size.group(2)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the cluster's layout settings")
    parser.add_argument("--lef", required=True, help="the cluster's abstract")
    parser.add_argument("--layer", default="M9", help="layer of the supply pins under the bumps")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um, where the settings give none")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS", "VDDA"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.settings, args.lef):
        if not os.path.isfile(path):
            sys.exit(f"BUMPS FAIL: {path} is missing")
    bumps, pad = read_bumps(args.settings)
    with open(args.lef, encoding="utf-8") as handle:
        pins, (width, height) = supply_pins(handle.read(), args.layer)

    failures = []
    for net in args.supply:
        if not pins.get(net):
            failures.append(f"{net} has no pin on {args.layer} in the abstract")
    counts = {}
    half = (pad or args.pad) / 2
    for net, x, y in bumps:
        counts[net] = counts.get(net, 0) + 1
        if net not in args.supply:
            failures.append(f"bump at ({x}, {y}) is on {net}, which is not a supply of the cluster")
            continue
        if not (half <= x <= width - half and half <= y <= height - half):
            failures.append(f"{net} bump at ({x}, {y}) does not fit on the die")
        under = [shape for shape in pins.get(net, [])
                 if shape[0] < x + half and shape[2] > x - half and shape[1] < y + half and shape[3] > y - half]
        if not under:
            failures.append(f"{net} bump at ({x}, {y}) lands on no {net} pin")
    for net in args.supply:
        if not counts.get(net):
            failures.append(f"{net} has no bump")
    if failures:
        print("BUMPS FAIL:\n  " + "\n  ".join(failures))
        sys.exit(1)

    with open(args.out + ".tmp", "w", encoding="utf-8", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "x_um", "y_um"])
        for net, x, y in bumps:
            writer.writerow([net, f"{x:.3f}", f"{y:.3f}"])
    os.replace(args.out + ".tmp", args.out)
    print(f"{args.out}: " + ", ".join(f"{net} {counts[net]}" for net in args.supply) + " bumps")
    print("BUMPS PASS")


main()
