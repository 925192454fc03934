#!/usr/bin/env python3
"""Checks that the receive macro's LEF, Liberty views, stub and model agree."""

import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

WIDTH = 240.0
HEIGHT = 45.0
PIN_LAYER = "M5"
SUPPLY_LAYER = "M8"
M5_TRACK_OFFSET = 0.012
SUPPLIES = {"VDDA": ("POWER", "primary_power"), "VSS": ("GROUND", "primary_ground")}
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

LANES = 4
LANE_BITS = 192
# Lane width plus one channel, with the groups centered on the macro
LANE_PITCH = 73.392
LANE_SPAN = 18.432

# Sample timing from the specification, in ps after clk_out rises
SAMPLE_LATE = 355.0
SAMPLE_EARLY = 60.0
DRAW_MW = 80.0

problems = []


def fail(message):
    problems.append(message)


def near(a, b, tolerance=1e-6):
    return abs(a - b) <= tolerance


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return None


# Verilog ports

def read_ports(path):
    text = read_text(path)
    if text is None:
        return {}
    text = re.sub(r"//.*", "", text)
    header = re.search(r"module\s+rx_macro\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path}: no module rx_macro")
        return {}
    ports = {}
    pattern = r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, msb, lsb, name in re.findall(pattern, header.group(1)):
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


def blast(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


# LEF

def lef_tokens(text):
    return re.sub(r"#.*", "", text).split()


def read_layer(path, layer):
    text = read_text(path)
    if text is None:
        return {}
    match = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.S | re.M)
    if not match:
        fail(f"{path}: no layer {layer}")
        return {}
    values = {}
    for key in ("PITCH", "WIDTH"):
        found = re.search(rf"\b{key}\s+([\d.]+)", match.group(1))
        if found:
            values[key] = float(found.group(1))
    return values


def read_macro(path):
    text = read_text(path)
    if text is None:
        return None
    tokens = lef_tokens(text)
    if "MACRO" not in tokens or tokens[tokens.index("MACRO") + 1] != "rx_macro":
        fail(f"{path}: no MACRO rx_macro")
        return None
    macro = {"pins": {}, "obs": {}, "class": None, "size": None, "origin": (0.0, 0.0)}
    i = tokens.index("MACRO") + 2
    pin = None
    shapes = None
    layer = None
    while i < len(tokens):
        token = tokens[i]
        if token == "END" and tokens[i + 1] == "rx_macro":
            return macro
        if token == "CLASS" and pin is None:
            macro["class"] = tokens[i + 1]
        elif token == "SIZE":
            macro["size"] = (float(tokens[i + 1]), float(tokens[i + 3]))
        elif token == "ORIGIN":
            macro["origin"] = (float(tokens[i + 1]), float(tokens[i + 2]))
        elif token == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][tokens[i + 1]] = pin
            shapes = pin["shapes"]
            i += 2
            continue
        elif token == "OBS":
            pin = None
            shapes = None
            layer = None
            i += 1
            continue
        elif token == "DIRECTION" and pin is not None:
            pin["direction"] = tokens[i + 1]
        elif token == "USE" and pin is not None:
            pin["use"] = tokens[i + 1]
        elif token == "LAYER":
            layer = tokens[i + 1]
        elif token == "RECT":
            rect = tuple(float(value) for value in tokens[i + 1:i + 5])
            if shapes is not None:
                shapes.append((layer, rect))
            else:
                macro["obs"].setdefault(layer, []).append(rect)
        elif token == "END" and pin is not None and tokens[i + 1] in macro["pins"]:
            pin = None
            shapes = None
        i += 1
    fail(f"{path}: MACRO rx_macro has no END")
    return None


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)


def parse_group(tokens, i):
    attrs, groups = {}, []
    while i < len(tokens) and tokens[i] != "}":
        name = tokens[i]
        if tokens[i + 1] == ":":
            attrs[name] = tokens[i + 2].strip('"')
            i += 3
        else:
            close = tokens.index(")", i)
            args = [token.strip('"') for token in tokens[i + 2:close] if token != ","]
            i = close + 1
            if i < len(tokens) and tokens[i] == "{":
                body, i = parse_group(tokens, i + 1)
                body.update(type=name, args=args)
                groups.append(body)
                i += 1
            else:
                attrs.setdefault(name, args)
        if i < len(tokens) and tokens[i] == ";":
            i += 1
    return {"attrs": attrs, "groups": groups}, i


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def read_liberty(path):
    text = read_text(path)
    if text is None:
        return None
    try:
        tokens = liberty_tokens(text)
        library, _ = parse_group(tokens, 0)
        return children(library, "library")[0]
    except (ValueError, IndexError):
        fail(f"{path}: cannot parse")
        return None


def table_value(timing, kind):
    tables = children(timing, kind)
    if len(tables) != 1:
        return None
    values = {float(value) for row in tables[0]["attrs"].get("values", []) for value in row.split(",")}
    return values.pop() if len(values) == 1 else None


