#!/usr/bin/env python3
"""Holds the placed lane and the layout settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# Pin edges of the lane, by port name
PIN_EDGES = [
    ("south", r"rx_data\[\d+\]|rx_valid|clk|rst_n|scan_en|test_mode|scan_in\[\d+\]"),
    ("north", r"dec_data\[\d+\]|dec_valid|err_sign\[\d+\]|err_valid|agg_data\[\d+\]|agg_valid\[\d+\]|scan_out\[\d+\]"),
    ("west", r"ring_in_data\[\d+\]|ring_in_valid|ring_clk|ring_rst_n"),
    ("east", r"ring_out_data\[\d+\]|ring_out_valid"),
]
SUPPLY_PINS = {"VDD", "VSS"}
SAMPLE_PIN = re.compile(r"rx_data\[(\d+)\]$")
UTILIZATION_TOLERANCE = 0.02
RESERVED_TOLERANCE = 0.02
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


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
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").strip()
    needed = [
        "core_utilization", "core_margin", "macro_halo", "sample_pin_pitch",
        "pin_layer_horizontal_edges", "pin_layer_vertical_edges", "max_routing_layer",
        "reserved_layer", "reserved_period", "reserved_band", "scan_chains",
        "synchronizer_first_stage", "spare_prefix",
    ]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise CheckError(f"{path} sets no {', '.join(missing)}")
    return settings


def read_lef_macros(paths):
    """Size of each macro, and for blocks the bounding box of their signal pins."""
    macros = {}
    for path in paths:
        name = None
        pin_use = "SIGNAL"
        in_pin = False
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "pins": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not in_pin:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                in_pin = True
                pin_use = "SIGNAL"
            elif words[0] == "USE" and in_pin:
                pin_use = words[1]
            elif words[0] == "RECT" and in_pin and pin_use == "SIGNAL":
                macros[name]["pins"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and in_pin and words[1] != name:
                in_pin = False
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not macros:
        raise CheckError("no macro found in the LEF files")
    return macros


def statements(section):
    """Statements of a DEF section, each as a list of words, without the leading '-'."""
    result = []
    for chunk in section.split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            result.append(words[1:])
    return result


def def_section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups())}

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + max(count_x - 1, 0) * step_x) / scale, (y + max(count_y - 1, 0) * step_y) / scale))
    if not rows:
        raise CheckError(f"{path} has no rows")
    design["rows"] = rows

    components = {}
    for words in statements(def_section(text, "COMPONENTS", path)):
        component = {"master": words[1], "status": None, "at": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = tuple(int(value) / scale for value in words[index + 1:index + 5])
        components[words[0]] = component
    design["components"] = components

    pins = {}
    for words in statements(def_section(text, "PINS", path)):
        pin = {"layer": None, "layers": set(), "at": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins.setdefault(words[0], []).append(pin)
    design["pins"] = pins

    nets = {}
    for words in statements(def_section(text, "NETS", path)):
        connections = []
        layers = set()
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
            elif word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                layers.add(words[index + 1])
        nets[words[0]] = {"connections": connections, "layers": layers}
    design["nets"] = nets

    special_layers = set()
    straps = []
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+|Pad) ", special.group(1)))
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                                 special.group(1)):
            layer, width, x1, y1, x2, y2 = match.groups()
            if y2 in ("*", y1):
                half = int(width) / 2
                straps.append((layer, (int(y1) - half) / scale, (int(y1) + half) / scale))
    design["special_layers"] = special_layers
    design["straps"] = straps

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append((match.group(1), *(int(value) / scale for value in match.groups()[1:])))
    design["blockages"] = blockages
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {what}: {detail}")
        if not passed:
            self.failures += 1


def cell_area(design, macros, report_missing=True):
    total = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            if report_missing:
                raise CheckError(f"no LEF size for {component['master']} of {name}")
            continue
        total += master["size"][0] * master["size"][1]
    return total


def core_box(design, margin):
    llx, lly, urx, ury = design["die"]
    return (llx + margin, lly + margin, urx - margin, ury - margin)


def check_utilization(report, label, design, macros, settings, judged):
    core = core_box(design, float(settings["core_margin"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area(design, macros) / core_area
    target = float(settings["core_utilization"])
    if judged:
        report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE, f"utilization at {label}",
                     f"{100 * utilization:.1f}% against {100 * target:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f}")
    else:
        print(f"INFO  utilization at {label}: {100 * utilization:.1f}%")


def check_core(report, design, settings):
    core = core_box(design, float(settings["core_margin"]))
    rows = design["rows"]
    low_x = min(row[0] for row in rows)
    low_y = min(row[1] for row in rows)
    report.check(abs(low_x - core[0]) < 0.01 and abs(low_y - core[1]) < 0.01, "core origin",
                 f"rows start at ({low_x:.3f}, {low_y:.3f}), core at ({core[0]:.3f}, {core[1]:.3f})")


def pin_side_of_macro(master, orient):
    """Side of the placed macro that holds its signal pins."""
    width, height = master["size"]
    pins = master["pins"]
    if not pins:
        return None
    center_x = sum((pin[0] + pin[2]) / 2 for pin in pins) / len(pins)
    center_y = sum((pin[1] + pin[3]) / 2 for pin in pins) / len(pins)
    flip_x = orient in ("FN", "S")
    flip_y = orient in ("FS", "S")
    if orient not in ("N", "FN", "S", "FS"):
        return None
    if flip_x:
        center_x = width - center_x
    if flip_y:
        center_y = height - center_y
    distances = {"west": center_x, "east": width - center_x, "south": center_y, "north": height - center_y}
    return min(distances, key=distances.get)


def check_memories(report, design, macros, settings):
    core = core_box(design, float(settings["core_margin"]))
    halo = float(settings["macro_halo"])
    blocks = {name: component for name, component in design["components"].items()
              if macros.get(component["master"], {}).get("class") == "BLOCK"}
    report.check(len(blocks) > 0, "memories", f"{len(blocks)} placed")
    core_middle = (core[0] + core[2]) / 2
    sides = {"west": 0, "east": 0}
    for name, component in sorted(blocks.items()):
        master = macros[component["master"]]
        if component["at"] is None or component["status"] not in ("FIXED", "PLACED"):
            report.check(False, f"memory {name}", "not placed")
            continue
        width, height = master["size"]
        llx, lly = component["at"]
        urx = llx + width
        side = "west" if llx + width / 2 < core_middle else "east"
        sides[side] += 1
        flush = abs(llx - core[0]) < 0.001 if side == "west" else abs(urx - core[2]) < 0.001
        report.check(flush, f"memory {name} flush", f"{side} core edge, x {llx:.3f} to {urx:.3f}")
        facing = pin_side_of_macro(master, component["orient"])
        wanted = "east" if side == "west" else "west"
        report.check(facing == wanted, f"memory {name} orientation",
                     f"{component['orient']}, pins face {facing}, toward the datapath is {wanted}")
        report.check(component["halo"] is not None and min(component["halo"]) >= halo - 0.001,
                     f"memory {name} halo", f"{component['halo']}, at least {halo} um")
        report.check(lly >= core[1] - 0.001 and lly + height <= core[3] + 0.001,
                     f"memory {name} inside the core", f"y {lly:.3f} to {lly + height:.3f}")
    report.check(0 <= sides["west"] - sides["east"] <= 1, "memories by side",
                 f"{sides['west']} west, {sides['east']} east, half a side expected")


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, settings):
    die = design["die"]
    horizontal_layer = settings["pin_layer_horizontal_edges"]
    vertical_layer = settings["pin_layer_vertical_edges"]
    wrong = []
    unmatched = []
    counted = 0
    for name, shapes in sorted(design["pins"].items()):
        if name in SUPPLY_PINS:
            continue
        expected = next((edge for edge, pattern in PIN_EDGES if re.fullmatch(pattern, name)), None)
        if expected is None:
            unmatched.append(name)
            continue
        for shape in shapes:
            if shape["at"] is None:
                wrong.append(f"{name} unplaced")
                continue
            edge = edge_of(shape["at"], die)
            layer = horizontal_layer if edge in ("south", "north") else vertical_layer
            if edge != expected or shape["layer"] != layer:
                wrong.append(f"{name} on {edge} {shape['layer']}")
            counted += 1
    report.check(not wrong, "pin sides", f"{counted} pins, " + (", ".join(wrong[:6]) if wrong else "each on its edge and layer"))
    report.check(not unmatched, "pin names", ", ".join(unmatched[:6]) if unmatched else "every port has an edge")

    samples = []
    for name, shapes in design["pins"].items():
        match = SAMPLE_PIN.match(name)
        if match and shapes and shapes[0]["at"]:
            samples.append((int(match.group(1)), shapes[0]["at"][0]))
    valid = design["pins"].get("rx_valid")
    if len(samples) != 192 or not valid or valid[0]["at"] is None:
        report.check(False, "sample pins", f"{len(samples)} rx_data pins placed, 192 and rx_valid expected")
        return
    samples.sort()
    positions = [x for _, x in samples] + [valid[0]["at"][0]]
    pitch = float(settings["sample_pin_pitch"])
    steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
    report.check(all(abs(step - pitch) < 0.001 for step in steps), "sample pin order",
                 f"bits rise west to east at {min(steps):.3f} to {max(steps):.3f} um, {pitch} expected")
    middle = (positions[0] + positions[-1]) / 2
    die_middle = (die[0] + die[2]) / 2
    report.check(abs(middle - die_middle) <= pitch, "sample pin group",
                 f"centered at {middle:.3f} um, die middle {die_middle:.3f} um")


def check_routing_layers(report, design, settings):
    limit = settings["max_routing_layer"]
    report.check(limit == "M6", "routing layer limit", f"settings route up to {limit}, M6 expected")
    allowed = set(LAYER_ORDER[:LAYER_ORDER.index(limit) + 1]) if limit in LAYER_ORDER else set()
    above = set()
    for net in design["nets"].values():
        above |= net["layers"] - allowed
    above |= design["special_layers"] - allowed
    for name, shapes in design["pins"].items():
        above |= {layer for shape in shapes for layer in shape["layers"] if layer not in allowed}
    report.check(not above, "layers in use", f"nothing above {limit}" if not above else f"shapes on {sorted(above)}")
    supply_layers = {layer for name in SUPPLY_PINS for shape in design["pins"].get(name, []) for layer in shape["layers"]}
    report.check(supply_layers == {"M6"}, "supply pins", f"on {sorted(supply_layers) or 'no layer'}, M6 expected")


def check_reserved(report, design, settings):
    layer = settings["reserved_layer"]
    period = float(settings["reserved_period"])
    die = design["die"]
    bands = sorted((block[2], block[4]) for block in design["blockages"] if block[0] == layer)
    full_width = all(abs(block[1] - die[0]) < 0.001 and abs(block[3] - die[2]) < 0.001
                     for block in design["blockages"] if block[0] == layer)
    if not bands:
        report.check(False, f"{layer} reserved share", "no routing blockage on the layer")
        return
    merged = []
    for low, high in bands:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    share = sum(high - low for low, high in merged) / (die[3] - die[1])
    report.check(abs(share - 1 / 3) <= RESERVED_TOLERANCE, f"{layer} reserved share",
                 f"{100 * share:.1f}% of the height in {len(merged)} bands, a third expected")
    gaps = [merged[0][0] - die[1]] + [later[0] - earlier[1] for earlier, later in zip(merged, merged[1:])]
    gaps.append(die[3] - merged[-1][1])
    report.check(max(gaps) <= period and full_width, f"{layer} bands over the whole lane",
                 f"largest gap {max(gaps):.2f} um against a period of {period} um, full width {full_width}")
    crossing = [(low, high) for strap_layer, low, high in design["straps"] if strap_layer == layer
                and any(low < band_high and high > band_low for band_low, band_high in merged)]
    report.check(not crossing, f"{layer} supply straps clear of the bands",
                 f"{len([strap for strap in design['straps'] if strap[0] == layer])} straps" +
                 (f", {len(crossing)} inside a band, first at {crossing[0][0]:.3f} um" if crossing else ", none inside a band"))


def check_scan(report, design, settings):
    components = design["components"]
    nets = design["nets"]
    plain = sorted(name for name, component in components.items() if re.match(r"DFF|DHL|DLL", component["master"]))
    # Spare flops stay off the chains.
    flops = {name for name, component in components.items() if re.match(r"SDF[HL]x", component["master"])
             and not name.startswith(settings["spare_prefix"])}
    report.check(not plain and flops, "scan flops",
                 f"{len(flops)} scan flops" + (f", plain: {', '.join(plain[:4])}" if plain else ", no plain flop or latch"))

    # Net of every pin, and the loads of every net
    net_of = {}
    for net_name, net in nets.items():
        for owner, pin in net["connections"]:
            net_of[(owner, pin)] = net_name

    def follow(net_name, seen):
        """Scan inputs and output ports that a net reaches, through buffers and inverters."""
        found = []
        for owner, pin in nets[net_name]["connections"]:
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = components.get(owner, {}).get("master", "")
            if owner in flops and pin == "SI":
                found.append((owner, pin))
            elif re.match(r"(CK)?(BUF|INV)|HB", master) and pin == "A" and owner not in seen:
                seen.add(owner)
                output = net_of.get((owner, "Y"))
                if output:
                    found.extend(follow(output, seen))
        return found

    chain_count = int(settings["scan_chains"])
    first_stage = settings["synchronizer_first_stage"].replace("\\", "")
    visited = set()
    chains = []
    problems = []
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        if port not in nets:
            problems.append(f"{port} has no net")
            continue
        order = []
        targets = follow(port, set())
        while True:
            if len(targets) != 1:
                problems.append(f"chain {index} forks or stops after {len(order)} flops ({len(targets)} next)")
                break
            owner, pin = targets[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            if owner in visited:
                problems.append(f"chain {index} meets {owner} twice")
                break
            visited.add(owner)
            order.append(owner)
            output = net_of.get((owner, "QN"))
            if output is None:
                problems.append(f"{owner} drives no net")
                break
            targets = follow(output, set())
        chains.append(order)

    lengths = [len(order) for order in chains]
    report.check(len(chains) == chain_count and not problems, "scan chains",
                 f"{len(chains)} of {chain_count}, lengths {lengths}" + (f"; {'; '.join(problems[:3])}" if problems else ""))
    report.check(visited == flops, "every flop on a chain", f"{len(visited)} of {len(flops)}")

    heads = []
    tails = []
    for index, order in enumerate(chains):
        edges = [components[name]["master"][3] for name in order]
        if "L" in edges and "H" in edges and edges.index("H") < len(edges) - edges[::-1].index("L"):
            heads.append(index)
        plain_name = order[-1].replace("\\", "") if order else ""
        if order and re.fullmatch(re.escape(first_stage).replace(r"\*", ".*"), plain_name):
            tails.append(f"{index} ({plain_name})")
    report.check(not heads, "falling-edge flops head their chains", "yes" if not heads else f"not in chains {heads}")
    report.check(not tails, "chain ends", "none on a synchronizer's first stage" if not tails else ", ".join(tails))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed lane (DEF)")
    parser.add_argument("--floorplan-def", required=True, help="the lane after the floorplan (DEF)")
    parser.add_argument("--settings", required=True, help="layout settings of the lane")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs.append(os.path.join(arguments.platform, "lef", "fakeregfile_64x64.lef"))
        macros = read_lef_macros(lefs)
        floorplan = read_def(arguments.floorplan_def)
        placed = read_def(arguments.placed)

        report = Report()
        check_utilization(report, "the floorplan", floorplan, macros, settings, judged=True)
        check_utilization(report, "placement", placed, macros, settings, judged=False)
        check_core(report, placed, settings)
        check_memories(report, placed, macros, settings)
        check_pins(report, placed, settings)
        check_routing_layers(report, placed, settings)
        check_reserved(report, placed, settings)
        check_scan(report, placed, settings)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1

    print(f"{'FLOORPLAN PASS' if report.failures == 0 else f'FLOORPLAN FAIL ({report.failures})'}")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
