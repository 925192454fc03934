#!/usr/bin/env python3
"""A released floorplan reduced to outline, rows, macros and signal pins."""

import argparse
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_[RLS]+$")


def section(text, name):
    match = re.search(rf"\n{name} (\d+) ;\n(.*?)\nEND {name}\n", text, re.S)
    if match is None:
        raise ValueError(f"no {name} section")
    items = re.findall(r"^\s*- .*?;\s*$", match.group(2), re.S | re.M)
    if len(items) != int(match.group(1)):
        raise ValueError(f"{name}: {len(items)} entries read of {match.group(1)} declared")
    return [item.strip() for item in items]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True, help="final DEF of the release run")
    parser.add_argument("--label", required=True, help="release and run, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.source, encoding="utf-8") as handle:
            text = handle.read()
        header = re.search(r"^(VERSION .*?)\nDIEAREA [^\n]*\n", text, re.S | re.M)
        rows = re.findall(r"^ROW [^\n]*;$", text, re.M)
        if header is None or not rows:
            raise ValueError("no header, DIEAREA or ROW lines")
        macros = [item for item in section(text, "COMPONENTS")
                  if not STANDARD_CELL.search(item.split()[2]) and "FIXED" in item]
        pins = [item for item in section(text, "PINS") if "USE SIGNAL" in item]
        if not macros or not pins:
            raise ValueError("no placed macro or no signal pin")
    except (OSError, ValueError) as error:
        print(f"release floorplan: {args.source}: {error}", file=sys.stderr)
        return 1

    lines = [f"# {args.label}: outline, rows, macros and signal pins, written by scripts/release_floorplan.py",
             re.sub(r"\n(TRACKS|GCELLGRID|VIAS)[^\n]*", "", header.group(0)).rstrip("\n")]
    lines += rows
    lines.append(f"COMPONENTS {len(macros)} ;")
    lines += [f"    {item}" for item in macros]
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    lines += [f"    {item}" for item in pins]
    lines += ["END PINS", "END DESIGN"]
    with open(args.out, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")
    print(f"release floorplan: {len(rows)} rows, {len(macros)} macros, {len(pins)} signal pins in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
