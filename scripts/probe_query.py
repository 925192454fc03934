#!/usr/bin/env python3
"""Objects that the check probes spoil, looked up in the routed netlist they are given."""
import argparse
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SKIPPED = {"module", "input", "output", "inout", "wire", "assign"}
STANDARD = re.compile(r"_ASAP7_75t_\w+$")


class QueryError(Exception):
    """A query that finds nothing, or finds something other than it expects."""


def read_netlist(path):
    """Instances in file order as (name, cell, pins), and the driver of each net."""
    text = open(path).read()
    instances = []
    drivers = {}
    for match in STATEMENT.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in SKIPPED:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((name, cell, pins))
        for pin, net in pins.items():
            if pin in OUTPUTS or not STANDARD.search(cell):
                drivers.setdefault(net, []).append((name, cell, pin))
    if not instances:
        raise QueryError(f"{path} holds no instance")
    return instances, drivers


def rtl_name(instance):
    """Register name as in the RTL, without the escape and the cell mapping suffix."""
    return re.sub(r"\$_\w+$", "", instance.lstrip("\\"))


def reaches(net, root, instances, drivers):
    """True where the net is driven, through any chain of cells, by the root (instance/pin, or a port)."""
    by_name = {name: (cell, pins) for name, cell, pins in instances}
    root_instance, _, root_pin = root.rpartition("/")
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if not root_instance and current == root_pin:
            return True
        for name, cell, pin in drivers.get(current, []):
            if (name, pin) == (root_instance, root_pin):
                return True
            if pin not in OUTPUTS:
                continue
            # Registers and clock gates pass on their clock alone, to keep the search inside the tree.
            pins = by_name[name][1]
            if "CLK" in pins:
                pending.append(pins["CLK"])
            else:
                pending.extend(net for input_pin, net in pins.items() if input_pin not in OUTPUTS)
    return False


def clock_register(args):
    """First register of the top, by the netlist's order, with the asked edge and name on the root's tree."""
    instances, drivers = read_netlist(args.netlist)
    falling = args.edge == "falling"
    candidates = []
    for name, cell, pins in instances:
        if not re.match(r"(DFF|SDF)", cell):
            continue
        if args.name and rtl_name(name) != args.name:
            continue
        if bool(re.match(r"(DFFL|SDFL)", cell)) != falling:
            if args.name:
                raise QueryError(f"register {args.name} is {cell}, not {args.edge}-edge")
            continue
        candidates.append((name, cell, pins))
    if not candidates:
        what = f"register {args.name}" if args.name else f"{args.edge}-edge register"
        raise QueryError(f"no {what} in {args.netlist}")
    for name, cell, pins in candidates:
        if reaches(pins["CLK"], args.root, instances, drivers):
            print(name)
            return
    raise QueryError(f"no {args.edge}-edge register{' ' + args.name if args.name else ''} "
                     f"has its clock pin on the tree of {args.root}")


def swap_register_gate(args):
    """Copy of the netlist with the gate that drives a register's D input made another gate."""
    instances, drivers = read_netlist(args.netlist)
    by_name = {name: cell for name, cell, _ in instances}
    bits = re.compile(re.escape(args.register) + r"(?:\[(\d+)\])?$")
    registers = []
    for name, cell, pins in instances:
        match = bits.match(rtl_name(name))
        if match and "D" in pins:
            registers.append((int(match.group(1) or 0), name, pins))

    # Lowest bit first, so the choice follows the RTL rather than the netlist's order
    for _, name, pins in sorted(registers, key=lambda register: register[0]):
        for gate, gate_cell, pin in drivers.get(pins["D"], []):
            if pin == "Y" and gate_cell.startswith(args.cell):
                break
        else:
            continue
        new_cell = args.to + gate_cell[len(args.cell):]
        text = open(args.netlist).read()
        text, count = re.subn(rf"^(\s*){re.escape(gate_cell)}(\s+{re.escape(gate)}\s*\()",
                              rf"\g<1>{new_cell}\g<2>", text, flags=re.M)
        if count != 1:
            raise QueryError(f"{gate} is not declared once in {args.netlist}")
        open(args.out, "w").write(text)
        print(f"{gate} {gate_cell} before {rtl_name(name)} made {new_cell}")
        return
    raise QueryError(f"no {args.cell} drives the D input of a {args.register} register in {args.netlist}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    register = commands.add_parser("clock-register", help=clock_register.__doc__)
    register.add_argument("--netlist", required=True)
    register.add_argument("--root", required=True, help="instance/pin or port at the root of the clock tree")
    register.add_argument("--edge", choices=["rising", "falling"], required=True)
    register.add_argument("--name", help="RTL register name, such as sample_valid[3]")
    register.set_defaults(run=clock_register)

    gate = commands.add_parser("swap-register-gate", help=swap_register_gate.__doc__)
    gate.add_argument("--netlist", required=True)
    gate.add_argument("--register", required=True, help="RTL register or bus name, such as u_lms.coefficient")
    gate.add_argument("--cell", required=True, help="cell name prefix of the gate, such as AND2")
    gate.add_argument("--to", required=True, help="prefix that replaces it, such as OR2")
    gate.add_argument("--out", required=True)
    gate.set_defaults(run=swap_register_gate)

    args = parser.parse_args()
    try:
        args.run(args)
    except (OSError, QueryError) as error:
        sys.exit(f"probe query failed: {error}")


if __name__ == "__main__":
    main()
