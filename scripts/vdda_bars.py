#!/usr/bin/env python3
"""Static drop at the receive macro's VDDA and VSS bars, each slice drawing its own share along its bars."""

import argparse
import os
import re
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "3")
os.environ.setdefault("OMP_NUM_THREADS", "3")
import numpy as np  # noqa: E402

SUPPLY = 0.7
MACRO_MW = 80.0
SLICES = 4
LIMIT_PCT = 2.0

# Kit resistances
# Ohms a square at each layer's minimum width. M7 is setRC.tcl's 12.53 ohm/um at 0.032 um. setRC.tcl
# gives M8 and M9 nothing, and the rcx rules (rcx_patterns.rules, RESOVER) put them at 8.45 and
# 8.89 ohm/um at 0.040 um, 0.338 and 0.356 ohm a square. Sign-off takes M7's 0.4 for both, and so
# do we, so that the two models meet on the same metal. That overstates the drop by up to a fifth.
SHEET = {"M7": 0.401, "M8": 0.401, "M9": 0.401}
# Ohms a cut, from setRC.tcl
CUT = {"V7": 8.2, "V8": 6.3}
ROUTING = ("M7", "M8", "M9")


class CheckError(Exception):
    """An input that cannot be read or a network that cannot be solved."""


# Inputs

def read_bumps(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror or error}") from error
    pad = re.search(r"^set bump_pad\s+([\d.]+)", text, re.M)
    block = re.search(r"^set bumps \{(.*?)^\}", text, re.S | re.M)
    if not pad or not block:
        raise CheckError(f"{path} has no bump_pad or bumps setting")
    bumps = [(net, float(x), float(y)) for net, x, y in re.findall(r"\{(\w+)\s+([\d.]+)\s+([\d.]+)\}", block.group(1))]
    leftover = re.sub(r"\{\w+\s+[\d.]+\s+[\d.]+\}", "", block.group(1))
    if leftover.strip():
        raise CheckError(f"unparsed text in the bumps of {path}: {leftover.split()[0]}")
    return float(pad.group(1)), bumps


def read_macro_pins(path, macro, nets):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror or error}") from error
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise CheckError(f"{path} has no macro {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1), re.M)
    if not size:
        raise CheckError(f"{path} gives {macro} no SIZE")
    pins = {}
    for net in nets:
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", body.group(1), re.S | re.M)
        if not pin:
            raise CheckError(f"{path} has no pin {net} on {macro}")
        rects = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *(float(v) for v in words[1:5])))
        if not rects:
            raise CheckError(f"pin {net} of {macro} in {path} has no RECT")
        pins[net] = rects
    return (float(size.group(1)), float(size.group(2))), pins


