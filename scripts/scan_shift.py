#!/usr/bin/env python3
"""Shift, or load, capture and unload, through every scan chain of a placed or routed netlist."""

import argparse
import gzip
import math
import os
import random
import re
import subprocess
import sys
import time

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
VT_FLAVOURS = ["R", "L", "SL"]
LIBRARY_GROUPS = [
    "AO_{vt}VT_SS_nldm_211120.lib.gz",
    "INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
    "OA_{vt}VT_SS_nldm_211120.lib.gz",
    "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
    "SEQ_{vt}VT_SS_nldm_220123.lib",
]
START_PATTERN = [0, 0, 1, 1, 0, 0, 1, 1]

# Each chain is loaded and unloaded completely, with a few cycles to spare.
SPARE_CYCLES = 16


class CheckError(Exception):
    """An input that cannot be read, or a chain that cannot be traced."""


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="utf-8") as handle:
                return handle.read()
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror or error}") from error


def default_libraries():
    paths = []
    for vt in VT_FLAVOURS:
        for group in LIBRARY_GROUPS:
            paths.append(os.path.join(PLATFORM_DIR, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt=vt)))
    return paths


# Boolean functions of the library
# Liberty writes ! and ' for not, * & and a space for and, + and | for or, and ^ for xor.

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", [left, parse_and()])
        return left

    def parse_and():
        factors = [parse_not()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_not())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        term = parse_atom()
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def parse_atom():
        token = take() if peek() is not None else None
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
            return term
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"cannot read function {text!r}")
        return ("var", token)

    tree = parse_or()
    if position != len(tokens):
        raise CheckError(f"cannot read function {text!r}")
    return tree


def function_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{function_verilog(tree[1])}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(function_verilog(term) for term in tree[1]) + ")"


