#!/usr/bin/env python3
"""Drop from the bumps of two cluster runs, side by side: worst nodes, rail ends, load by region and grid."""

import argparse
import csv
import hashlib
import re
import sys

SUPPLY = 0.7
NETS = ("VDD", "VSS")
# Cells that draw at least this much near a worst node are named
NAMED_UW = 5.0
# Half sides of the box around a worst node, in um
NEAR_X = 4.0
NEAR_Y = 3.0


def read_watts(path):
    """Instance power that sign-off's ir script loads, from its ::so::watts list."""
    text = open(path).read()
    start = text.find("set ::so::watts")
    end = text.find("]\n", start)
    if start < 0 or end < 0:
        sys.exit(f"ir_compare: no watts list in {path}")
    pairs = re.findall(r'"([^"]+)" "([^"]+)"', text[start:end])
    return {re.sub(r"\\(.)", r"\1", name): float(value) for name, value in pairs}


def read_def(path):
    """Placed components, the lanes' north edge and the M5 supply straps of a DEF."""
    components = {}
    straps = {net: [] for net in NETS}
    grid = hashlib.md5()
    section = None
    net = None
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("SPECIALNETS"):
            section = "special"
        if line.startswith("END COMPONENTS") or line.startswith("END SPECIALNETS"):
            if section == "special":
                grid.update(line.encode())
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
        elif section == "special":
            grid.update(line.encode())
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            if net not in straps:
                continue
            pattern = r"(?:NEW|ROUTED) M5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\d+) \)"
            for shape in re.finditer(pattern, line):
                x, y_low, _, y_high = (int(value) / 1000 if value != "*" else None for value in shape.groups())
                straps[net].append((x, min(y_low, y_high), max(y_low, y_high)))
    return components, straps, grid.hexdigest()[:12]


def read_nodes(path, net):
    """Drop in mV at each instance's supply node."""
    nodes = []
    reference = SUPPLY if net == "VDD" else 0.0
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            nodes.append((row[0], float(row[3]), float(row[4]), abs(float(row[5]) - reference) * 1e3))
    return nodes


def sources_digest(path):
    """The ir script less its watts list and its folder, so that two runs' grids and feeds compare."""
    text = open(path).read()
    start = text.find("set ::so::watts")
    end = text.find("]\n", start)
    text = text[:start] + text[end + 2:]
    text = re.sub(r'set ::so::(here|odb) "[^"]*"', "", text)
    return hashlib.md5(text.encode()).hexdigest()[:12]


def macro_width(path):
    for line in open(path):
        match = re.match(r"\s*SIZE (\S+) BY", line)
        if match:
            return float(match.group(1))
    sys.exit(f"ir_compare: no SIZE in {path}")


def load(run, build, memory_width):
    ir = f"{build}/signoff/xtc_cluster/ir"
    components, straps, grid = read_def(f"{build}/xtc_cluster/final.def")
    data = {
        "run": run,
        "watts": read_watts(f"{ir}/VDD.tcl"),
        "components": components,
        "straps": straps,
        "grid": grid,
        "feeds": {net: sources_digest(f"{ir}/{net}.tcl") for net in NETS},
        "nodes": {net: read_nodes(f"{ir}/{net}.voltage.csv", net) for net in NETS},
    }
    lanes = [y for cell, _, y in components.values() if cell == "xtc_lane"]
    if not lanes:
        sys.exit(f"ir_compare: no lanes in {build}/xtc_cluster/final.def")
    data["strip_bottom"] = max(lanes) + lane_height(f"{build}/xtc_lane/final.def")
    data["memories"] = [x for cell, x, _ in components.values() if cell.startswith("fakeregfile")]
    data["memory_width"] = memory_width
    return data


