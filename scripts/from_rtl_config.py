#!/usr/bin/env python3
"""Writes a level's sign-off configuration for the build from RTL: the release's configuration with its
layout files in another build folder, and release 1.1's pins, outline and ports in place of the
metal-only change's frozen table."""

import argparse
import re
import sys

FROZEN = '''# Pins, their order along each edge, outline and ports of release 1.1
[frozen]
start = "views/release-1.1/{level}.floorplan.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "a build from RTL keeps release 1.1's pins, their order along each edge, outline and ports"
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the release's configuration, signoff/LEVEL.toml")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="build folder of the build from RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.config, encoding="utf-8").read()
    frozen = re.search(r"(?:^#.*\n)*^\[frozen\]\n(?:(?!\[).*\n?)*", text, re.M)
    if not frozen:
        print(f"{args.config} has no [frozen] table")
        return 1
    text = text[:frozen.start()] + FROZEN.format(level=args.level) + text[frozen.end():]
    # The change's own goals on the frozen figures do not bind a build from RTL
    goals = re.compile(r"(?:^#.*\n)*^\[\[goal\]\]\nfigure = \"(?:cells_added|cells_removed|cells_resized|cells_moved|"
                       r"nets_rerouted)\"\n(?:(?!\[).*\n?)*", re.M)
    text, dropped = goals.subn("", text)
    text = text.rstrip("\n") + "\n"
    paths = re.findall(r'"build/(xtc_\w+/[^"]*)"', text)
    if not paths:
        print(f"{args.config} names no file under build/")
        return 1
    text = re.sub(r'"build/(xtc_\w+/[^"]*)"', lambda match: f'"{args.build}/{match.group(1)}"', text)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(f"# Written by scripts/from_rtl_config.py from {args.config}; do not edit\n")
        handle.write(text)
    print(f"{args.out}: {len(paths)} paths into {args.build}, release 1.1's frozen table, {dropped} goals of the change dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
