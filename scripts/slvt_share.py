#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level and of the whole cluster."""

import argparse
import gzip
import re
import sys

LIMIT_PERCENT = 32.0
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")

# Taps and fill are physical only and carry no logic, so they are left out of the count.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    """An input that cannot be read."""


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="utf-8") as handle:
                return handle.read()
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror or error}") from error


def def_masters(text, path):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    return masters


def netlist_masters(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    masters = [master for master in masters if master not in ("module", "input", "output", "inout", "wire")]
    if not masters:
        raise CheckError(f"{path} holds no cell instance")
    return masters


def count_level(path):
    text = read_text(path)
    masters = def_masters(text, path) if re.search(r"^\s*DESIGN\s", text, re.M) else netlist_masters(text, path)
    flavours = {}
    others = {}
    for master in masters:
        match = STANDARD_CELL.match(master)
        if match and not PHYSICAL_ONLY.match(master):
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
        elif not match:
            others[master] = others.get(master, 0) + 1
    if not flavours:
        raise CheckError(f"{path} holds no standard cell")
    return flavours, others


def share(flavours):
    total = sum(flavours.values())
    return total, flavours.get("SL", 0), 100.0 * flavours.get("SL", 0) / total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="placed DEF or netlist of a level; the last one given is the top")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    args = parser.parse_args()

    levels = []
    try:
        for item in args.level:
            name, separator, path = item.partition("=")
            if not separator or not name or not path:
                raise CheckError(f"--level {item} is not NAME=FILE")
            flavours, others = count_level(path)
            levels.append((name, flavours, others))
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1

    print(f"{'level':<16}{'cells':>8}{'RVT':>8}{'LVT':>8}{'SLVT':>8}{'share':>9}")
    for name, flavours, _ in levels:
        total, slvt, percent = share(flavours)
        print(f"{name:<16}{total:>8}{flavours.get('R', 0):>8}{flavours.get('L', 0):>8}{slvt:>8}{percent:>8.1f}%")

    # The whole design counts each hardened level once for every instance of it in the top.
    top_name, top_flavours, top_others = levels[-1]
    combined = dict(top_flavours)
    parts = [top_name]
    for name, flavours, _ in levels[:-1]:
        copies = top_others.get(name, 0)
        if copies == 0:
            print(f"FAIL  the top {top_name} holds no instance of {name}")
            return 1
        for flavour, count in flavours.items():
            combined[flavour] = combined.get(flavour, 0) + copies * count
        parts.insert(0, f"{copies} x {name}")
    judged = [(name, flavours) for name, flavours, _ in levels]
    if len(levels) > 1:
        total, slvt, percent = share(combined)
        print(f"{'cluster':<16}{total:>8}{combined.get('R', 0):>8}{combined.get('L', 0):>8}{slvt:>8}"
              f"{percent:>8.1f}%   ({' + '.join(parts)})")
        judged.append(("cluster", combined))

    failed = False
    for name, flavours in judged:
        total, slvt, percent = share(flavours)
        passed = percent <= args.limit
        failed = failed or not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: SLVT {percent:.1f}% of {total} cells, limit {args.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