def liberty_view(path):
    library = read_liberty(path)
    if library is None:
        return None
    cells = [cell for cell in children(library, "cell") if cell["args"] == ["rx_macro"]]
    if len(cells) != 1:
        fail(f"{path}: no cell rx_macro")
        return None
    cell = cells[0]
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(library["attrs"].get("time_unit"))
    if scale is None:
        fail(f"{path}: time unit {library['attrs'].get('time_unit')} not handled")
        return None
    widths = {}
    for bus_type in children(library, "type"):
        attrs = bus_type["attrs"]
        widths[bus_type["args"][0]] = (int(attrs["bit_from"]), int(attrs["bit_to"]))

    view = {"pins": {}, "pg": {}, "arcs": {}, "leakage": {}}
    for pg_pin in children(cell, "pg_pin"):
        view["pg"][pg_pin["args"][0]] = pg_pin["attrs"].get("pg_type")
    for pin in children(cell, "pin") + children(cell, "bus"):
        name = pin["args"][0]
        direction = pin["attrs"].get("direction")
        if pin["type"] == "bus":
            msb, lsb = widths.get(pin["attrs"].get("bus_type"), (None, None))
            view["pins"][name] = (direction, msb, lsb)
        else:
            view["pins"][name] = (direction, None, None)
        for timing in children(pin, "timing"):
            arc = (timing["attrs"].get("related_pin"), timing["attrs"].get("timing_type"),
                   timing["attrs"].get("timing_sense"))
            delays = tuple(None if table_value(timing, kind) is None else table_value(timing, kind) * scale
                           for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"))
            view["arcs"][name] = (arc, delays)

    power_unit = {"1pW": 1e-9, "1nW": 1e-6, "1uW": 1e-3, "1mW": 1.0}.get(library["attrs"].get("leakage_power_unit"))
    for leakage in children(cell, "leakage_power"):
        if power_unit is not None:
            view["leakage"][leakage["attrs"].get("related_pg_pin")] = float(leakage["attrs"]["value"]) * power_unit
    return view


# Checks

def check_lef(macro, tech):
    if macro["class"] != "BLOCK":
        fail(f"LEF class {macro['class']}, not BLOCK")
    if macro["size"] != (WIDTH, HEIGHT):
        fail(f"LEF size {macro['size'][0]} x {macro['size'][1]}, not {WIDTH} x {HEIGHT}")
    if macro["origin"] != (0.0, 0.0):
        fail(f"LEF origin {macro['origin']}, not 0 0")

    pitch = tech.get("PITCH")
    width = tech.get("WIDTH")
    for name, pin in macro["pins"].items():
        if name in SUPPLIES:
            use = SUPPLIES[name][0]
            if pin["use"] != use:
                fail(f"LEF pin {name} has USE {pin['use']}, not {use}")
            if not pin["shapes"] or any(layer != SUPPLY_LAYER for layer, _ in pin["shapes"]):
                fail(f"LEF pin {name} is not on {SUPPLY_LAYER} alone")
            continue
        if pin["use"] != "SIGNAL":
            fail(f"LEF pin {name} has USE {pin['use']}, which the tree builder will not take as a root")
        if len(pin["shapes"]) != 1:
            fail(f"LEF pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        if layer != PIN_LAYER:
            fail(f"LEF pin {name} is on {layer}, not {PIN_LAYER}")
        if not near(y2, HEIGHT) or y1 < HEIGHT - 1.0:
            fail(f"LEF pin {name} does not sit at the north edge")
        if x1 < 0 or x2 > WIDTH:
            fail(f"LEF pin {name} leaves the outline")
        if width is not None and not near(x2 - x1, width):
            fail(f"LEF pin {name} is {x2 - x1:.3f} wide, not {width}")
        if pitch is not None:
            track = ((x1 + x2) / 2 - M5_TRACK_OFFSET) / pitch
            if not near(track, round(track), 1e-3):
                fail(f"LEF pin {name} is off the {PIN_LAYER} tracks")

    for layer in OBSTRUCTED:
        boxes = macro["obs"].get(layer, [])
        if not any(x1 <= 0 and y1 <= 0 and x2 >= WIDTH and y2 >= HEIGHT - 1.0 for x1, y1, x2, y2 in boxes):
            fail(f"LEF obstruction on {layer} does not cover the body")
    for layer in macro["obs"]:
        if layer not in OBSTRUCTED:
            fail(f"LEF obstruction on {layer}")
    pin_bottom = min((shape[1][1] for pin in macro["pins"].values() for shape in pin["shapes"]
                      if shape[0] == PIN_LAYER), default=HEIGHT)
    for x1, y1, x2, y2 in macro["obs"].get(PIN_LAYER, []):
        if y2 > pin_bottom:
            fail(f"LEF obstruction on {PIN_LAYER} covers the pins")


def check_lanes(macro):
    def center(name):
        x1, _, x2, _ = macro["pins"][name]["shapes"][0][1]
        return (x1 + x2) / 2

    for lane in range(LANES):
        names = [f"smp_data[{LANE_BITS * lane + bit}]" for bit in range(LANE_BITS)] + [f"smp_valid[{lane}]"]
        if any(name not in macro["pins"] or len(macro["pins"][name]["shapes"]) != 1 for name in names):
            continue
        places = [center(name) for name in names]
        if places != sorted(places):
            fail(f"LEF lane {lane} pins are not in ascending order west to east")
        if places[-1] - places[0] > LANE_SPAN + 1e-6:
            fail(f"LEF lane {lane} pins span {places[-1] - places[0]:.3f} um")
        middle = (places[0] + places[-1]) / 2
        expected = WIDTH / 2 + (lane - (LANES - 1) / 2) * LANE_PITCH
        if abs(middle - expected) > 0.05:
            fail(f"LEF lane {lane} pins are centered at {middle:.3f} um, not {expected:.3f} um")
    groups = []
    for lane in range(LANES):
        name = f"smp_data[{LANE_BITS * lane}]"
        if name in macro["pins"] and len(macro["pins"][name]["shapes"]) == 1:
            groups.append(center(name))
    steps = {round(later - earlier, 6) for earlier, later in zip(groups, groups[1:])}
    if len(groups) == LANES and steps != {LANE_PITCH}:
        fail(f"LEF lane groups step by {sorted(steps)} um, not the lane pitch of {LANE_PITCH} um")


def check_liberty(name, view, stub_ports, reference):
    for pin in sorted(set(view["pins"]) | set(stub_ports)):
        if view["pins"].get(pin) != stub_ports.get(pin):
            fail(f"{name}: pin {pin} is {view['pins'].get(pin)}, the stub's {stub_ports.get(pin)}")
    for supply, (_, pg_type) in SUPPLIES.items():
        if view["pg"].get(supply) != pg_type:
            fail(f"{name}: pg_pin {supply} is not {pg_type}")

    clock_arc = view["arcs"].get("clk_out")
    if not clock_arc or clock_arc[0] != ("refclk", "combinational", "positive_unate"):
        fail(f"{name}: clk_out has no positive combinational arc from refclk")
        return
    clock_rise, clock_fall = clock_arc[1][0], clock_arc[1][1]
    if clock_rise is None or clock_rise != clock_fall:
        fail(f"{name}: clk_out rises and falls with different delays")
        return
    for bus in ("smp_data", "smp_valid"):
        arc = view["arcs"].get(bus)
        if not arc or arc[0][:2] != ("refclk", "rising_edge"):
            fail(f"{name}: {bus} has no rising_edge arc from refclk")
            continue
        rise, fall = arc[1][0], arc[1][1]
        if rise is None or fall is None or not near(rise - clock_rise, SAMPLE_LATE) or \
                not near(fall - clock_rise, SAMPLE_EARLY):
            fail(f"{name}: {bus} changes at {rise} and {fall} ps after refclk, "
                 f"not {SAMPLE_EARLY} to {SAMPLE_LATE} ps after clk_out")

    if not near(view["leakage"].get("VDDA", 0.0), DRAW_MW, 1e-3):
        fail(f"{name}: leakage on VDDA is {view['leakage'].get('VDDA')} mW, not {DRAW_MW}")
    if reference is not None and view["arcs"] != reference["arcs"]:
        fail(f"{name}: timing tables differ from the first corner's")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default=ROOT / "views/rx_macro.lef")
    parser.add_argument("--lib", action="append",
                        default=None, help="Liberty view, once for each corner")
    parser.add_argument("--stub", default=ROOT / "rtl/top/rx_macro.sv")
    parser.add_argument("--model", default=ROOT / "models/rx_macro.sv")
    parser.add_argument("--tech", default=pathlib.Path(flow_home) / "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    args = parser.parse_args()
    libs = args.lib or [ROOT / f"views/rx_macro_{corner}.lib" for corner in ("ss", "tt", "ff")]

    stub_ports = read_ports(args.stub)
    model_ports = read_ports(args.model)
    if stub_ports and model_ports != stub_ports:
        fail(f"model ports {model_ports} differ from the stub's {stub_ports}")

    tech = read_layer(args.tech, PIN_LAYER)
    macro = read_macro(args.lef)
    if macro is not None and stub_ports:
        signals = {name: pin["direction"].lower() for name, pin in macro["pins"].items() if name not in SUPPLIES}
        if signals != blast(stub_ports):
            missing = sorted(set(blast(stub_ports)) - set(signals))
            extra = sorted(set(signals) - set(blast(stub_ports)))
            wrong = sorted(name for name in set(signals) & set(blast(stub_ports))
                           if signals[name] != blast(stub_ports)[name])
            fail(f"LEF signal pins differ from the stub's: missing {missing[:8]}, extra {extra[:8]}, "
                 f"direction {wrong[:8]}")
        for supply in SUPPLIES:
            if supply not in macro["pins"]:
                fail(f"LEF has no supply pin {supply}")
        check_lef(macro, tech)
        check_lanes(macro)

    reference = None
    for path in libs:
        view = liberty_view(path)
        if view is not None and stub_ports:
            check_liberty(pathlib.Path(path).name, view, stub_ports, reference)
            reference = reference or view

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"views: {len(problems)} problems")
        return 1
    print(f"views: LEF, {len(libs)} Liberty files, stub and model agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
