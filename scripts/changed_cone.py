#!/usr/bin/env python3
"""Lists the registers whose next-state logic reads other inputs in a new synthesized netlist than in
an old one, the cone that a functional change of the RTL touches."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise SystemExit(f"changed cone: cannot read {path}: {error.strerror}")
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (cell, dict(CONNECTION.findall(body)))
    if not cells:
        raise SystemExit(f"changed cone: {path} holds no cell")
    if re.search(r"^\s*assign\s", text, re.M):
        raise SystemExit(f"changed cone: {path} has assign statements, which this script does not follow")
    return cells


def register_name(instance):
    """The RTL register that synthesis named the flop after, without its cell suffix."""
    return re.sub(r"\$_\w+_$", "", instance)


def supports(cells, scope):
    """Ports and registers that the data input of each register of the scope reads."""
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    memo = {}

    def net_support(net, depth=0):
        if net in memo:
            return memo[net]
        driver = drivers.get(net)
        if driver is None:
            result = frozenset([net])
        elif REGISTER.match(cells[driver][0]) or depth > 200:
            result = frozenset([register_name(driver)])
        else:
            result = frozenset()
            for pin, source in cells[driver][1].items():
                if pin not in OUTPUT_PINS:
                    result |= net_support(source, depth + 1)
        memo[net] = result
        return result

    sys.setrecursionlimit(20000)
    result = {}
    for name, (cell, pins) in cells.items():
        if not REGISTER.match(cell) or not name.startswith(scope):
            continue
        data = pins.get("D")
        if data is None:
            continue
        result[register_name(name)] = net_support(data)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--scope", required=True, help="instance prefix of the changed module, such as u_ring.u_node.")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    old = supports(read_netlist(args.old), args.scope)
    new = supports(read_netlist(args.new), args.scope)
    if not old or not new:
        raise SystemExit(f"changed cone: no register under {args.scope} in one of the netlists")
    lines = [f"# Registers under {args.scope} whose data input reads other signals in {args.new} than in {args.old}",
             "register gained lost"]
    for register in sorted(set(old) | set(new)):
        before, after = old.get(register), new.get(register)
        if before == after:
            continue
        if before is None or after is None:
            lines.append(f"{register} {'new' if before is None else '-'} {'gone' if after is None else '-'}")
            continue
        gained = ",".join(sorted(after - before)) or "-"
        lost = ",".join(sorted(before - after)) or "-"
        lines.append(f"{register} {gained} {lost}")
    with open(args.report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"changed cone: {len(lines) - 2} of {len(new)} registers under {args.scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