def function_value(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - function_value(tree[1], values)
    results = [function_value(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return results[0] ^ results[1]


def function_inputs(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        function_inputs(tree[1], found)
    elif tree[0] != "const":
        for term in tree[1]:
            function_inputs(term, found)
    return found


# Library cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.attributes = {}
        self.pin_attributes = {}
        self.storage = None
        self.storage_names = ()
        self.storage_attributes = {}

    def finish(self):
        """Sorts the cell into the roles that the chain trace and the cone need."""
        self.role = "logic"
        self.clock_pins = set()
        self.kept_inputs = set(self.inputs)
        self.through = None
        self.inverting = False
        if "clock_gating_integrated_cell" in self.attributes:
            self.role = "clock_gate"
            self.gate_kind = self.attributes["clock_gating_integrated_cell"]
            self.gate_pins = {}
            for pin, attributes in self.pin_attributes.items():
                for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                            "clock_gate_out_pin"):
                    if attributes.get(key) == "true":
                        self.gate_pins[key] = pin
            self.kept_inputs = {self.gate_pins.get("clock_gate_clock_pin"),
                                self.gate_pins.get("clock_gate_test_pin")} - {None}
            return
        if self.storage == "ff":
            self.role = "flop"
            clock = parse_function(self.storage_attributes["clocked_on"])
            self.clock_pins = function_inputs(clock)
            self.scan = "SI" in self.inputs and "SE" in self.inputs
            self.kept_inputs = self.clock_pins | ({"SE", "SI"} if self.scan else set())
            self.edge = "L" if clock[0] == "not" else "H"
            for key in ("clear", "preset"):
                if key in self.storage_attributes:
                    self.role = "unsupported"
            if self.scan and self.role == "flop":
                self.inverting = self.shift_polarity()
            return
        if self.storage == "latch":
            self.role = "latch"
            return
        if self.storage is not None:
            self.role = "unsupported"
            return
        if len(self.outputs) == 1:
            tree = self.functions.get(self.outputs[0])
            if tree is not None and tree[0] == "const":
                self.role = "tie"
            elif tree is not None and len(self.inputs) == 1:
                pin = self.inputs[0]
                values = [function_value(tree, {pin: value}) for value in (0, 1)]
                if values == [0, 1]:
                    self.role, self.through = "buffer", pin
                elif values == [1, 0]:
                    self.role, self.through, self.inverting = "buffer", pin, True

    def shift_polarity(self):
        """Whether the flop's output inverts SI with SE high, whatever D holds."""
        next_state = parse_function(self.storage_attributes["next_state"])
        output = self.functions.get(self.outputs[0]) if len(self.outputs) == 1 else None
        if output is None:
            raise CheckError(f"{self.name} has no single output function")
        state, complement = self.storage_names
        shifted = {0: set(), 1: set()}
        for scan_in in (0, 1):
            for data in (0, 1):
                values = {pin: 0 for pin in self.inputs}
                values.update({"SE": 1, "SI": scan_in, "D": data})
                stored = function_value(next_state, values)
                shifted[scan_in].add(function_value(output, {state: stored, complement: 1 - stored}))
        if len(shifted[0]) != 1 or len(shifted[1]) != 1 or shifted[0] == shifted[1]:
            raise CheckError(f"{self.name} does not shift SI with SE high")
        return shifted[0] == {1}


def read_library(paths, wanted):
    """Pins, functions and storage of the wanted cells, from Liberty files."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = read_cell(name, text, match.end())
    for cell in cells.values():
        cell.finish()
    return cells


GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


def read_cell(name, text, start):
    cell = Cell(name)
    stack = ["cell"]
    pin = None
    position = start
    while stack:
        end = text.find("\n", position)
        if end < 0:
            raise CheckError(f"the Liberty group of {name} does not end")
        line = text[position:end]
        position = end + 1
        opening = line.count("{")
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            if len(stack) == 1 and kind in ("pin", "bus"):
                pin = argument
                cell.pin_attributes[pin] = {}
            elif len(stack) == 1 and kind in ("ff", "latch", "statetable"):
                cell.storage = kind
                cell.storage_names = tuple(part.strip().strip('"') for part in argument.split(","))
            stack.append(kind)
            opening -= 1
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip('"')
                if len(stack) == 1:
                    cell.attributes[key] = value
                elif len(stack) == 2 and stack[1] in ("pin", "bus"):
                    cell.pin_attributes[pin][key] = value
                elif len(stack) == 2 and stack[1] in ("ff", "latch"):
                    cell.storage_attributes[key] = value
        stack.extend(["other"] * opening)
        for _ in range(line.count("}")):
            stack.pop()
            if not stack:
                break
    for pin, attributes in cell.pin_attributes.items():
        direction = attributes.get("direction")
        if direction == "input":
            cell.inputs.append(pin)
        elif direction == "output":
            cell.outputs.append(pin)
            if "function" in attributes:
                cell.functions[pin] = parse_function(attributes["function"])
            elif "state_function" in attributes:
                cell.functions[pin] = parse_function(attributes["state_function"])
    return cell


# Structural netlists

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            tokens.append(("name", "\\" + escaped))
        elif word is not None:
            tokens.append(("name", word))
        elif constant is not None:
            tokens.append(("constant", constant))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    return tokens


def read_netlist(path):
    tokens = tokenize(read_text(path))
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][1] != value:
            found = tokens[position][1] if position < len(tokens) else "the end"
            raise CheckError(f"{path}: expected {value!r}, found {found!r}")
        position += 1

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end")
        position += 1
        return tokens[position - 1]

    def expression(module):
        """The bits of an expression, most significant first."""
        kind, value = take()
        if value == "{":
            bits = []
            while True:
                bits.extend(expression(module))
                kind, value = take()
                if value == "}":
                    return bits
                if value != ",":
                    raise CheckError(f"{path}: cannot read a concatenation near {value!r}")
        if kind == "constant":
            width, digits = value.split("'")
            if digits[0] in "bB" and int(width) == len(digits) - 1:
                return [f"1'b{digit}" for digit in digits[1:]]
            raise CheckError(f"{path}: constant {value} is not supported")
        if kind != "name":
            raise CheckError(f"{path}: cannot read an expression near {value!r}")
        if position < len(tokens) and tokens[position][1] == "[":
            take()
            index = take()[1]
            if tokens[position][1] == ":":
                take()
                low = take()[1]
                expect("]")
                step = -1 if int(index) >= int(low) else 1
                return [f"{value}[{bit}]" for bit in range(int(index), int(low) + step, step)]
            expect("]")
            return [f"{value}[{index}]"]
        return module.bits(value)

    while position < len(tokens):
        kind, value = take()
        if value != "module":
            continue
        module = Module(take()[1])
        expect("(")
        while tokens[position][1] != ")":
            kind, value = take()
            if kind == "name":
                module.port_order.append(value)
        expect(")")
        expect(";")
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                vector = None
                if tokens[position][1] == "[":
                    take()
                    msb = int(take()[1])
                    expect(":")
                    lsb = int(take()[1])
                    expect("]")
                    vector = (msb, lsb)
                while True:
                    name = take()[1]
                    if vector:
                        module.vectors[name] = vector
                    if value != "wire":
                        module.ports[name] = value
                    if take()[1] == ";":
                        break
            elif value == "assign":
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                cell = value
                name = take()[1]
                expect("(")
                connections = {}
                while tokens[position][1] != ")":
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    connections[pin] = [] if tokens[position][1] == ")" else expression(module)
                    expect(")")
                    if tokens[position][1] == ",":
                        take()
                expect(")")
                expect(";")
                module.instances.append(Instance(cell, name, connections))
            else:
                raise CheckError(f"{path}: cannot read {module.name} near {value!r}")
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


# Drivers, chains and the shift cone

def plain(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    return name + " " if name.startswith("\\") else name


def bit_index(name):
    return int(name.split("[")[1].rstrip("]")) if "[" in name else 0


class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.drivers = {}
        self.black_boxes = set()
        self.physical = set()
        self.instance_paths = {}
        self.extra_inputs = {}
        for module in modules.values():
            self.drivers[module.name] = self.find_drivers(module)

    def enable_register(self, top):
        """The top's one plain flop, whose D comes from scan_en through buffers alone."""
        plain_flops = [instance for instance in top.instances
                       if instance.cell in self.library and self.library[instance.cell].role == "flop"
                       and not self.library[instance.cell].scan]
        found = []
        drivers = self.drivers[top.name]
        for instance in plain_flops:
            nets = instance.connections.get("D", [])
            net = nets[0] if len(nets) == 1 else None
            for _ in range(100):
                driver = drivers.get(net)
                if driver is None or driver[0] != "cell":
                    break
                cell = self.library.get(driver[1].cell)
                if cell is None or cell.inputs != ["A"] or not driver[1].cell.startswith("BUF"):
                    break
                net = driver[1].connections["A"][0]
            if drivers.get(net) == ("port", "scan_en"):
                found.append(instance)
        return found

    def pin_directions(self, instance):
        """The direction of each pin, or None for a black box."""
        if instance.cell in self.library:
            return {pin: "output" for pin in self.library[instance.cell].outputs}
        if instance.cell in self.modules:
            block = self.modules[instance.cell]
            return {pin: block.ports[pin] for pin in block.ports}
        if not instance.connections:
            self.physical.add(instance.cell)
            return {}
        self.black_boxes.add(instance.cell)
        return None

    def find_drivers(self, module):
        drivers = {}

        def add(net, driver):
            if net.startswith("1'b"):
                return
            if net in drivers and drivers[net] != driver:
                drivers[net] = ("conflict", drivers[net], driver)
            else:
                drivers[net] = driver

        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    add(bit, ("port", bit))
        black_box_nets = []
        for instance in module.instances:
            directions = self.pin_directions(instance)
            for pin, nets in instance.connections.items():
                if directions is None:
                    black_box_nets.extend((net, instance) for net in nets)
                elif directions.get(pin) == "output":
                    for index, net in enumerate(nets):
                        add(net, ("cell", instance, pin, index))
        for left, right in module.assigns:
            add(left, ("assign", right))

        # A net that nothing else drives is taken to come from the black box on it.
        for net, instance in black_box_nets:
            if not net.startswith("1'b"):
                drivers.setdefault(net, ("black box", instance))
        return drivers

    def block_port_bit(self, instance, pin, index):
        return self.modules[instance.cell].bits(pin)[index]

    def block_connection(self, instance, port_bit):
        block = self.modules[instance.cell]
        name = port_bit.split("[")[0] if port_bit not in block.ports else port_bit
        bits = block.bits(name)
        nets = instance.connections.get(name, [])
        if len(nets) != len(bits):
            raise CheckError(f"{instance.name} connects {len(nets)} bits of {name}, which has {len(bits)}")
        return nets[bits.index(port_bit)]

    def trace(self, module, net, path, limit, hierarchy=()):
        """Follows a chain back from a net to an input port, last element first."""
        elements = []
        drivers = self.drivers[module.name]
        for _ in range(limit):
            driver = drivers.get(net)
            where = f"{path}{plain(net)}"
            if driver is None:
                raise CheckError(f"{where} has no driver")
            if driver[0] == "conflict":
                raise CheckError(f"{where} has more than one driver")
            if driver[0] == "port":
                return elements, net
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "black box":
                raise CheckError(f"{where} comes from {driver[1].cell} {path}{plain(driver[1].name)}, "
                                 "which has no netlist here")
            instance, pin, index = driver[1], driver[2], driver[3]
            if instance.cell in self.modules:
                inner, start = self.trace(self.modules[instance.cell],
                                          self.block_port_bit(instance, pin, index),
                                          f"{path}{plain(instance.name)}/", limit, hierarchy + (instance.name,))
                elements.extend(inner)
                net = self.block_connection(instance, start)
                continue
            cell = self.library[instance.cell]
            name = f"{path}{plain(instance.name)}"
            if cell.role == "buffer":
                elements.append(("gate", name, cell))
                if not instance.connections.get(cell.through):
                    raise CheckError(f"{name} has no input")
                net = instance.connections[cell.through][0]
            elif cell.role == "flop" and cell.scan:
                elements.append(("flop", name, cell))
                self.instance_paths[name] = hierarchy + (instance.name,)
                if not instance.connections.get("SI"):
                    raise CheckError(f"{name} has no scan input")
                net = instance.connections["SI"][0]
            else:
                raise CheckError(f"{where} comes from {instance.cell} {name}, which does not pass a scan chain")
        raise CheckError(f"the chain through {path}{plain(net)} runs in a loop")

    def sequential(self, module, path=""):
        """Every flop and latch, with the blocks' own, by hierarchical name."""
        found = {}
        for instance in module.instances:
            name = f"{path}{plain(instance.name)}"
            if instance.cell in self.modules:
                found.update(self.sequential(self.modules[instance.cell], name + "/"))
            elif instance.cell in self.library and self.library[instance.cell].role in ("flop", "latch",
                                                                                       "unsupported"):
                found[name] = self.library[instance.cell]
        return found

    def cone(self, top_name, start):
        """Instances that the shift path needs, for each module, by fixed point over the blocks."""
        needed = {top_name: set(start)}
        reached = {}
        kept = {}
        changed = True
        while changed:
            changed = False
            for name in list(needed):
                module = self.modules[name]
                instances, inputs, wanted = self.module_cone(module, needed[name], reached)
                kept[name] = instances
                if reached.get(name) != inputs:
                    reached[name] = inputs
                    changed = True
                for block, bits in wanted.items():
                    if not bits <= needed.setdefault(block, set()):
                        needed[block] |= bits
                        changed = True
        return kept

    def module_cone(self, module, start, reached):
        drivers = self.drivers[module.name]
        instances = set()
        inputs = set()
        wanted = {}
        pending = list(start)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or driver[0] in ("black box", "conflict"):
                continue
            if driver[0] == "port":
                inputs.add(net)
                continue
            if driver[0] == "assign":
                pending.append(driver[1])
                continue
            instance, pin, index = driver[1], driver[2], driver[3]
            if instance.cell in self.modules:
                bit = self.block_port_bit(instance, pin, index)
                wanted.setdefault(instance.cell, set()).add(bit)
                instances.add(id(instance))
                for port_bit in reached.get(instance.cell, ()):
                    pending.append(self.block_connection(instance, port_bit))
                continue
            cell = self.library[instance.cell]
            if cell.role == "unsupported":
                raise CheckError(f"{instance.cell} {plain(instance.name)} lies on a shift path and has "
                                 "no model here")
            instances.add(id(instance))
            for input_pin in cell.kept_inputs | self.extra_inputs.get(id(instance), set()):
                pending.extend(instance.connections.get(input_pin, []))
        return instances, inputs, wanted


# Reduced netlists, cell models and the bench

def write_models(path, cells):
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(cells, key=lambda cell: cell.name):
        ports = cell.inputs + cell.outputs
        lines.append(f"module {cell.name} ({', '.join(ports)});")
        for pin in cell.inputs:
            lines.append(f"  input {pin};")
        for pin in cell.outputs:
            lines.append(f"  output {pin};")
        if cell.role == "clock_gate":
            if cell.gate_kind != "latch_posedge_precontrol":
                raise CheckError(f"{cell.name}: clock gate kind {cell.gate_kind} has no model here")
            pins = cell.gate_pins
            clock = pins["clock_gate_clock_pin"]
            enable = pins.get("clock_gate_enable_pin", "1'b0")
            test = pins.get("clock_gate_test_pin", "1'b0")
            state = cell.storage_names[-1]
            lines.append(f"  reg {state};")
            lines.append(f"  always @* if (!{clock}) {state} = {enable} | {test};")
        elif cell.storage == "ff":
            state, complement = cell.storage_names
            clock = function_verilog(parse_function(cell.storage_attributes["clocked_on"]))
            next_state = function_verilog(parse_function(cell.storage_attributes["next_state"]))
            lines.append(f"  reg {state};")
            lines.append(f"  wire {complement} = ~{state};")
            lines.append(f"  wire clock_event = {clock};")
            lines.append(f"  always @(posedge clock_event) {state} <= {next_state};")
        elif cell.storage == "latch":
            state, complement = cell.storage_names
            enable = function_verilog(parse_function(cell.storage_attributes["enable"]))
            data = function_verilog(parse_function(cell.storage_attributes["data_in"]))
            lines.append(f"  reg {state};")
            lines.append(f"  wire {complement} = ~{state};")
            lines.append(f"  always @* if ({enable}) {state} = {data};")
        for pin in cell.outputs:
            if pin not in cell.functions:
                raise CheckError(f"{cell.name} has no function for {pin}")
            lines.append(f"  assign {pin} = {function_verilog(cell.functions[pin])};")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def write_reduced(path, design, kept):
    """The modules with only the instances that the shift path needs. Inputs cut off become X."""
    lines = ["`timescale 1ns/1ps", ""]
    used_cells = set()
    for name, instance_ids in kept.items():
        module = design.modules[name]
        header, declared = module_header(module)
        lines.extend(header)
        body = []
        nets = set()
        for instance in module.instances:
            if id(instance) not in instance_ids:
                continue
            pins = []
            if instance.cell in design.modules:
                for pin, bits in instance.connections.items():
                    if not bits:
                        continue
                    nets.update(bits)
                    pins.append(f".{pin}({{{', '.join(verilog_name(bit) for bit in bits)}}})")
            else:
                cell = design.library[instance.cell]
                used_cells.add(cell)
                for pin in cell.inputs:
                    bits = instance.connections.get(pin, [])
                    if (pin in cell.kept_inputs or pin in design.extra_inputs.get(id(instance), ())) and bits:
                        nets.update(bits)
                        pins.append(f".{pin}({verilog_name(bits[0])})")
                    else:
                        pins.append(f".{pin}(1'bx)")
                for pin in cell.outputs:
                    bits = instance.connections.get(pin, [])
                    if bits:
                        nets.update(bits)
                        pins.append(f".{pin}({verilog_name(bits[0])})")
            body.append(f"  {instance.cell} {verilog_name(instance.name)} ({', '.join(pins)});")
        for left, right in module.assigns:
            nets.update((left, right))
            body.append(f"  assign {verilog_name(left)} = {verilog_name(right)};")
        lines.extend(net_declarations(module, nets - declared))
        lines.extend(body)
        lines.append("endmodule")
        lines.append("")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    return used_cells


def net_declarations(module, nets):
    lines = []
    vectors = set()
    for net in sorted(nets):
        if net.startswith("1'b"):
            continue
        base = net.split("[")[0]
        if not net.startswith("\\") and base in module.vectors:
            if base not in vectors:
                msb, lsb = module.vectors[base]
                lines.append(f"  wire [{msb}:{lsb}] {base};")
                vectors.add(base)
        else:
            lines.append(f"  wire {verilog_name(net)};")
    return lines


def module_header(module):
    lines = [f"module {module.name} ({', '.join(module.port_order)});"]
    declared = set()
    for port in module.port_order:
        vector = module.vectors.get(port)
        width = f" [{vector[0]}:{vector[1]}]" if vector else ""
        lines.append(f"  {module.ports[port]}{width} {verilog_name(port)};")
        declared.update(module.bits(port))
    return lines, declared


def shift_latency(elements):
    """Cycles from driving a bit on scan_in to seeing it on scan_out.

    The bench drives scan_in at the start of a cycle, raises the clock a quarter cycle in, lowers it
    at three quarters, and samples scan_out at the start of the next cycle.
    """
    time_now = 0.0
    for kind, _, cell in elements:
        if kind != "flop":
            continue
        offset = 0.25 if cell.edge == "H" else 0.75
        edge = int(time_now) + offset
        if edge <= time_now:
            edge += 1
        time_now = edge
    return int(time_now) + 1


# A design that takes scan_en into a falling-edge register (the cluster) passes it on at the first
# falling edge, so each bench begins with one clock cycle that loads that register.
WARM_UP = """    #1.25 scan_clock = 1'b1;
    #2.5 scan_clock = 1'b0;
    #1.25;
"""


def write_bench(path, module, chains, clocks, held, cycles, pattern_file, scan_in, scan_out, enable_register=False):
    count = len(chains)
    warm_up = WARM_UP if enable_register else ""
    latencies = ", ".join(str(chain["latency"]) for chain in chains)
    inverts = "".join(str(int(chain["inverting"])) for chain in reversed(chains))
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        vector = module.vectors.get(port)
        if port in clocks:
            connections.append(f".{port}(scan_clock)")
        elif port in held:
            connections.append(f".{port}(1'b{held[port]})")
        elif port == scan_in:
            connections.append(f".{port}(scan_in_bits)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out_bits)")
        elif direction == "input":
            width = vector[0] - vector[1] + 1 if vector else 1
            connections.append(f".{port}({{{width}{{1'bx}}}})")
    scan_in_width = module.vectors.get(scan_in, (0, 0))
    scan_out_width = module.vectors.get(scan_out, (0, 0))
    bits = ", ".join(str(chain["bit"]) for chain in chains)
    text = f"""`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LATENCY [CHAINS] = '{{{latencies}}};
  localparam int PORT_BIT [CHAINS] = '{{{bits}}};
  localparam logic [CHAINS-1:0] INVERT = {count}'b{inverts};

  logic scan_clock = 1'b0;
  logic [{scan_in_width[0]}:{scan_in_width[1]}] scan_in_bits = 'x;
  wire [{scan_out_width[0]}:{scan_out_width[1]}] scan_out_bits;
  logic [CHAINS-1:0] pattern [CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;

  {module.name} dut ({', '.join(connections)});

  initial begin
    $readmemb("{pattern_file}", pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
{warm_up}    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - LATENCY[chain];
        if (index >= 0 && index < CYCLES) begin
          expected = pattern[index][chain] ^ INVERT[chain];
          compared[chain]++;
          if (scan_out_bits[PORT_BIT[chain]] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("mismatch chain %0d cycle %0d bit %0d: expected %b, seen %b", PORT_BIT[chain], cycle,
                       index, expected, scan_out_bits[PORT_BIT[chain]]);
          end
        end
      end
      if (cycle == CYCLES)
        break;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in_bits[PORT_BIT[chain]] = pattern[cycle][chain];
      #1.25 scan_clock = 1'b1;
      #2.5 scan_clock = 1'b0;
      #1.25;
    end
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d latency %0d compared %0d mismatches %0d", PORT_BIT[chain], LATENCY[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0)
        failed_chains++;
    end
    if (failed_chains != 0)
      $error("scan shift failed on %0d chains", failed_chains);
    else
      $display("scan shift passed");
    $finish;
  end
endmodule
"""
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


# Capture through every chain
# A test program is named by the order of the two edges of its capture pulse. scan_en changes
# after the edge that ends the pulse, so every load and unload cycle has the same two edges in the
# same order.

PROGRAMS = {"fall-rise": ("L", "H"), "rise-fall": ("H", "L")}
EDGE_WORDS = {"L": "falling", "H": "rising"}


def edge_offset(program, edge):
    return 0.25 if PROGRAMS[program][0] == edge else 0.75


def next_edge(time_now, offset):
    """The first edge at the given offset into a cycle strictly after time_now."""
    return math.floor(time_now - offset) + 1 + offset


def capture_plan(chain, program, load_cycles):
    """Which scan_in bit each flop holds after the load, and when each captured bit reaches scan_out.

    Time counts in cycles from the first load cycle. Each cycle drives scan_in and scan_en at its
    start, has its two edges a quarter and three quarters in, and samples scan_out at its start.
    """
    # Parities count from scan_in to each flop's output.
    flops = []
    parity = 0
    arrival = 0.0
    for kind, name, cell in chain["elements"]:
        parity ^= int(cell.inverting)
        if kind != "flop":
            continue
        arrival = next_edge(arrival, edge_offset(program, cell.edge))
        flops.append({"name": name, "cell": cell, "edge": cell.edge, "parity": parity, "arrival": arrival})
    out_parity = parity

    # Load: flop i holds the bit driven in cycle load_cycles - ceil(arrival). Flops with equal
    # arrival cycles hold one bit, which is given to the one nearest scan_out.
    owners = {}
    for index, flop in enumerate(flops):
        flop["source"] = load_cycles - math.ceil(flop["arrival"])
        owners[flop["source"]] = index
    for index, flop in enumerate(flops):
        flop["owner"] = owners[flop["source"]]

    # Unload: a captured bit passes to the next flop unless its own flop's edge comes first in the cycle.
    start = load_cycles + 1
    last = flops[-1]
    for index, flop in enumerate(flops):
        flop["exit_parity"] = flop["parity"] ^ out_parity
        if index == len(flops) - 1:
            flop["exit"] = start
            continue
        following = flops[index + 1]
        if edge_offset(program, following["edge"]) > edge_offset(program, flop["edge"]):
            flop["exit"] = None
            flop["lost_to"] = flops[index - 1]["name"] if index else "scan_in"
            flop["taker"] = following["name"]
            continue
        reached = start + edge_offset(program, following["edge"])
        flop["exit"] = math.ceil(reached + last["arrival"] - following["arrival"])
    return flops


def load_cycles_needed(chains, program):
    needed = 0
    for chain in chains:
        flops = capture_plan(chain, program, 0)
        needed = max(needed, math.ceil(flops[-1]["arrival"]))
    return needed


def hierarchical_reference(design, name, pin):
    return "dut." + ".".join(verilog_name(part) for part in design.instance_paths[name]) + "." + pin


def read_macro_pins(paths, wanted):
    cells = read_library(paths, wanted)
    pins = {}
    for name, cell in cells.items():
        pins[name] = {pin: "input" for pin in cell.inputs}
        pins[name].update({pin: "output" for pin in cell.outputs})
    return pins


def write_whole(path, design, macro_pins, generator):
    """Every module with every instance. A black box becomes a stub that drives random constants."""
    lines = ["`timescale 1ns/1ps", ""]
    used_cells = set()
    black_boxes = {}
    for module in design.modules.values():
        header, declared = module_header(module)
        lines.extend(header)
        body = []
        nets = set()
        for instance in module.instances:
            if not instance.connections:
                continue
            pins = []
            if instance.cell in design.modules or instance.cell not in design.library:
                widths = {} if instance.cell in design.modules else black_boxes.setdefault(instance.cell, {})
                for pin, bits in instance.connections.items():
                    if not bits:
                        continue
                    nets.update(bits)
                    widths[pin] = max(widths.get(pin, 0), len(bits))
                    pins.append(f".{pin}({{{', '.join(verilog_name(bit) for bit in bits)}}})")
            else:
                cell = design.library[instance.cell]
                if cell.role == "unsupported":
                    raise CheckError(f"{instance.cell} {plain(instance.name)} has no model here")
                used_cells.add(cell)
                for pin in cell.inputs + cell.outputs:
                    bits = instance.connections.get(pin, [])
                    if bits:
                        nets.update(bits)
                        pins.append(f".{pin}({verilog_name(bits[0])})")
                    elif pin in cell.inputs:
                        pins.append(f".{pin}(1'bx)")
            body.append(f"  {instance.cell} {verilog_name(instance.name)} ({', '.join(pins)});")
        for left, right in module.assigns:
            nets.update((left, right))
            body.append(f"  assign {verilog_name(left)} = {verilog_name(right)};")
        lines.extend(net_declarations(module, nets - declared))
        lines.extend(body)
        lines.append("endmodule")
        lines.append("")

    # Stubs of the macros
    for name in sorted(black_boxes):
        directions = macro_pins.get(name)
        if directions is None:
            raise CheckError(f"black box {name} has no Liberty view, so its outputs cannot be driven")
        pins = sorted(black_boxes[name])
        lines.append(f"module {name} ({', '.join(pins)});")
        for pin in pins:
            if pin not in directions:
                raise CheckError(f"the Liberty view of {name} has no pin {pin}")
            width = black_boxes[name][pin]
            lines.append(f"  {directions[pin]} [{width - 1}:0] {pin};")
            if directions[pin] == "output":
                value = "".join(str(generator.randint(0, 1)) for _ in range(width))
                lines.append(f"  assign {pin} = {width}'b{value};")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    return used_cells, sorted(black_boxes)


def write_capture_bench(path, design, module, chains, clocks, held, program, cycles, load_cycles, pattern_file,
                        generator, enable_register=False):
    count = len(chains)
    first_level = "1'b1" if PROGRAMS[program][0] == "H" else "1'b0"
    # With the register, scan_en for a cycle is driven after the first edge of the cycle before.
    if enable_register:
        if PROGRAMS[program] != ("H", "L"):
            raise ValueError("a design with a scan enable register runs the rise-fall program alone")
        warm_up = """    #1.25 scan_clock = 1'b1;
    scan_enable = pattern[0][CHAINS];
    #2.5 scan_clock = 1'b0;
    #1.25;
"""
        early_enable = ""
        late_enable = "      scan_enable = cycle + 1 < CYCLES ? pattern[cycle + 1][CHAINS] : 1'b1;\n"
    else:
        warm_up = ""
        early_enable = "      scan_enable = pattern[cycle][CHAINS];\n"
        late_enable = ""
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        vector = module.vectors.get(port)
        width = vector[0] - vector[1] + 1 if vector else 1
        if port in clocks:
            connections.append(f".{port}(scan_clock)")
        elif port in held:
            connections.append(f".{port}(1'b{held[port]})")
        elif port == "scan_en":
            connections.append(f".{port}(scan_enable)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in_bits)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out_bits)")
        elif direction == "input":
            value = "".join(str(generator.randint(0, 1)) for _ in range(width))
            connections.append(f".{port}({width}'b{value})")
    scan_in_width = module.vectors.get("scan_in", (0, 0))
    scan_out_width = module.vectors.get("scan_out", (0, 0))
    bits = ", ".join(str(chain["bit"]) for chain in chains)
    report = []
    for chain in chains:
        references = [hierarchical_reference(design, name, cell.outputs[0]) for _, name, cell in chain["flops"]]
        report.append(f'    $display("state %s {chain["bit"]} %b", what, {{{", ".join(references)}}});')
    report_lines = "\n".join(report)
    text = f"""`timescale 1ns/1ps

module scan_capture_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LOAD = {load_cycles};
  localparam int PORT_BIT [CHAINS] = '{{{bits}}};

  logic scan_clock = ~{first_level};
  logic scan_enable = 1'b1;
  logic [{scan_in_width[0]}:{scan_in_width[1]}] scan_in_bits = 'x;
  wire [{scan_out_width[0]}:{scan_out_width[1]}] scan_out_bits;
  logic [CHAINS:0] pattern [CYCLES];

  {module.name} dut ({', '.join(connections)});

  task automatic report_state(input string what);
{report_lines}
  endtask

  initial begin
    $readmemb("{pattern_file}", pattern);
{warm_up}    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      $write("out %0d ", cycle);
      for (int chain = 0; chain < CHAINS; chain++)
        $write("%b", scan_out_bits[PORT_BIT[chain]]);
      $write("\\n");
      if (cycle == LOAD)
        report_state("load");
      if (cycle == LOAD + 1)
        report_state("capture");
      if (cycle == CYCLES)
        break;
{early_enable}      for (int chain = 0; chain < CHAINS; chain++)
        scan_in_bits[PORT_BIT[chain]] = pattern[cycle][chain];
      #1.25 scan_clock = {first_level};
{late_enable}      #2.5 scan_clock = ~{first_level};
      #1.25;
    end
    $display("scan capture done");
    $finish;
  end
endmodule
"""
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def run_capture(args, design, top, chains, held, failures, started):
    program = args.capture
    generator = random.Random(args.seed)
    load_cycles = load_cycles_needed(chains, program)
    plans = {chain["bit"]: capture_plan(chain, program, load_cycles) for chain in chains}
    exits = [flop["exit"] for plan in plans.values() for flop in plan if flop["exit"] is not None]
    cycles = max(exits)
    first, second = (EDGE_WORDS[edge] for edge in PROGRAMS[program])
    changes = f"after {first} edges, taken at the {second} edge" if args.enable_register else f"after {second} edges"
    print(f"INFO  capture program {program}: scan_en changes {changes}, capture = {first} edge "
          f"then {second} edge; {load_cycles} load cycles, 1 capture cycle, {cycles - load_cycles - 1} unload cycles")

    # Wanted bit of every flop, and the scan_in stream that loads it
    streams = {}
    wanted = {}
    for chain in chains:
        plan = plans[chain["bit"]]
        stream = [generator.randint(0, 1) for _ in range(cycles)]
        wanted[chain["bit"]] = [generator.randint(0, 1) for _ in plan]
        for index, flop in enumerate(plan):
            if flop["owner"] == index:
                stream[flop["source"]] = wanted[chain["bit"]][index] ^ flop["parity"]
        streams[chain["bit"]] = stream
    rows = []
    for cycle in range(cycles):
        enable = "0" if cycle == load_cycles else "1"
        rows.append(enable + "".join(str(streams[chain["bit"]][cycle]) for chain in reversed(chains)))
    pattern_path = os.path.abspath(os.path.join(args.work, "capture_pattern.mem"))
    with open(pattern_path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(rows) + "\n")

    # Whole netlist, models and bench
    macro_pins = read_macro_pins(args.macro_liberty, design.black_boxes) if args.macro_liberty else {}
    netlist_path = os.path.join(args.work, "capture_netlist.v")
    used, stubs = write_whole(netlist_path, design, macro_pins, generator)
    models_path = os.path.join(args.work, "capture_cell_models.v")
    write_models(models_path, used)
    print(f"INFO  whole netlist: {len(used)} cell types, stubs with random outputs: {', '.join(stubs) or 'none'}")
    bench_path = os.path.join(args.work, "scan_capture_tb.sv")
    write_capture_bench(bench_path, design, top, chains, set(args.clock), held, program, cycles, load_cycles,
                        pattern_path, generator, args.enable_register)
    file_list = os.path.join(args.work, "capture_files.f")
    with open(file_list, "w", encoding="utf-8") as handle:
        for path in (models_path, netlist_path, bench_path):
            handle.write(os.path.abspath(path) + "\n")

    # Simulation
    command = args.simulate.split() + [os.path.abspath(file_list), "scan_capture_tb"]
    if os.sep in command[0] and os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    log_path = os.path.join(args.work, "capture_simulation.log")
    try:
        result = subprocess.run(command, cwd=args.work, capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"cannot run the simulator ({' '.join(command)}): {error.strerror}") from error
    with open(log_path, "w", encoding="utf-8") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "scan capture done" not in result.stdout:
        raise CheckError(f"the simulation ended with status {result.returncode}; see {log_path}")
    samples = {}
    states = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "out":
            samples[int(words[1])] = words[2]
        elif len(words) == 4 and words[0] == "state":
            states[(words[1], int(words[2]))] = words[3]
    if len(samples) != cycles + 1:
        raise CheckError(f"the simulation log holds {len(samples)} scan_out samples of {cycles + 1}")

    # Controllability and observability, chain by chain
    failed = 0
    totals = {"controllable": 0, "observable": 0, "flops": 0, "changed": 0}
    for position, chain in enumerate(chains):
        bit = chain["bit"]
        plan = plans[bit]
        loaded = states.get(("load", bit))
        captured = states.get(("capture", bit))
        if loaded is None or captured is None or len(loaded) != len(plan) or len(captured) != len(plan):
            raise CheckError(f"the simulation log has no whole state of chain {bit}")
        stream = streams[bit]
        uncontrolled = []
        unobserved = []
        for index, flop in enumerate(plan):
            predicted = str(stream[flop["source"]] ^ flop["parity"])
            if loaded[index] != predicted:
                uncontrolled.append((flop["name"], f"loaded {loaded[index]} where the chain should have put "
                                                   f"{predicted}"))
            elif flop["owner"] != index:
                uncontrolled.append((flop["name"], f"loads the same bit as {plan[flop['owner']]['name']}"))
            if captured[index] not in "01":
                unobserved.append((flop["name"], f"captured {captured[index]}, so its unload proves nothing"))
            elif flop["exit"] is None:
                unobserved.append((flop["name"], f"its captured bit is overwritten from {flop['lost_to']} at the "
                                                 f"first {EDGE_WORDS[flop['edge']]} edge of the unload, before "
                                                 f"{flop['taker']} takes it"))
            else:
                expected = str(int(captured[index]) ^ flop["exit_parity"])
                seen = samples[flop["exit"]][position]
                if seen != expected:
                    unobserved.append((flop["name"], f"scan_out showed {seen} in unload cycle "
                                                     f"{flop['exit'] - load_cycles - 1}, where it captured "
                                                     f"{captured[index]} (expected {expected})"))
        totals["flops"] += len(plan)
        totals["changed"] += sum(1 for before, after in zip(loaded, captured) if before != after)
        totals["controllable"] += len(plan) - len(uncontrolled)
        totals["observable"] += len(plan) - len(unobserved)
        edges = "".join(flop["edge"] for flop in plan)
        if not uncontrolled and not unobserved:
            print(f"PASS  chain {bit}: {len(plan)} flops ({edges.count('L')} on the falling edge), every one "
                  "controllable and observable")
            continue
        failed += 1
        print(f"FAIL  chain {bit}: {len(plan)} flops ({edges.count('L')} on the falling edge), "
              f"{len(uncontrolled)} not controllable, {len(unobserved)} not observable")
        for name, reason in uncontrolled:
            print(f"FAIL  chain {bit} {name}: not controllable, {reason}")
        for name, reason in unobserved:
            print(f"FAIL  chain {bit} {name}: not observable, {reason}")
    print(f"INFO  {totals['flops']} flops on {len(chains)} chains: {totals['controllable']} controllable, "
          f"{totals['observable']} observable, {totals['changed']} changed by the capture")
    for failure in failures:
        print(f"FAIL  {failure}")
        failed += 1
    print(f"INFO  {cycles} cycles, {time.time() - started:.0f} s")
    return 1 if failed else 0


def read_chain_report(path):
    chains = {}
    current = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = {"length": int(words[2]), "scan_in": words[3], "scan_out": words[4], "flops": []}
        elif current is not None:
            chains[current]["flops"].append(words[0].replace("\\[", "[").replace("\\]", "]"))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def compare_block_chains(top, block, report, chains):
    """Each instance of the block must carry every chain of its stitch, whole and in order."""
    failures = []
    starts = {listed["flops"][0]: bit for bit, listed in report.items() if listed["flops"]}
    for instance in top.instances:
        if instance.cell != block:
            continue
        where = plain(instance.name)
        prefix = where + "/"
        found = set()

        # Runs of consecutive flops inside this instance, one for each block chain passed
        for chain in chains:
            runs = []
            for _, name, _ in chain["flops"]:
                inside = name.startswith(prefix)
                if inside and runs and runs[-1][1]:
                    runs[-1][0].append(name[len(prefix):])
                else:
                    runs.append(([name[len(prefix):]] if inside else [], inside))
            for names, inside in runs:
                if not inside:
                    continue
                bit = starts.get(names[0])
                if bit is None:
                    failures.append(f"chain {chain['bit']} passes {len(names)} flops of {where} that start no "
                                    f"chain of the {block} stitch")
                    continue
                listed = report[bit]["flops"]
                if names == listed:
                    if bit in found:
                        failures.append(f"chain {bit} of the {block} stitch is passed twice in {where}")
                    found.add(bit)
                    continue
                first = next((index for index, pair in enumerate(zip(names, listed)) if pair[0] != pair[1]),
                             min(len(names), len(listed)))
                failures.append(f"chain {chain['bit']} passes {len(names)} flops of {where} where chain {bit} of "
                                f"the {block} stitch has {len(listed)}; the orders part at position {first}")
        for bit in sorted(set(report) - found):
            failures.append(f"chain {bit} of the {block} stitch is not passed whole in {where}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed or routed netlist of the level")
    parser.add_argument("--top", help="top module (default: the netlist's last)")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--chains", help="chain order written by the scan stitch, compared with the trace")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MODULE=REPORT",
                        help="chain order of a block's own stitch, compared in every instance of the block")
    parser.add_argument("--clock", action="append", required=True, help="clock port driven by the scan clock")
    parser.add_argument("--hold", action="append", default=["scan_en=1", "test_mode=1"],
                        help="port held at a value in shift (PORT=0 or PORT=1)")
    parser.add_argument("--liberty", nargs="*", help="Liberty files of the standard cells")
    parser.add_argument("--work", required=True, help="folder for the generated netlist, models and bench")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, run as: COMMAND FILE_LIST TOP")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", metavar="PREFIX",
                        help="instance name prefix of spare cells, whose flops stay off the chains")
    parser.add_argument("--enable-register", action="store_true",
                        help="the design takes scan_en at a falling edge and passes it on, so the bench loads "
                             "that register first and, in a capture, drives scan_en after the rising edge of the "
                             "cycle before")
    parser.add_argument("--capture", choices=sorted(PROGRAMS),
                        help="load, capture and unload with this capture pulse in place of the shift alone")
    parser.add_argument("--macro-liberty", action="append", default=[],
                        help="Liberty view of a black box, whose outputs the capture drives with constants")
    args = parser.parse_args()

    started = time.time()
    try:
        return run(args, started)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1


def run(args, started):
    os.makedirs(args.work, exist_ok=True)
    modules = read_netlist(args.netlist)
    top_name = args.top or list(modules)[-1]
    for path in args.block:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    if top_name not in modules:
        raise CheckError(f"{args.netlist} has no module {top_name}")
    top = modules[top_name]

    cell_names = {instance.cell for module in modules.values() for instance in module.instances}
    library = read_library(args.liberty or default_libraries(), cell_names - set(modules))
    design = Design(modules, library)
    unknown = sorted(design.black_boxes)
    blocks = sorted(name for name in modules if name != top_name)
    print(f"INFO  {top_name}: {sum(len(module.instances) for module in modules.values())} instances, "
          f"blocks: {', '.join(blocks) or 'none'}, black boxes: {', '.join(unknown) or 'none'}")
    if design.physical:
        print(f"INFO  cells without pins, left out: {', '.join(sorted(design.physical))}")

    held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"--hold {item} needs a value of 0 or 1")
        held[port] = value
    if args.capture:
        held.pop("scan_en", None)
    for port in list(args.clock) + list(held) + ["scan_in", "scan_out"] + (["scan_en"] if args.capture else []):
        if port not in top.ports:
            raise CheckError(f"{top_name} has no port {port}")

    # Chains, traced back from each scan output
    limit = sum(len(module.instances) + len(module.assigns) + 1 for module in modules.values())
    chains = []
    failures = []
    for bit_net in sorted(top.bits("scan_out"), key=bit_index):
        bit = bit_index(bit_net)
        try:
            elements, start = design.trace(top, bit_net, "", limit)
        except CheckError as error:
            failures.append(f"chain {bit}: {error}")
            continue
        elements.reverse()
        expected_start = f"scan_in[{bit}]" if "[" in bit_net else "scan_in"
        if start != expected_start:
            failures.append(f"chain {bit} starts at {start}, not {expected_start}")
            continue
        flops = [element for element in elements if element[0] == "flop"]
        inverting = sum(1 for element in elements if element[2].inverting) % 2 == 1
        chains.append({"bit": bit, "elements": elements, "flops": flops, "inverting": inverting,
                       "length": len(flops), "latency": shift_latency(elements)})

    # Every flop and latch on exactly one chain, the scan enable register aside
    sequential = design.sequential(top)
    if args.enable_register:
        registers = design.enable_register(top)
        if len(registers) != 1:
            failures.append(f"{len(registers)} plain flops of {top_name} take scan_en through buffers alone, not one")
        for register in registers:
            design.extra_inputs[id(register)] = {"D"}
            del sequential[plain(register.name)]
            print(f"INFO  scan enable register {plain(register.name)} ({register.cell}), left off the chains")
    if args.spares:
        spares = [name for name in sequential if name.rsplit("/", 1)[-1].startswith(args.spares)]
        for name in spares:
            del sequential[name]
        print(f"{len(spares)} spare flops left off the chains")
    on_chains = {}
    for chain in chains:
        for _, name, _ in chain["flops"]:
            on_chains[name] = on_chains.get(name, 0) + 1
    twice = sorted(name for name, count in on_chains.items() if count > 1)
    if twice:
        failures.append(f"{len(twice)} flops lie on more than one chain, such as {twice[0]}")
    missing = [name for name in sequential if name not in on_chains]
    if missing:
        failures.append(f"{len(missing)} flops or latches are on no chain, such as {missing[0]}")

    # The stitch's own order sets the length that the simulation expects.
    if args.chains:
        report = read_chain_report(args.chains)
        traced = {chain["bit"]: chain for chain in chains}
        for bit, listed in sorted(report.items()):
            chain = traced.get(bit)
            if chain is None:
                failures.append(f"chain {bit} of the stitch was not traced")
                continue
            names = [name for _, name, _ in chain["flops"]]
            if names != listed["flops"] or len(names) != listed["length"]:
                first = next((index for index, pair in enumerate(zip(names, listed["flops"]))
                              if pair[0] != pair[1]), min(len(names), len(listed["flops"])))
                failures.append(f"chain {bit} holds {len(names)} flops and the stitch {listed['length']}; "
                                f"the orders part at position {first}")
            unknown = [name for name in listed["flops"] if name not in sequential]
            if unknown:
                failures.append(f"chain {bit} of the stitch names {len(unknown)} flops that the netlist "
                                f"lacks, such as {unknown[0]}")
                continue
            chain["length"] = len(listed["flops"])
            chain["latency"] = shift_latency([("flop", name, sequential[name]) for name in listed["flops"]])

    for item in args.block_chains:
        block, _, path = item.partition("=")
        if block not in modules or block == top_name or not path:
            raise CheckError(f"--block-chains {item} does not name a block netlist and a report")
        failures.extend(compare_block_chains(top, block, read_chain_report(path), chains))

    for chain in chains:
        edges = "".join(cell.edge for _, _, cell in chain["flops"])
        gates = sum(1 for element in chain["elements"] if element[0] == "gate")
        inverters = sum(1 for element in chain["elements"] if element[0] == "gate" and element[2].inverting)
        print(f"INFO  chain {chain['bit']}: {len(chain['flops'])} flops ({edges.count('L')} on the falling edge), "
              f"{gates} buffers and inverters ({inverters} inverting), "
              f"{'inverting' if chain['inverting'] else 'not inverting'}, {chain['latency']} shift cycles")
    if not chains:
        failures.append("no chain could be traced")
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1

    if args.capture:
        return run_capture(args, design, top, chains, held, failures, started)

    # Reduced netlist, cell models, pattern and bench
    kept = design.cone(top_name, top.bits("scan_out"))
    netlist_path = os.path.join(args.work, "shift_netlist.v")
    used = write_reduced(netlist_path, design, kept)
    models_path = os.path.join(args.work, "cell_models.v")
    write_models(models_path, used)
    kept_count = sum(len(ids) for ids in kept.values())
    print(f"INFO  shift cone: {kept_count} instances of {len(used)} cell types")

    longest = max(chain["latency"] for chain in chains)
    cycles = 2 * longest + SPARE_CYCLES
    generator = random.Random(args.seed)
    rows = []
    streams = []
    for chain in chains:
        stream = START_PATTERN + [generator.randint(0, 1) for _ in range(cycles - len(START_PATTERN))]
        streams.append(stream)
    for cycle in range(cycles):
        rows.append("".join(str(streams[index][cycle]) for index in reversed(range(len(chains)))))
    pattern_path = os.path.abspath(os.path.join(args.work, "pattern.mem"))
    with open(pattern_path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(rows) + "\n")
    bench_path = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench_path, top, chains, set(args.clock), held, cycles, pattern_path, "scan_in", "scan_out",
                args.enable_register)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w", encoding="utf-8") as handle:
        for path in (models_path, netlist_path, bench_path):
            handle.write(os.path.abspath(path) + "\n")

    # Simulation
    command = args.simulate.split() + [os.path.abspath(file_list), "scan_shift_tb"]
    if os.sep in command[0] and os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    log_path = os.path.join(args.work, "simulation.log")
    try:
        result = subprocess.run(command, cwd=args.work, capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"cannot run the simulator ({' '.join(command)}): {error.strerror}") from error
    with open(log_path, "w", encoding="utf-8") as handle:
        handle.write(result.stdout + result.stderr)
    results = {}
    for line in result.stdout.splitlines():
        match = re.match(r"chain (\d+) latency (\d+) compared (\d+) mismatches (\d+)", line.strip())
        if match:
            results[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
        elif line.startswith("mismatch"):
            print(f"INFO  {line.strip()}")
    failed = 0
    for chain in chains:
        expected = cycles + 1 - chain["latency"]
        compared, mismatches = results.get(chain["bit"], (0, None))
        passed = mismatches == 0 and compared == expected
        failed += not passed
        detail = (f"{compared} bits compared, {mismatches} mismatches" if mismatches is not None
                  else "no result in the simulation log")
        print(f"{'PASS' if passed else 'FAIL'}  chain {chain['bit']}: {chain['length']} flops, {detail}")
    if result.returncode != 0 or "scan shift passed" not in result.stdout:
        print(f"FAIL  the simulation ended with status {result.returncode}; see {log_path}")
        failed += 1
    for failure in failures:
        print(f"FAIL  {failure}")
        failed += 1
    print(f"INFO  {cycles} shift cycles, {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