def lane_height(path):
    for line in open(path):
        match = re.match(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", line)
        if match:
            return int(match.group(1)) / 1000
    sys.exit(f"ir_compare: no outline in {path}")


def region(data, name, cell, y):
    if cell == "xtc_lane":
        return "lanes"
    if name == "u_rx":
        return "receive macro"
    if cell.startswith("fakeregfile"):
        return "memories"
    if y >= data["strip_bottom"]:
        return "top's cells in the strip"
    return "top's cells elsewhere"


def worst(data, net):
    return max(data["nodes"][net], key=lambda node: node[3])


def rail_end(data, net, x, y):
    """Nearest M5 strap of the net over the node, and the drop on the same rail beside that strap."""
    # Only the core's straps cross the rails; those of the memories' own grid stand over the memories.
    over = [strap for strap in data["straps"][net] if strap[1] <= y <= strap[2]
            and not any(left <= strap[0] <= left + data["memory_width"] for left in data["memories"])]
    if not over:
        return None, None
    strap_x = min(over, key=lambda strap: abs(strap[0] - x))[0]
    beside = [node[3] for node in data["nodes"][net] if abs(node[2] - y) < 0.01 and abs(node[1] - strap_x) < 0.4]
    return strap_x, (min(beside) if beside else None)


def near(data, x, y):
    cells = []
    for name, watts in data["watts"].items():
        cell, cell_x, cell_y = data["components"][name]
        if abs(cell_x - x) <= NEAR_X and abs(cell_y - y) <= NEAR_Y:
            cells.append((watts, name, cell, cell_x, cell_y))
    return sorted(cells, reverse=True)


def memory_clock_drivers(path, components):
    """The cells that drive each memory's wclk and rclk, from the final netlist."""
    netlist = open(path).read()
    drivers = {}
    for memory in re.finditer(r"fakeregfile_64x64 \\?(\S+)\s+\((.*?)\);", netlist, re.S):
        for pin in ("wclk", "rclk"):
            net = re.search(r"\." + pin + r"\((\S+?)\)", memory.group(2)).group(1)
            driver = re.search(r"\n\s*\w+ \\?(\S+) \([^;]*?\.Y\(" + re.escape(net) + r"\)\);", netlist)
            if driver and driver.group(1) in components:
                drivers.setdefault(memory.group(1), []).append(driver.group(1))
    return drivers


def pair_drop(data, names, net):
    """Worst drop on the rails that a memory's clock drivers sit on."""
    boxes = [data["components"][name][1:] for name in names]
    x_low = min(x for x, _ in boxes) - 0.6
    x_high = max(x for x, _ in boxes) + 1.0
    y_low = min(y for _, y in boxes) - 0.3
    y_high = max(y for _, y in boxes) + 0.6
    drops = [node[3] for node in data["nodes"][net] if x_low <= node[1] <= x_high and y_low <= node[2] <= y_high]
    return max(drops) if drops else 0.0


def row_profile(data, net, y, x_low, x_high):
    points = {}
    for _, x, node_y, drop in data["nodes"][net]:
        if abs(node_y - y) < 0.01 and x_low <= x <= x_high:
            points[round(x, 1)] = max(points.get(round(x, 1), 0.0), drop)
    return sorted(points.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "BUILD"), required=True,
                        help="a run's name and build folder (twice)")
    parser.add_argument("--memory-lef", required=True, help="the memories' LEF, for their width")
    args = parser.parse_args()
    width = macro_width(args.memory_lef)
    runs = [load(name, build, width) for name, build in args.run]
    names = [data["run"] for data in runs]

    print("Grid and feeds")
    for data in runs:
        feeds = ", ".join(f"{net} {digest}" for net, digest in data["feeds"].items())
        print(f"  {data['run']}: supply wires {data['grid']}, ir script less its loads {feeds}")

    print("\nLoad by region, mW (VDD's ir script)")
    totals = []
    for data in runs:
        sums = {}
        counts = {}
        for name, watts in data["watts"].items():
            cell, _, y = data["components"][name]
            key = region(data, name, cell, y)
            sums[key] = sums.get(key, 0.0) + watts * 1e3
            counts[key] = counts.get(key, 0) + 1
        totals.append((sums, counts))
    keys = ["lanes", "memories", "top's cells in the strip", "top's cells elsewhere", "receive macro"]
    print(f"  {'region':28s}" + "".join(f"{name:>22s}" for name in names))
    for key in keys:
        print(f"  {key:28s}" + "".join(f"{sums.get(key, 0):11.2f} ({counts.get(key, 0):6d})" for sums, counts in totals))
    print(f"  {'total':28s}" + "".join(f"{sum(sums.values()):11.2f} {'':8s}" for sums, _ in totals))

    print("\nWorst nodes and their rail ends")
    spots = []
    for data in runs:
        for net in NETS:
            name, x, y, drop = worst(data, net)
            strap_x, strap_drop = rail_end(data, net, x, y)
            spots.append((data["run"], net, x, y))
            strap = "no M5 strap over the node" if strap_x is None else (
                f"nearest {net} M5 strap at x = {strap_x:.2f} ({abs(strap_x - x):.2f} um along the rail), "
                f"{strap_drop:.2f} mV beside it" if strap_drop is not None else f"nearest M5 strap at {strap_x:.2f}")
            print(f"  {data['run']} {net}: {drop:.2f} mV ({drop / SUPPLY / 10:.3f}%) at {name} ({x:.3f}, {y:.3f}); {strap}")

    print("\nWorst drop in mV at each memory's wclk and rclk drivers")
    pairs = [memory_clock_drivers(f"{build}/xtc_cluster/final.v", data["components"])
             for data, (_, build) in zip(runs, args.run)]
    print(f"  {'memory':36s}" + "".join(f"{data['run'] + ' ' + net:>12s}" for data in runs for net in NETS))
    for memory in sorted(pairs[0]):
        drops = [pair_drop(data, found.get(memory, []), net) if found.get(memory) else 0.0
                 for data, found in zip(runs, pairs) for net in NETS]
        print(f"  {memory:36s}" + "".join(f"{drop:12.2f}" for drop in drops))

    print(f"\nCells within {NEAR_X:g} x {NEAR_Y:g} um of each worst node, in each run")
    for spot_run, net, x, y in spots:
        print(f"  worst {net} node of {spot_run} ({x:.3f}, {y:.3f})")
        for data in runs:
            cells = near(data, x, y)
            drops = [node[3] for node in data["nodes"][net] if abs(node[1] - x) < 0.3 and abs(node[2] - y) < 0.01]
            drop = f"{max(drops):.2f} mV" if drops else "no node"
            print(f"    {data['run']}: {len(cells)} cells, {sum(c[0] for c in cells) * 1e6:.1f} uW, {net} drop at the node {drop}")
            for watts, name, cell, cell_x, cell_y in cells:
                if watts * 1e6 >= NAMED_UW:
                    print(f"      {watts * 1e6:6.1f} uW  {cell:24s} ({cell_x:.3f}, {cell_y:.3f})  {name}")

    print("\nDrop along the worst node's rail, mV at x in um")
    for spot_run, net, x, y in spots:
        for data in runs:
            profile = row_profile(data, net, y, x - 1.0, x + 9.0)
            step = max(1, len(profile) // 12)
            points = " ".join(f"{px:.1f}:{drop:.1f}" for px, drop in profile[::step])
            print(f"  {net} rail y = {y:.2f} from {spot_run}'s worst node, in {data['run']}: {points}")


if __name__ == "__main__":
    main()
