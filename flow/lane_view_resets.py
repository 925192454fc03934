#!/usr/bin/env python3
"""Takes the reset pins' checks of the lane's timing view from the view written without latency at
the reset synchronizers' first stages."""

import argparse
import re
import sys

CHECKS = ("setup_", "hold_", "recovery_", "removal_")


def timing_groups(text):
    """(pin, timing_type, index) -> (start, end) of every timing() group, by its place in the text."""
    groups = {}
    pin = None
    count = {}
    lines = text.splitlines(keepends=True)
    starts = []
    offset = 0
    for line in lines:
        starts.append(offset)
        offset += len(line)
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            depth = 0
            end = index
            kind = None
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                found = re.match(r"\s*timing_type : (\w+);", lines[end])
                if found:
                    kind = found.group(1)
                if depth == 0:
                    break
                end += 1
                if end == len(lines):
                    raise ValueError(f"timing group of pin {pin} does not end")
            if kind is None:
                raise ValueError(f"timing group of pin {pin} has no timing_type")
            number = count.get((pin, kind), 0)
            count[(pin, kind)] = number + 1
            groups[(pin, kind, number)] = (starts[index], starts[end] + len(lines[end]))
            index = end
        index += 1
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the view as written")
    parser.add_argument("--resets", required=True, help="the view without latency at the first stages")
    parser.add_argument("--pin", action="append", required=True, help="reset pin whose checks are taken")
    parser.add_argument("--keep", action="append", default=[],
                        help="pin whose checks may differ too and stay as written, such as scan_en, which also "
                             "reaches the first stages' scan enables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.view) as handle:
        view = handle.read()
    with open(args.resets) as handle:
        resets = handle.read()
    try:
        view_groups = timing_groups(view)
        reset_groups = timing_groups(resets)
    except ValueError as error:
        print(f"lane view resets: {error}")
        return 1
    if set(view_groups) != set(reset_groups):
        print("lane view resets: the two views have different timing groups")
        return 1

    # Outside the timing groups the two views must agree, templates included.
    def outside(text, groups):
        kept = []
        position = 0
        for start, end in sorted(groups.values()):
            kept.append(text[position:start])
            position = end
        kept.append(text[position:])
        return "".join(kept)

    if outside(view, view_groups) != outside(resets, reset_groups):
        print("lane view resets: the two views differ outside their timing groups")
        return 1

    # The first stages' clock pins are sinks of the tree, so only the reset pins' checks and the
    # clock tree paths may differ, and the tree paths stay as written.
    taken = []
    strays = []
    for key, (start, end) in view_groups.items():
        reset_start, reset_end = reset_groups[key]
        if view[start:end] == resets[reset_start:reset_end]:
            continue
        pin, kind, _ = key
        if pin in args.pin and kind.startswith(CHECKS):
            taken.append(key)
        elif pin in args.keep and kind.startswith(CHECKS):
            continue
        elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            strays.append(key)
    if strays:
        named = ", ".join(f"{pin} {kind}" for pin, kind, _ in sorted(strays)[:5])
        print(f"lane view resets: {len(strays)} groups other than the reset checks differ, first {named}")
        return 1
    if not taken:
        print(f"lane view resets: no check of {', '.join(args.pin)} differs, so the first stages kept their latency")
        return 1

    pieces = []
    position = 0
    for key, (start, end) in sorted(view_groups.items(), key=lambda item: item[1][0]):
        pieces.append(view[position:start])
        if key in taken:
            reset_start, reset_end = reset_groups[key]
            pieces.append(resets[reset_start:reset_end])
        else:
            pieces.append(view[start:end])
        position = end
    pieces.append(view[position:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"lane view resets: {len(taken)} checks taken: "
          + ", ".join(f"{pin} {kind}" for pin, kind, _ in sorted(taken)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
