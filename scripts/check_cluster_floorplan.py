#!/usr/bin/env python3
"""Holds the placed cluster and its layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

STRIP_PORTS = {
    "west": r"ring_in_data\[\d+\]|ring_in_valid|ring_clk|ring_rst_n|rx_refclk|scan_clk|rst_n|test_mode|scan_en",
    "east": r"ring_out_data\[\d+\]|ring_out_valid",
    "north": r"pcs_data\[\d+\]|pcs_valid\[\d+\]|scan_out\[\d+\]",
}
SUPPLY_NETS = {"VDD", "VSS", "VDDA"}
BUMP_REACH = 8.0
LENGTH_TOLERANCE = 0.002


class CheckError(Exception):
    """An input that cannot be read or lacks what the check needs."""


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from error


def read_settings(path):
    settings = {}
    name, value, depth = None, "", 0
    for line in read_text(path).splitlines():
        if name is None:
            match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
            if not match:
                continue
            name, value = match.group(1), match.group(2)
        else:
            value += "\n" + line
        depth = value.count("{") - value.count("}")
        if depth == 0:
            value = value.strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[name] = value.strip()
            name, value = None, ""
    needed = [
        "channel_limit", "macro_halo", "min_routing_layer", "max_routing_layer", "memory_order",
        "memory_groups", "place_density", "scan_chains", "scan_first_chain", "synchronizer_first_stage",
        "bumps", "spare_prefix",
    ]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise CheckError(f"{path} sets no {', '.join(missing)}")
    return settings


def read_lef(paths):
    """Size and pin rectangles of each macro."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", pin_body)
                if rect:
                    pins[pin] = tuple(float(value) for value in rect.groups())
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = {"die": tuple(int(value) / scale for value in die.groups())}

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    design["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s+- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        layer = re.search(r"\+ LAYER (\S+)", match.group(3))
        if place:
            pins[match.group(1)] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    design["pins"] = pins

    nets = {}
    for match in re.finditer(r"^\s+- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(2)))
        nets[match.group(1)] = {"connections": connections, "layers": layers}
    design["nets"] = nets

    straps = []
    for match in re.finditer(r"^\s+- (\S+)(.*?);", section(text, "SPECIALNETS"), re.M | re.S):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M\d) (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", match.group(2)):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            x_low, x_high = sorted((int(x1), int(x2)))
            y_low, y_high = sorted((int(y1), int(y2)))
            if x_low == x_high:
                box = (x_low - half, y_low, x_high + half, y_high)
            else:
                box = (x_low, y_low - half, x_high, y_high + half)
            straps.append((match.group(1), layer, tuple(value / scale for value in box)))
    design["straps"] = straps
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {what}: {detail}")
        if not passed:
            self.failures += 1


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def pin_centre_x(component, macros, pin):
    x_low, _, x_high, _ = macros[component["master"]]["pins"][pin]
    width = macros[component["master"]]["size"][0]
    centre = (x_low + x_high) / 2
    if component["orient"] in ("FN", "MY", "S", "R180"):
        centre = width - centre
    return component["at"][0] + centre


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the cluster")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the receive macro, lane and memory")
    parser.add_argument("--settings", required=True, help="the cluster's layout settings")
    parser.add_argument("--chains", required=True, help="scan chain list written by the placement stage")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        macros = read_lef(args.lef)
        design = read_def(args.def_path)
        chains_text = read_text(args.chains)
    except CheckError as error:
        print(f"FAIL  inputs: {error}")
        return 1

    report = Report()
    components = design["components"]
    die = design["die"]
    missing = [name for name in ("rx_macro", "xtc_lane", "fakeregfile_64x64") if name not in macros]
    if missing:
        print(f"FAIL  inputs: no LEF for {', '.join(missing)}")
        return 1

    # Receive macro
    receiver = components.get("u_rx")
    receiver_box = box_of(receiver, macros)
    centre_offset = (receiver_box[0] + receiver_box[2]) / 2 - (die[0] + die[2]) / 2
    report.check(receiver_box[1] == die[1] and abs(centre_offset) <= 0.24 and receiver["orient"] == "N",
                 "receive macro", f"at {receiver['at']}, {centre_offset:+.3f} um from the die's centre line")

    # Lanes and channels
    lanes = sorted((name for name, item in components.items() if item["master"] == "xtc_lane"),
                   key=lambda name: components[name]["at"][0])
    lane_boxes = [box_of(components[name], macros) for name in lanes]
    report.check(len(lanes) == 4, "lanes", f"{len(lanes)} placed")
    bits = sum(1 for pin in macros["xtc_lane"]["pins"] if pin.startswith("rx_data["))
    worst = 0.0
    for index, name in enumerate(lanes):
        lane = int(name.replace("u_lane", ""))
        for bit in range(bits):
            lane_x = pin_centre_x(components[name], macros, f"rx_data[{bit}]")
            macro_x = pin_centre_x(receiver, macros, f"smp_data[{lane * bits + bit}]")
            worst = max(worst, abs(lane_x - macro_x))
        worst = max(worst, abs(pin_centre_x(components[name], macros, "rx_valid")
                               - pin_centre_x(receiver, macros, f"smp_valid[{lane}]")))
    report.check(worst <= LENGTH_TOLERANCE, "sample pins", f"lane pins stand over the macro's within {worst:.3f} um")
    halo = float(settings["macro_halo"])
    low = min(box[1] for box in lane_boxes)
    report.check(low - receiver_box[3] >= halo - LENGTH_TOLERANCE and len({box[1] for box in lane_boxes}) == 1,
                 "lane row", f"south edges at {low:.3f} um, {low - receiver_box[3]:.3f} um over the macro")
    channels = [east[0] - west[2] for west, east in zip(lane_boxes, lane_boxes[1:])]
    limit = float(settings["channel_limit"])
    report.check(all(0 < channel <= limit for channel in channels), "channels",
                 ", ".join(f"{channel:.3f}" for channel in channels) + f" um, limit {limit}")
    lanes_top = max(box[3] for box in lane_boxes)

    # Memories
    memories = sorted((name for name, item in components.items() if item["master"] == "fakeregfile_64x64"),
                      key=lambda name: components[name]["at"][0])
    order = settings["memory_order"].split()
    groups = [int(size) for size in settings["memory_groups"].split()]
    expected = [orient for size in groups for orient in ("N", "FN")[:size]]
    named = [next((prefix for prefix in order if name.startswith(prefix)), None) for name in memories]
    orients = [components[name]["orient"] for name in memories]
    core_top = max(row[1] for row in design["rows"]) + 0.27
    tops = {round(box_of(components[name], macros)[3], 3) for name in memories}
    report.check(named == order and orients == expected, "memory order",
                 f"{len(memories)} memories west to east, orientations {' '.join(orients)}")
    report.check(len(tops) == 1 and core_top - max(tops) < 0.3, "memory row",
                 f"north edges at {sorted(tops)} um, core rows end at {core_top:.3f} um")
    boxes = [box_of(components[name], macros) for name in memories]
    facing = []
    for index, (box, orient) in enumerate(zip(boxes, orients)):
        if orient == "N" and index > 0:
            facing.append(box[0] - boxes[index - 1][2])
        elif orient == "FN" and index + 1 < len(boxes):
            facing.append(boxes[index + 1][0] - box[2])
    report.check(all(gap > 5.0 for gap in facing), "memory pins",
                 f"each pin edge faces at least {min(facing):.2f} um of logic")

    # Cells
    rx_keepout = (receiver_box[0] - halo, receiver_box[1], receiver_box[2] + halo, receiver_box[3] + halo)
    blocks = {"xtc_lane", "rx_macro", "fakeregfile_64x64"}
    clock_net = next((net for net, item in design["nets"].items() if ("u_rx", "clk_out") in item["connections"]), None)
    clock_cells = {cell for cell, _ in design["nets"].get(clock_net, {"connections": []})["connections"]}
    # The clock mux's own select logic stands with it: a cell whose output feeds nothing else
    for item in design["nets"].values():
        drivers = [cell for cell, pin in item["connections"] if pin == "Y"]
        loads = [cell for cell, pin in item["connections"] if pin != "Y"]
        if len(drivers) == 1 and loads and all(cell in clock_cells and cell != "u_rx" for cell in loads):
            clock_cells.add(drivers[0])
    in_keepout, in_lanes, below = [], [], []
    for name, item in components.items():
        if item["master"] in blocks or item["at"] is None:
            continue
        x, y = item["at"]
        box = (x, y, x + 0.1, y + 0.27)
        if overlaps(box, rx_keepout):
            in_keepout.append(name)
        if any(overlaps(box, lane) for lane in lane_boxes):
            in_lanes.append(name)
        if y < lanes_top and not item["master"].startswith(("BUFx", "TAPCELL")) and name not in clock_cells:
            below.append(name)
    report.check(not in_keepout, "macro halo", f"{len(in_keepout)} cells within {halo} um of the receive macro")
    report.check(not in_lanes, "lane keep-out", f"{len(in_lanes)} cells over the lanes")
    report.check(not below, "strip", f"{len(below)} cells other than buffers and the clock mux with its select below the strip"
                 + (f" ({', '.join(below[:5])})" if below else ""))

    strip_rows = sum((row[2] - row[0]) * 0.27 for row in design["rows"] if row[1] >= lanes_top)
    strip_cells = 0.0
    for name, item in components.items():
        master = item["master"]
        if master in blocks or master.startswith("TAPCELL") or item["at"] is None or item["at"][1] < lanes_top:
            continue
        size = macros.get(master, {}).get("size")
        if size:
            strip_cells += size[0] * size[1]
    density = float(settings["place_density"])
    if strip_cells:
        report.check(strip_cells / strip_rows <= density, "strip utilization",
                     f"{100 * strip_cells / strip_rows:.1f}% of the strip's rows, target {100 * density:.0f}%")

    # Pins
    wrong = []
    for port, (layer, x, y) in design["pins"].items():
        if port in SUPPLY_NETS:
            continue
        edge = "south" if y <= die[1] + 0.5 else "north" if y >= die[3] - 0.5 else "west" if x <= die[0] + 0.5 else "east"
        for side, pattern in STRIP_PORTS.items():
            if re.fullmatch(pattern, port) and edge != side:
                wrong.append(f"{port} on the {edge} edge")
        match = re.fullmatch(r"pcs_data\[(\d+)\]|pcs_valid\[(\d+)\]", port)
        if match:
            lane = int(match.group(1)) // 48 if match.group(1) else int(match.group(2))
            lane_box = lane_boxes[lane]
            if not lane_box[0] <= x <= lane_box[2]:
                wrong.append(f"{port} at x = {x:.3f}, off lane {lane}")
        if re.fullmatch(r"scan_in\[\d+\]", port) and edge == "south":
            wrong.append(f"{port} on the south edge")
    report.check(not wrong, "pin sides", "; ".join(wrong[:6]) if wrong else f"{len(design['pins'])} pins")

    # Routing layers
    def level(layer):
        return int(layer[1:])
    top_signal = level(settings["max_routing_layer"])
    high = [net for net, item in design["nets"].items()
            if net not in SUPPLY_NETS and any(level(layer) > top_signal for layer in item["layers"])]
    report.check(settings["min_routing_layer"] == "M2" and settings["max_routing_layer"] == "M7" and not high,
                 "routing layers", f"signals on {settings['min_routing_layer']} to {settings['max_routing_layer']}, "
                 f"{len(high)} nets above")
    supply_high = {net for net, layer, _ in design["straps"] if level(layer) >= 8}
    report.check(supply_high <= SUPPLY_NETS, "power layers", f"M8 and M9 carry {', '.join(sorted(supply_high))}")
    analog = [box for net, _, box in design["straps"] if net == "VDDA"]
    stray = [box for box in analog if box[0] < receiver_box[0] - 0.01 or box[2] > receiver_box[2] + 0.01
             or box[3] > receiver_box[3] + 0.01]
    over = [box for net, layer, box in design["straps"]
            if net == "VDD" and level(layer) >= 8 and overlaps(box, receiver_box)]
    report.check(analog and not stray and not over, "VDDA",
                 f"{len(analog)} shapes, {len(stray)} beyond the macro, {len(over)} VDD mesh shapes over it")

    # Bumps
    bumps = re.findall(r"\{(\w+)\s+([\d.]+)\s+([\d.]+)\}", settings["bumps"])
    unfed = []
    for net, x, y in bumps:
        x, y = float(x), float(y)
        feeds = [box for strap_net, layer, box in design["straps"]
                 if strap_net == net and layer == "M9" and box[1] <= y <= box[3] and abs((box[0] + box[2]) / 2 - x) <= BUMP_REACH]
        if not feeds or not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            unfed.append(f"{net} at {x} {y}")
    analog_bumps = [(float(x), float(y)) for net, x, y in bumps if net == "VDDA"]
    over_macro = all(receiver_box[0] <= x <= receiver_box[2] and receiver_box[1] <= y <= receiver_box[3]
                     for x, y in analog_bumps)
    report.check(not unfed and len(analog_bumps) == 4 and over_macro, "bumps", f"{len(bumps)} bumps, {len(analog_bumps)} VDDA over the macro"
                 + (f"; no strap under {', '.join(unfed)}" if unfed else ""))

    # Scan chains
    first = int(settings["scan_first_chain"])
    count = int(settings["scan_chains"])
    listed = {int(number): int(length) for number, length in re.findall(r"^chain (\d+) (\d+) ", chains_text, re.M)}
    flops = sum(1 for name, item in components.items() if item["master"].startswith("SDF")
                and not name.startswith(settings["spare_prefix"]))
    tails = re.findall(r"^chain \d+ .*?\n((?:  .*\n)*)", chains_text, re.M)
    ends = [block.strip().splitlines()[-1].split()[0].replace("\\", "") for block in tails if block.strip()]
    bad_ends = [end for end in ends if fnmatch.fnmatchcase(end, settings["synchronizer_first_stage"])]
    heads_ok = True
    for block in tails:
        edges = [line.split()[1][3] for line in block.strip().splitlines()]
        if "L" in edges and edges[:edges.count("L")] != ["L"] * edges.count("L"):
            heads_ok = False
    report.check(sorted(listed) == list(range(first, first + count)) and sum(listed.values()) == flops
                 and all(listed.values()) and not bad_ends and heads_ok, "scan chains",
                 f"{len(listed)} chains from scan_in[{first}], {sum(listed.values())} of {flops} flops")

    print("floorplan check " + ("passed" if report.failures == 0 else f"failed: {report.failures} checks"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
