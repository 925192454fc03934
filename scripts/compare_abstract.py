#!/usr/bin/env python3
"""Compares two abstracts of a block: the same pins with the same shapes, the same size and the same
obstructions, whatever order the pins come in. Comment lines are not compared."""

import argparse
import re
import sys

BLOCK = re.compile(r"^  (PIN|OBS)\b(.*?)^  END\b.*?$", re.M | re.S)


def read(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise SystemExit(f"ABSTRACT FAIL: cannot read {path}: {error.strerror}")
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#")) + "\n"
    blocks = {}
    for match in BLOCK.finditer(text):
        body = match.group(0)
        key = match.group(1) + " " + (match.group(2).split("\n")[0].strip() or "-")
        if key in blocks:
            raise SystemExit(f"ABSTRACT FAIL: {path} has {key} twice")
        blocks[key] = body
    rest = BLOCK.sub("", text)
    if not blocks:
        raise SystemExit(f"ABSTRACT FAIL: {path} has no PIN block")
    return blocks, rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()

    old_blocks, old_rest = read(args.old)
    new_blocks, new_rest = read(args.new)
    failures = []
    for key in sorted(set(old_blocks) | set(new_blocks)):
        if key not in new_blocks:
            failures.append(f"{key} is gone")
        elif key not in old_blocks:
            failures.append(f"{key} is new")
        elif old_blocks[key] != new_blocks[key]:
            failures.append(f"{key} differs")
    if old_rest != new_rest:
        failures.append("the text outside the pins and obstructions differs (size, site, class or foreign)")
    pins = sum(1 for key in new_blocks if key.startswith("PIN"))
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"ABSTRACT FAIL: {len(failures)} differences between {args.old} and {args.new}")
        return 1
    print(f"ABSTRACT PASS: {pins} pins and the obstructions of {args.new} equal those of {args.old}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
