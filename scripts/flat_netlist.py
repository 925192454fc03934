#!/usr/bin/env python3
"""Joins the routed top's netlist and its blocks' netlists into one netlist of the cluster."""

import argparse
import hashlib
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(?")
CONNECTION = re.compile(r"\.(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(path):
    """{module: {"ports": set, "instances": [(master, name, text)]}} of one file, and its lines."""
    if not os.path.isfile(path):
        sys.exit(f"NETLIST FAIL: {path} is missing")
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    modules = {}
    current = None
    statement = None
    for line in lines:
        if current is None:
            match = MODULE.match(line)
            if match:
                name = match.group(1)
                if name in modules:
                    sys.exit(f"NETLIST FAIL: {path} defines {name} twice")
                current = modules.setdefault(name, {"ports": set(), "instances": []})
            continue
        if re.match(r"^\s*endmodule\b", line):
            current = None
            continue
        if statement is not None:
            statement[2].append(line)
            if line.rstrip().endswith(";"):
                statement = None
            continue
        words = line.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            current["ports"].add(words[-1].rstrip(";"))
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            statement = (match.group(1), match.group(2), [match.group(3)])
            current["instances"].append(statement)
            if line.rstrip().endswith(";"):
                statement = None
    if current is not None:
        sys.exit(f"NETLIST FAIL: {path} ends inside a module")
    if not modules:
        sys.exit(f"NETLIST FAIL: {path} defines no module")
    return modules, lines


def lef_macros(paths):
    names = set()
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"NETLIST FAIL: {path} is missing")
        with open(path, encoding="utf-8") as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's routed netlist")
    parser.add_argument("--block", action="append", required=True, help="a block's routed netlist")
    parser.add_argument("--top-module", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell that stays a cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = lef_macros(args.lef)
    files = args.block + [args.top]
    netlists = [(path, *read_netlist(path)) for path in files]

    # Module names
    # Every module must be defined once across the files, and none may take a library cell's name,
    # or the reader would bind an instance to the wrong one.
    failures = []
    defined = {}
    for path, modules, _ in netlists:
        for name in modules:
            if name in defined:
                failures.append(f"{name} is defined in {defined[name]} and in {path}")
            elif name in cells:
                failures.append(f"{name} in {path} has the name of a library cell")
            defined.setdefault(name, path)
    modules = {name: body for _, found, _ in netlists for name, body in found.items()}
    if args.top_module not in modules:
        failures.append(f"{args.top_module} is not defined in {args.top}")

    # Every instance is of a defined module or a library cell, and a module's connections name its ports
    placed = {}
    for name, body in modules.items():
        for master, instance, text in body["instances"]:
            if master in modules and master not in cells:
                placed[master] = placed.get(master, 0) + 1
                for port in CONNECTION.findall("\n".join(text)):
                    if port not in modules[master]["ports"]:
                        failures.append(f"{name}/{instance} connects {port}, which {master} does not have")
            elif master not in cells:
                failures.append(f"{name}/{instance} is of {master}, which is neither a module nor a cell")
    for name in modules:
        if name != args.top_module and not placed.get(name):
            failures.append(f"{name} is defined but never placed")
    if failures:
        failures = sorted(set(failures))
        print(f"NETLIST FAIL: {len(failures)} faults\n  " + "\n  ".join(failures[:40]))
        sys.exit(1)

    # Blocks first, then the top, each with the generator's line of the source dropped
    with open(args.out + ".tmp", "w", encoding="utf-8") as out:
        out.write(f"// {args.top_module} with its blocks' routed netlists, joined by scripts/flat_netlist.py from:\n")
        for path in files:
            out.write(f"//   {path} sha256 {sha256(path)}\n")
        for path, _, lines in netlists:
            out.write("\n")
            out.write("\n".join(line for line in lines if not line.startswith("// generated-by")))
            out.write("\n")
    os.replace(args.out + ".tmp", args.out)

    summary = ", ".join(f"{name} x{placed[name]}" for name in sorted(placed))
    print(f"{args.out}: {len(modules)} modules ({summary}), top {args.top_module}")
    print("NETLIST PASS")


main()