def def_sections(path, nets, instance):
    """Units, via definitions, one component's statement and the named special nets, in one pass."""
    units = None
    section = None
    vias = {}
    components = []
    special = {}
    statement = []
    try:
        stream = open(path, encoding="utf-8")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror or error}") from error
    with stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif re.match(r"(VIAS|COMPONENTS|SPECIALNETS)\s", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if not statement and not line.lstrip().startswith("-"):
                continue
            wanted = nets if section == "SPECIALNETS" else (instance,) if section == "COMPONENTS" else None
            if wanted and not statement and line.split()[1] not in wanted:
                if not line.rstrip().endswith(";"):
                    for line in stream:
                        if line.rstrip().endswith(";"):
                            break
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                if section == "VIAS":
                    vias[name] = text
                elif section == "COMPONENTS":
                    components.append(text)
                else:
                    special[name] = text
    if units is None:
        raise CheckError(f"{path} has no UNITS line")
    return units, vias, components, special


def via_layers(name, text):
    """Bottom and top routing layers and the cut count of a DEF via."""
    rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
    if rule:
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", text)
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        return rule.group(1), rule.group(2), rule.group(3), cuts
    layers = re.findall(r"\+\s*RECT\s+(\S+)", text)
    cut = [layer for layer in layers if layer.startswith("V")]
    metal = sorted({layer for layer in layers if layer.startswith("M")})
    if not cut or len(metal) != 2 or len(set(cut)) != 1:
        raise CheckError(f"cannot read the layers of via {name}")
    return metal[0], cut[0], metal[1], len(cut)


def placement(components, instance, units):
    for text in components:
        words = text.split()
        if words[1] != instance:
            continue
        where = re.search(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not where:
            raise CheckError(f"{instance} is not placed")
        return words[2], int(where.group(1)) / units, int(where.group(2)) / units, where.group(3)
    raise CheckError(f"the layout has no component {instance}")


def special_wires(name, text, units):
    """Wires and vias of one special net: wires as (layer, x0, y0, x1, y1, width), vias as (name, x, y)."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    wires = []
    vias = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1

    def point(at, last):
        close = tokens.index(")", at)
        values = tokens[at + 1:close]
        if len(values) not in (2, 3):
            raise CheckError(f"unparsed point in {name}: {' '.join(tokens[at:close + 1])}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return (x, y), close + 1

    while index < len(tokens) and tokens[index] != ";":
        word = tokens[index]
        if word == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD") or word == "NEW":
            index += 3 if tokens[index + 1] == "SHIELD" else 2 if word == "+" else 1
            layer, width = tokens[index], int(tokens[index + 1])
            index += 2
            last = None
            while index < len(tokens):
                word = tokens[index]
                if word == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif word == "(":
                    here, index = point(index, last)
                    if last is not None:
                        if here[0] != last[0] and here[1] != last[1]:
                            raise CheckError(f"{name} has a diagonal wire on {layer} at {here}")
                        wires.append((layer, *last, *here, width))
                    last = here
                elif word == "MASK":
                    index += 2
                elif word in ("NEW", ";", "+"):
                    break
                else:
                    if last is None:
                        raise CheckError(f"{name} places via {word} before any point")
                    repeat = [(0, 0)]
                    if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                        count_x, count_y = int(tokens[index + 2]), int(tokens[index + 4])
                        step_x, step_y = int(tokens[index + 6]), int(tokens[index + 7])
                        repeat = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
                        index += 7
                    vias.extend((word, last[0] + dx, last[1] + dy) for dx, dy in repeat)
                    index += 1
        elif word == "+" and tokens[index + 1] == "RECT":
            (x0, y0), after = point(index + 3, None)
            (x1, y1), after = point(after, None)
            wires.append((tokens[index + 2], x0, y0, x1, y1, None))
            index = after
        elif word == "+" and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN"):
            index += 3
        else:
            raise CheckError(f"unparsed text in special net {name}: {' '.join(tokens[index:index + 6])}")

    return [(layer, x0 / units, y0 / units, x1 / units, y1 / units, None if width is None else width / units)
            for layer, x0, y0, x1, y1, width in wires], [(via, x / units, y / units) for via, x, y in vias]


# Network

class Shape:
    """A straight piece of metal with nodes along its axis."""

    def __init__(self, layer, x0, y0, x1, y1, label=None, vertical=None):
        self.layer = layer
        self.box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        if vertical is None:
            vertical = self.box[3] - self.box[1] > self.box[2] - self.box[0]
        self.vertical = vertical
        low, high = (self.box[1], self.box[3]) if self.vertical else (self.box[0], self.box[2])
        self.span = (low, high)
        self.width = self.box[2] - self.box[0] if self.vertical else self.box[3] - self.box[1]
        self.axis = (self.box[0] + self.box[2]) / 2 if self.vertical else (self.box[1] + self.box[3]) / 2
        self.label = label
        self.stops = {round(low, 4), round(high, 4)}

    def contains(self, x, y, margin=1e-6):
        return (self.box[0] - margin <= x <= self.box[2] + margin
                and self.box[1] - margin <= y <= self.box[3] + margin)

    def along(self, x, y):
        return round(y if self.vertical else x, 4)

    def place(self, position):
        return (self.axis, position) if self.vertical else (position, self.axis)


def clip(box, window):
    if window is None:
        return box
    low_x, low_y = max(box[0], window[0]), max(box[1], window[1])
    high_x, high_y = min(box[2], window[2]), min(box[3], window[3])
    return (low_x, low_y, high_x, high_y) if low_x < high_x and low_y < high_y else None


def wire_box(x0, y0, x1, y1, width):
    if width is None:
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    half = width / 2
    if x0 == x1:
        return (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    return (min(x0, x1), y0 - half, max(x0, x1), y0 + half)


def build(net, layout, macro, bumps, pad, step, reach=0.0):
    """Nodes, resistors, feeds and loads of one net, down to the macro's bars."""
    wires, vias, via_defs = layout["wires"][net], layout["vias"][net], layout["via_defs"]
    window = None
    if net == "VSS":
        west, south, east, north = macro["footprint"]
        window = (west, south, east, north + reach)
    shapes = []
    for layer, x0, y0, x1, y1, width in wires:
        if layer not in ROUTING:
            continue
        box = clip(wire_box(x0, y0, x1, y1, width), window)
        if box:
            # A clipped stub can be wider than long, so the axis comes from the wire
            shapes.append(Shape(layer, *box, vertical=x0 == x1 and y0 != y1 if width else None))
    if not shapes:
        raise CheckError(f"{net} has no wires on {', '.join(ROUTING)}" + (" over the macro" if window else ""))
    straps = len(shapes)
    bars = []
    for layer, *box, slice_index, order in macro["bars"][net]:
        bar = Shape(layer, *box, label=(slice_index, order))
        bar.stops.add(round((bar.span[0] + bar.span[1]) / 2, 4))
        shapes.append(bar)
        bars.append(bar)

    # Vias join the pieces of their two layers that hold them
    joints = []
    via_count = 0
    for name, x, y in vias:
        if window and not (window[0] <= x <= window[2] and window[1] <= y <= window[3]):
            continue
        if name not in via_defs:
            raise CheckError(f"{net} places via {name}, which the layout does not define")
        bottom, cut, top, cuts = via_layers(name, via_defs[name])
        if bottom not in ROUTING or top not in ROUTING:
            continue
        lower = [shape for shape in shapes if shape.layer == bottom and shape.contains(x, y)]
        upper = [shape for shape in shapes if shape.layer == top and shape.contains(x, y)]
        if not lower or not upper:
            raise CheckError(f"{net} via {name} at ({x:.3f}, {y:.3f}) has no {net} metal on "
                             f"{bottom if not lower else top}")
        for low in lower:
            for high in upper:
                low.stops.add(low.along(x, y))
                high.stops.add(high.along(x, y))
                joints.append((low, low.along(x, y), high, high.along(x, y), CUT[cut] / cuts))
        via_count += 1

    # Pieces of one layer that touch are joined where they meet
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            one, two = shapes[first], shapes[second]
            if one.layer != two.layer:
                continue
            meet = clip(one.box, (two.box[0] - 1e-6, two.box[1] - 1e-6, two.box[2] + 1e-6, two.box[3] + 1e-6))
            if meet is None:
                continue
            x, y = (meet[0] + meet[2]) / 2, (meet[1] + meet[3]) / 2
            one.stops.add(one.along(x, y))
            two.stops.add(two.along(x, y))
            joints.append((one, one.along(x, y), two, two.along(x, y), 0.0))

    # Bumps feed the M9 pieces of their own net that lie under the whole width of the pad
    half = pad / 2
    feeds = []
    fed_bumps = []
    for bump_net, bx, by in bumps:
        if bump_net != net:
            continue
        # VSS takes the bumps over the macro, and with a reach also those whose pads land north of it
        if window:
            over = window[0] <= bx <= window[2] and window[1] <= by <= window[3] - reach
            near = reach > 0 and window[0] <= bx <= window[2] and by - half < window[3]
            if not (over or near):
                continue
        landed = False
        for shape in shapes:
            if shape.layer != "M9" or shape.label is not None:
                continue
            across = abs(shape.axis - (bx if shape.vertical else by)) + shape.width / 2
            centre = by if shape.vertical else bx
            low, high = max(shape.span[0], centre - half), min(shape.span[1], centre + half)
            if across > half or low > high:
                continue
            shape.stops.update((round(low, 4), round(high, 4)))
            feeds.append((shape, low, high))
            landed = True
        if not landed:
            raise CheckError(f"the {net} bump at ({bx}, {by}) lands on no {net} strap on M9")
        fed_bumps.append((bx, by))
    if not fed_bumps:
        raise CheckError(f"no {net} bump" + (" over the macro" if window else "") + " in the bump map")

    # Nodes along every piece, at its stops and at most a step apart
    where = []
    resistors = []
    for shape in shapes:
        stops = sorted(shape.stops)
        points = [stops[0]]
        for position in stops[1:]:
            gap = position - points[-1]
            if gap < 1e-4:
                continue
            pieces = max(1, int(np.ceil(gap / step - 1e-9)))
            start = points[-1]
            points.extend(start + gap * k / pieces for k in range(1, pieces))
            points.append(position)
        shape.points = points
        shape.node = {}
        for position in points:
            shape.node[round(position, 4)] = len(where)
            where.append((shape, position))
        ohms = SHEET[shape.layer] / shape.width
        for left, right in zip(points, points[1:]):
            resistors.append((shape.node[round(left, 4)], shape.node[round(right, 4)], ohms * (right - left)))
    for one, at_one, two, at_two, ohms in joints:
        resistors.append((one.node[at_one], two.node[at_two], ohms))

    fed = set()
    for shape, low, high in feeds:
        fed.update(shape.node[round(p, 4)] for p in shape.points if low - 1e-4 <= p <= high + 1e-4)

    return {
        "net": net, "where": where, "resistors": resistors, "fed": fed, "bars": bars,
        "straps": straps, "vias": via_count, "bumps": fed_bumps,
    }


def bar_loads(model, amps_per_slice):
    """Each slice's current spread over its bars, and along each bar by length."""
    loads = np.zeros(len(model["where"]))
    slices = {}
    for bar in model["bars"]:
        slices.setdefault(bar.label[0], []).append(bar)
    for slice_index, bars in slices.items():
        for bar in bars:
            amps = amps_per_slice / len(bars)
            length = bar.points[-1] - bar.points[0]
            for left, right in zip(bar.points, bar.points[1:]):
                share = amps * (right - left) / length / 2
                loads[bar.node[round(left, 4)]] += share
                loads[bar.node[round(right, 4)]] += share
    return loads


def solve(model, loads, merged=()):
    """Drop at every node with the feeds held at the supply; merged nodes act as one."""
    count = len(model["where"])
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for node in merged[1:]:
        parent[root(node)] = root(merged[0])
    shorted = [(a, b) for a, b, ohms in model["resistors"] if ohms == 0.0]
    for a, b in shorted:
        parent[root(a)] = root(b)
    groups = [root(node) for node in range(count)]

    # Islands: every loaded node must reach a feed
    island = list(range(count))

    def top(node):
        while island[node] != node:
            island[node] = island[island[node]]
            node = island[node]
        return node

    for a, b, _ in model["resistors"]:
        island[top(groups[a])] = top(groups[b])
    for node in merged[1:]:
        island[top(groups[node])] = top(groups[merged[0]])
    fed_islands = {top(groups[node]) for node in model["fed"]}
    for node in range(count):
        if loads[node] > 0 and top(groups[node]) not in fed_islands:
            shape, position = model["where"][node]
            x, y = shape.place(position)
            raise CheckError(f"{model['net']} slice {shape.label[0]} bar {shape.label[1]} is isolated: "
                             f"no path from ({x:.3f}, {y:.3f}) to a fed strap")

    fed_groups = {groups[node] for node in model["fed"]}
    free = sorted({groups[node] for node in range(count)
                   if groups[node] not in fed_groups and top(groups[node]) in fed_islands})
    column = {group: index for index, group in enumerate(free)}
    matrix = np.zeros((len(free), len(free)))
    current = np.zeros(len(free))
    for a, b, ohms in model["resistors"]:
        if ohms == 0.0:
            continue
        a, b = groups[a], groups[b]
        if a == b:
            continue
        siemens = 1.0 / ohms
        for one, other in ((a, b), (b, a)):
            if one in column:
                matrix[column[one], column[one]] += siemens
                if other in column:
                    matrix[column[one], column[other]] -= siemens
    for node in range(count):
        if groups[node] in column:
            current[column[groups[node]]] += loads[node]
    try:
        drop = np.linalg.solve(matrix, current)
    except np.linalg.LinAlgError as error:
        raise CheckError(f"the {model['net']} network is singular: {error}") from error
    residual = np.max(np.abs(matrix @ drop - current)) if len(free) else 0.0
    if not np.all(np.isfinite(drop)) or residual > 1e-9 * max(1.0, np.max(np.abs(current))):
        raise CheckError(f"the {model['net']} network did not solve (residual {residual:.3g} A)")
    volts = np.zeros(count)
    for node in range(count):
        if groups[node] in column:
            volts[node] = drop[column[groups[node]]]
    return volts


def worst_per_slice(model, volts):
    rows = {}
    for bar in model["bars"]:
        for position in bar.points:
            node = bar.node[round(position, 4)]
            slice_index, order = bar.label
            if slice_index not in rows or volts[node] > rows[slice_index][0]:
                rows[slice_index] = (volts[node], order, *bar.place(position))
    return rows


def macro_bars(size, pins, origin_x, origin_y, orientation):
    width, height = size
    flips = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}
    if orientation not in flips:
        raise CheckError(f"the macro's orientation {orientation} is not handled")
    mirror_x, mirror_y = flips[orientation]
    bars = {}
    for net, rects in pins.items():
        placed = []
        for layer, x0, y0, x1, y1 in rects:
            if layer not in ROUTING:
                raise CheckError(f"{net} bar on {layer}, which the network does not model")
            slice_index = int((x0 + x1) / 2 // (width / SLICES))
            if mirror_x:
                x0, x1 = width - x1, width - x0
            if mirror_y:
                y0, y1 = height - y1, height - y0
            placed.append((layer, origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1, slice_index))
        # Bars are numbered from south to north within each slice
        placed.sort(key=lambda bar: (bar[5], bar[2]))
        numbered = []
        for bar in placed:
            order = sum(1 for other in numbered if other[5] == bar[5])
            numbered.append((*bar, order))
        bars[net] = numbered
    return bars, (origin_x, origin_y, origin_x + width, origin_y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/xtc_cluster/final.def")
    parser.add_argument("--lef", default="views/rx_macro.lef")
    parser.add_argument("--settings", default="flow/xtc_cluster.settings.tcl")
    parser.add_argument("--instance", default="u_rx")
    parser.add_argument("--report", default="build/xtc_cluster/reports/vdda_bars.txt")
    parser.add_argument("--step", type=float, default=1.0, help="largest node spacing along a wire, um")
    parser.add_argument("--vss-reach", type=float, default=0.0,
                        help="VSS wires taken this far north of the macro, um, with the bumps whose pads reach them")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    status = 0
    try:
        pad, bumps = read_bumps(args.settings)
        units, via_defs, components, special = def_sections(args.def_file, ("VDDA", "VSS"), args.instance)
        master, origin_x, origin_y, orientation = placement(components, args.instance, units)
        size, pins = read_macro_pins(args.lef, master, ("VDDA", "VSS"))
        bars, footprint = macro_bars(size, pins, origin_x, origin_y, orientation)
        layout = {"wires": {}, "vias": {}, "via_defs": via_defs}
        for net in ("VDDA", "VSS"):
            if net not in special:
                raise CheckError(f"{args.def_file} has no special net {net}")
            layout["wires"][net], layout["vias"][net] = special_wires(net, special[net], units)
        macro = {"bars": bars, "footprint": footprint}

        slice_amps = MACRO_MW / 1000 / SUPPLY / SLICES
        say(f"Receive macro {args.instance} ({master}, {orientation} at {origin_x:.3f} {origin_y:.3f}) in {args.def_file}")
        say(f"Bars from {args.lef}, bumps from {args.settings}")
        say(f"Load: {MACRO_MW:.1f} mW at {SUPPLY:.2f} V, {SLICES} slices of {slice_amps * 1000:.2f} mA, "
            f"each spread evenly along its own bars; limit {LIMIT_PCT:.1f}% on each net")
        say("Sheet (ohm/sq): " + ", ".join(f"{k} {v}" for k, v in SHEET.items())
            + "; cut (ohm): " + ", ".join(f"{k} {v}" for k, v in CUT.items()))
        say()
        figures = {}
        for net in ("VDDA", "VSS"):
            model = build(net, layout, macro, bumps, pad, args.step, args.vss_reach)
            per_bar = solve(model, bar_loads(model, slice_amps))
            centres = [bar.node[round((bar.span[0] + bar.span[1]) / 2, 4)] for bar in model["bars"]]
            whole = np.zeros(len(model["where"]))
            whole[centres[0]] = slice_amps * SLICES
            joined = solve(model, whole, merged=centres)[centres[0]]
            rows = worst_per_slice(model, per_bar)

            scope = "whole net"
            if net == "VSS":
                scope = f"over the macro and {args.vss_reach:g} um north" if args.vss_reach else "over the macro"
            say(f"{net} ({scope}): {model['straps']} wires, {len(model['bars'])} bars, {model['vias']} vias, "
                f"{len(model['fed'])} fed nodes under {len(model['bumps'])} bumps, {len(model['where'])} nodes")
            say(f"{'slice':>5} {'drop mV':>8} {'drop %':>7} {'bar':>4} {'x um':>9} {'y um':>8}")
            for slice_index in sorted(rows):
                volts, order, x, y = rows[slice_index]
                say(f"{slice_index:>5} {volts * 1000:8.2f} {100 * volts / SUPPLY:7.2f} {order:>4} {x:9.3f} {y:8.3f}")
            worst = max(row[0] for row in rows.values())
            worst_slice = min(key for key, row in rows.items() if row[0] > worst - 1e-9)
            say(f"joined node (whole {MACRO_MW:.0f} mW at one node joined to the {len(centres)} bar centres): "
                f"{joined * 1000:.2f} mV, {100 * joined / SUPPLY:.2f}%; per-bar worst / joined = {worst / joined:.2f}")
            say()
            figures[net] = (100 * worst / SUPPLY, worst_slice)

        beyond = f"more than {args.vss_reach:g} um north of the macro" if args.vss_reach else "beyond the macro's outline"
        say(f"Left out: the digital current on VSS, which sign-off's ir figure for VSS covers, and the VSS wires {beyond}")
        say("with their bumps. The bars are the macro abstract's, so these figures are estimates.")
        verdict = ", ".join(f"{net} {pct:.2f}% at slice {where}" for net, (pct, where) in figures.items())
        if any(pct > LIMIT_PCT for pct, _ in figures.values()):
            say(f"VDDA BARS FAIL: {verdict} (limit {LIMIT_PCT:.1f}%)")
            status = 1
        else:
            say(f"VDDA BARS PASS: {verdict} (limit {LIMIT_PCT:.1f}%)")
    except (CheckError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        say(f"VDDA BARS FAIL: {type(error).__name__ + ': ' if not isinstance(error, CheckError) else ''}{error}")
        status = 1

    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
