#!/usr/bin/env python3
"""Gives the lane's planning abstract the routing blockages of a routed lane."""

import argparse
import re
import sys


def read_settings(path):
    settings = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def supply_spans(lef, layer):
    """Heights taken by the supply pins on a layer, as (bottom, top) pairs."""
    spans = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", lef, re.S | re.M):
        body = match.group(2)
        if not re.search(r"USE (POWER|GROUND) ;", body):
            continue
        current = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                spans.append((float(words[2]), float(words[4])))
    return spans


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--settings", required=True, help="the lane's layout settings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef, encoding="utf-8") as handle:
        lef = handle.read()
    settings = read_settings(args.settings)
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", lef, re.M)
    if not size or "  OBS" not in lef:
        sys.exit(f"{args.lef}: no SIZE or OBS section")
    width, height = float(size.group(1)), float(size.group(2))

    # Layers below the reserved one are the lane's alone
    reserved = settings["reserved_layer"]
    below = [f"M{level}" for level in range(1, int(reserved[1:]))]

    # On the reserved layer the bands and the supply pins stay open
    period = float(settings["reserved_period"])
    band = float(settings["reserved_band"])
    offset = float(settings["reserved_offset"])
    spans = supply_spans(lef, reserved)
    start = offset
    while start < height:
        spans.append((start, min(start + band, height)))
        start += period
    closed = []
    bottom = 0.0
    for low, high in sorted(spans):
        if low > bottom:
            closed.append((bottom, low))
        bottom = max(bottom, high)
    if bottom < height:
        closed.append((bottom, height))

    lines = ["  OBS"]
    for layer in below:
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {width:.3f} {height:.3f} ;"]
    lines.append(f"    LAYER {reserved} ;")
    lines += [f"      RECT 0 {low:.3f} {width:.3f} {high:.3f} ;" for low, high in closed]
    lines.append("  END")
    lef = re.sub(r"^  OBS\n.*?^  END\n", "\n".join(lines) + "\n", lef, count=1, flags=re.S | re.M)

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(lef)


if __name__ == "__main__":
    main()
