#!/usr/bin/env python3
"""Tables of the top's shift-path hold cells, repair buffers and tie cells, from scripts/cause_tables.tcl."""

import argparse
import collections
import csv
import re
import statistics
import sys

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
REPAIR = re.compile(r"(rebuffer|split|load_slew|max_cap|max_length|wire)\d+")
ADDED = re.compile(r"(hold|rebuffer|split|load_slew|max_cap|max_length|wire|input|output)\d+")
TEST_PORTS = ("scan_en", "test_mode")
MEMORY = "fakeregfile_64x64"
LANE = "xtc_lane"
HIGH_FANOUT = 32
CONE_LIMIT = 300
# The crossbar is flattened into unnamed gates, so it is known by its registers and its lane pins.
CROSSBAR_SOURCES = re.compile(r"u_history\.(aligned|active)|u_ring\.crossbar_select")
CROSSBAR_PINS = ("agg_data", "agg_valid")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF|ICG)")
TIE_REACH = 10.0
NORTH_BAND = 2.0

RULES = {
    "load_slew": "slew",
    "max_cap": "capacitance",
    "max_length": "wire length",
    "wire": "routed wire",
    "rebuffer": "setup timing",
    "split": "setup timing",
}
RULE_ORDER = ["slew", "capacitance", "wire length", "routed wire", "setup timing"]

HOP_CLASSES = [
    "same leaf",
    "neighbouring leaves of one tree",
    "far branches of one tree",
    "crossing clk<->ring_clk trees",
    "crossing edges",
    "from a port or lane",
]
NET_CLASSES = [
    "tie nets",
    "memory address and data fans",
    "clock-gate enables",
    "crossbar",
    "long nets to the lanes' north pins",
    f"enables and selects of high fan-out ({HIGH_FANOUT}+ loads)",
    "port nets",
    "other",
]


class CauseError(Exception):
    pass


def read_tsv(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CauseError(f"cannot read {path}: {error}")


# Netlist

class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.boxes = {}
        self.pin_net = {}
        self.nets = {}
        self.pin_places = {}
        ended = False
        try:
            handle = open(path)
        except OSError as error:
            raise CauseError(f"cannot read {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "inst" and len(fields) == 8:
                    self.masters[fields[1]] = fields[2]
                    self.boxes[fields[1]] = tuple(float(value) for value in fields[4:8])
                elif fields[0] == "pin" and len(fields) == 4:
                    self.pin_places[fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "net" and len(fields) >= 3:
                    pins = []
                    for item in fields[3:]:
                        pin, direction = item.rsplit(":", 1)
                        pins.append((pin, direction))
                        if not pin.startswith("port:"):
                            self.pin_net[pin] = fields[1]
                    self.nets[fields[1]] = pins
                elif fields[0] == "end":
                    ended = True
                else:
                    raise CauseError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
        if not ended or not self.masters:
            raise CauseError(f"{path} is cut short or holds no instance")

    def outputs(self, inst):
        return [self.pin_net[f"{inst}/Y"]] if f"{inst}/Y" in self.pin_net else []

    def driver(self, net):
        for pin, direction in self.nets.get(net, []):
            if direction in ("O", "INPUT"):
                return pin
        return None

    def loads(self, net):
        return [pin for pin, direction in self.nets.get(net, []) if direction in ("I", "OUTPUT")]


def instance(pin):
    return pin.rsplit("/", 1)[0]


def term(pin):
    return pin.rsplit("/", 1)[1]


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def module(inst):
    return inst.split(".", 1)[0] if "." in inst else "top"


def is_added_buffer(netlist, inst):
    return bool(ADDED.fullmatch(inst)) and bool(BUFFER.match(netlist.masters.get(inst, "")))


def origin_net(netlist, net):
    """The net above a chain of buffers that the layout added."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None or driver.startswith("port:") or not is_added_buffer(netlist, instance(driver)):
            return net
        upstream = netlist.pin_net.get(f"{instance(driver)}/A")
        if upstream is None:
            return net
        net = upstream
    return net


def final_loads(netlist, net):
    """Pins behind a net, through the buffers that the layout added."""
    result = []
    queue = [net]
    seen = {net}
    while queue:
        current = queue.pop()
        for pin in netlist.loads(current):
            if not pin.startswith("port:") and is_added_buffer(netlist, instance(pin)):
                for output in netlist.outputs(instance(pin)):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
            else:
                result.append(pin)
    return result


def test_tree_buffers(netlist):
    """Repair buffers on the scan_en and test_mode trees, which the cell breakdown counts as test cells."""
    found = set()
    queue = [net for net, pins in netlist.nets.items()
             if any(pin in (f"port:{name}" for name in TEST_PORTS) for pin, _ in pins)]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for pin in netlist.loads(net):
            if pin.startswith("port:"):
                continue
            inst = instance(pin)
            if not BUFFER.match(netlist.masters.get(inst, "")):
                continue
            if not (REPAIR.fullmatch(inst) or re.match(r"(scan_en|test_mode|scan_enable_buffer|test_mode_reach)", inst)):
                continue
            if REPAIR.fullmatch(inst):
                found.add(inst)
            for output in netlist.outputs(inst):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return found


# Hold cells on the shift paths

def tree_of(path):
    names = set(path)
    if "ring_clk_root" in names:
        return "ring_clk"
    if "clk_root" in names:
        return "clk"
    return "other"


def edge_of(master):
    return "falling" if master.startswith("SDFL") else "rising"


def number(text):
    return None if text in ("", "-") else float(text)


def classify_hop(row):
    if row["launch_clock"] == "" or not row["launch_master"].startswith("SDF"):
        return "from a port or lane"
    launch = row["launch_clock"].split(",")
    capture = row["capture_clock"].split(",")
    if tree_of(launch) != tree_of(capture):
        return "crossing clk<->ring_clk trees"
    if edge_of(row["launch_master"]) != edge_of(row["capture_master"]):
        return "crossing edges"
    if launch[0] == capture[0]:
        return "same leaf"
    if len(launch) > 1 and len(capture) > 1 and launch[1] == capture[1]:
        return "neighbouring leaves of one tree"
    return "far branches of one tree"


def median(values):
    return statistics.median(values) if values else None


def cell(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def hold_tables(hops, chain_loads, netlist):
    lines = ["1. Hold cells on the scan shift paths (capture_ff, min corner)", ""]
    with_holds = [row for row in hops if row["holds"]]
    for row in hops:
        row["class"] = classify_hop(row)
        row["hold_list"] = row["holds"].split(",") if row["holds"] else []
        launch_early = number(row["launch_early"])
        capture_late = number(row["capture_late"])
        launch_late = number(row["launch_late"])
        capture_early = number(row["capture_early"])
        row["skew_hold"] = None if launch_early is None or capture_late is None else capture_late - launch_early
        row["skew_mean"] = None if launch_early is None or capture_late is None else \
            (capture_early + capture_late - launch_early - launch_late) / 2.0
        off = number(row["slack_off"])
        on = number(row["slack_on"])
        row["off"] = off
        row["on"] = on
        row["credit"] = None if off is None or on is None else on - off

    total_cells = sum(len(row["hold_list"]) for row in with_holds)
    delay_cells = sum(1 for row in with_holds for name in row["hold_list"] if netlist.masters[name].startswith("HB"))
    lines.append(f"{len(hops):,} SI pins traced, {len(with_holds):,} hops with hold cells, {total_cells:,} hold cells "
                 f"on them ({delay_cells:,} delay cells, {total_cells - delay_cells:,} buffers).")
    lines.append("")

    header = (f"{'class':<34}{'hops':>6}{'w/hold':>8}{'cells':>7}{'cell/hop':>9}{'skew':>8}{'mean':>7}"
              f"{'credit':>8}{'off min':>9}{'off med':>9}{'on min':>8}{'on med':>8}")
    lines.append(header)
    for name in HOP_CLASSES:
        rows = [row for row in hops if row["class"] == name]
        held = [row for row in rows if row["hold_list"]]
        cells = sum(len(row["hold_list"]) for row in held)
        skews = [row["skew_hold"] for row in held if row["skew_hold"] is not None]
        means = [row["skew_mean"] for row in held if row["skew_mean"] is not None]
        credits = [row["credit"] for row in held if row["credit"] is not None]
        offs = [row["off"] for row in held if row["off"] is not None]
        ons = [row["on"] for row in held if row["on"] is not None]
        lines.append(f"{name:<34}{len(rows):>6,}{len(held):>8,}{cells:>7,}"
                     f"{cell(cells / len(held) if held else None):>9}{cell(median(skews)):>8}{cell(median(means)):>7}"
                     f"{cell(median(credits)):>8}{cell(min(offs) if offs else None):>9}{cell(median(offs)):>9}"
                     f"{cell(min(ons) if ons else None):>8}{cell(median(ons)):>8}")
    lines.append("")
    lines.append("hops counts every SI pin of the class, w/hold those with a hold cell between launch and SI.")
    lines.append("skew is the capture clock's late arrival less the launch clock's early one at capture_ff, as hold")
    lines.append("reads it without credit; mean takes the mean of early and late at both; both are medians over")
    lines.append("the hops with hold cells. credit is the median of slack with credit less slack without.")
    lines.append("off and on are the hold slacks at capture_ff without and with reconvergence credit, as the layout")
    lines.append("stands (hold cells in place): the smallest and the median. Times in ps.")
    lines.append("")

    # Trees and edges of the hops with hold cells
    pairs = collections.Counter()
    for row in with_holds:
        if row["class"] == "from a port or lane":
            continue
        launch = tree_of(row["launch_clock"].split(","))
        capture = tree_of(row["capture_clock"].split(","))
        pairs[(f"{launch} {edge_of(row['launch_master'])}", f"{capture} {edge_of(row['capture_master'])}")] += \
            len(row["hold_list"])
    lines.append(f"{'hold cells by launch and capture tree and edge':<56}{'cells':>7}")
    for (launch, capture), count in pairs.most_common():
        lines.append(f"  {launch + ' -> ' + capture:<54}{count:>7,}")
    lines.append("")

    # ECO delay cells in the clock paths
    eco = [row for row in with_holds if "eco_clock_delay" in row["launch_clock"] + row["capture_clock"]]
    eco_cells = sum(len(row["hold_list"]) for row in eco)
    lines.append(f"hops with an ECO clock delay cell (eco_clock_delay_*) in either clock path: {len(eco):,}, "
                 f"carrying {eco_cells:,} hold cells")
    for name in HOP_CLASSES:
        count = sum(1 for row in eco if row["class"] == name)
        if count:
            lines.append(f"  {name:<40}{count:>6,}")
    lines.append("")

    # Hold cells that also feed functional logic
    chains = collections.defaultdict(list)
    for entry in chain_loads:
        chains[entry["capture"]].append(entry)
    feeding = {}
    for capture, entries in chains.items():
        for index, entry in enumerate(entries):
            if not entry["cell"].startswith("hold"):
                continue
            others = []
            for later in entries[index:]:
                others.extend(load for load in later["other_loads"].split(",") if load and "/SI:" not in load)
            if others:
                feeding[entry["cell"]] = others
    shift_cells = {name for row in with_holds for name in row["hold_list"]}
    launch_of = {name: row["launch"] for row in with_holds for name in row["hold_list"]}
    feeding = {name: loads for name, loads in feeding.items() if name in shift_cells}
    kinds = collections.Counter()
    modules = collections.Counter()
    for name, loads in feeding.items():
        seen_kinds = set()
        for load in loads:
            if load.startswith("port:"):
                seen_kinds.add("output ports")
                continue
            pin, master = load.rsplit(":", 1)
            inst = instance(pin)
            if master == MEMORY:
                seen_kinds.add(f"memory {bus(term(pin))}")
            elif master.startswith(("SDF", "DFF")):
                seen_kinds.add(f"register {term(pin)}")
            elif master == LANE:
                seen_kinds.add(f"lane {bus(term(pin))}")
            elif BUFFER.match(master) and ADDED.fullmatch(inst):
                seen_kinds.add("buffers of the layout")
            else:
                seen_kinds.add("logic gates")
        for kind in seen_kinds:
            kinds[kind] += 1
        modules[bus(instance(launch_of[name]).split("$")[0])] += 1
    lines.append(f"shift-path hold cells that also feed functional loads: {len(feeding):,} of {len(shift_cells):,}")
    lines.append("(a load other than the next cell towards SI on any net between the hold cell and SI)")
    lines.append(f"  {'kind of load':<52}{'cells':>7}")
    for kind, count in kinds.most_common():
        lines.append(f"  {kind:<52}{count:>7,}")
    lines.append(f"  {'launch register of those cells (first 15)':<52}{'cells':>7}")
    for name, count in modules.most_common(15):
        lines.append(f"  {name:<52}{count:>7,}")
    lines.append("")
    return lines, with_holds, feeding


def hop_listing(with_holds, feeding):
    lines = ["Hops with hold cells, worst slack without credit first", ""]
    lines.append("class\tlaunch\tcapture\tlaunch leaf\tcapture leaf\tlaunch tree\tcapture tree\tedges\t"
                 "holds\tfeeding logic\tskew\tmean skew\tcredit\tslack off\tslack on\teco delay cells")
    for row in sorted(with_holds, key=lambda row: (row["off"] is None, row["off"] or 0.0)):
        launch = row["launch_clock"].split(",") if row["launch_clock"] else []
        capture = row["capture_clock"].split(",")
        eco = sorted({name for name in launch + capture if name.startswith("eco_clock_delay")})
        edges = f"{edge_of(row['launch_master']) if row['launch_master'] != '-' else '-'}->" \
                f"{edge_of(row['capture_master'])}"
        lines.append("\t".join([
            row["class"], row["launch"], row["capture"], launch[0] if launch else "-", capture[0],
            tree_of(launch) if launch else "-", tree_of(capture), edges, str(len(row["hold_list"])),
            str(sum(1 for name in row["hold_list"] if name in feeding)), cell(row["skew_hold"]),
            cell(row["skew_mean"]), cell(row["credit"]), cell(row["off"]), cell(row["on"]), ",".join(eco) or "-"]))
    return lines


# Functional setup paths through shift-path hold cells

def setup_table(setup):
    lines = ["2. Worst functional setup paths at func_ss through a shift-path hold cell", ""]
    on = [row for row in setup if row["credit"] == "on"][:5]
    off = {(row["startpoint"], row["endpoint"]): row["slack"] for row in setup if row["credit"] == "off"}
    if not on:
        raise CauseError("setup.tsv holds no path with credit on")
    lines.append(f"{'slack on':>9}{'slack off':>10}  {'startpoint':<44}{'endpoint':<52}hold cells")
    for row in on:
        lines.append(f"{float(row['slack']):>9.1f}{off.get((row['startpoint'], row['endpoint']), '-'):>10}  "
                     f"{row['startpoint']:<44}{row['endpoint']:<52}{row['holds']}")
    worst_off = [row for row in setup if row["credit"] == "off"][:5]
    lines.append("")
    lines.append("Without credit the five worst are:")
    for row in worst_off:
        lines.append(f"{float(row['slack']):>9.1f}{'':>10}  {row['startpoint']:<44}{row['endpoint']:<52}{row['holds']}")
    lines.append("")
    lines.append("slack on: with reconvergence credit, the way sign-off reads func_ss; off: without, as the")
    lines.append("layout stages read it (a '-' where that path is not among the ten worst without credit).")
    lines.append("")
    return lines


# Repair buffers

def repair_tables(netlist, stages):
    test = test_tree_buffers(netlist)
    repairs = sorted(name for name in netlist.masters if REPAIR.fullmatch(name) and name not in test)
    lines = ["3. Repair buffers of the top", ""]
    lines.append(f"{len(repairs):,} repair buffers in the final layout, besides {len(test):,} on the scan_en "
                 "and test_mode trees (counted as test cells).")
    lines.append("")

    # Per stage, added and removed by prefix
    prefixes = ["load_slew", "max_cap", "max_length", "wire", "rebuffer", "split"]
    previous = set()
    lines.append(f"{'stage':<10}" + "".join(f"{prefix:>14}" for prefix in prefixes))
    for stage, names in stages:
        names = {name for name in names if REPAIR.fullmatch(name) and name not in test}
        added = collections.Counter(re.sub(r"\d+$", "", name) for name in names - previous)
        removed = collections.Counter(re.sub(r"\d+$", "", name) for name in previous - names)
        lines.append(f"{stage:<10}" + "".join(f"{'+' + str(added[prefix]) + ' -' + str(removed[prefix]):>14}"
                                               for prefix in prefixes))
        previous = names
    lines.append("Each cell is +added -removed against the stage before.")
    lines.append("")

    # By rule and by the class of net
    origins = {}
    classes = collections.defaultdict(collections.Counter)
    nets_by_class = collections.defaultdict(set)
    memory_pins = collections.Counter()
    for name in repairs:
        net = netlist.pin_net.get(f"{name}/A")
        if net is None:
            raise CauseError(f"repair buffer {name} has no input net")
        top = origin_net(netlist, net)
        if top not in origins:
            origins[top] = net_class(netlist, top, memory_pins)
        rule = RULES[re.sub(r"\d+$", "", name)]
        classes[origins[top]][rule] += 1
        nets_by_class[origins[top]].add(top)
    lines.append(f"{'class of net':<48}{'nets':>6}" + "".join(f"{rule:>13}" for rule in RULE_ORDER) + f"{'all':>7}")
    for name in NET_CLASSES:
        counts = classes[name]
        lines.append(f"{name:<48}{len(nets_by_class[name]):>6,}" +
                     "".join(f"{counts[rule]:>13,}" for rule in RULE_ORDER) + f"{sum(counts.values()):>7,}")
    totals = collections.Counter()
    for counts in classes.values():
        totals.update(counts)
    lines.append(f"{'all':<48}{sum(len(nets) for nets in nets_by_class.values()):>6,}" +
                 "".join(f"{totals[rule]:>13,}" for rule in RULE_ORDER) + f"{sum(totals.values()):>7,}")
    lines.append("")
    lines.append("Rule by the router's prefix: load_slew slew, max_cap capacitance, max_length wire length,")
    lines.append("wire the design repair on extracted routed wires, rebuffer and split setup timing. A net is")
    lines.append("the one above the chain of layout buffers, classed by its driver and the pins behind the chain,")
    lines.append("first match in the order listed.")
    lines.append("")
    others = collections.Counter()
    for top, name in origins.items():
        if name == NET_CLASSES[-1]:
            others[other_kind(netlist, top)] += 1
    lines.append(f"  {'drivers of the nets classed other':<46}{'nets':>6}")
    for kind, count in others.most_common():
        lines.append(f"  {kind:<46}{count:>6,}")
    lines.append("")
    lines.append(f"  {'memory pins behind repaired nets':<46}{'nets':>6}")
    for pin, count in memory_pins.most_common():
        lines.append(f"  {pin:<46}{count:>6,}")
    lines.append("")
    return lines


def reaches_crossbar_pins(netlist, net):
    """True where the net reaches a lane's crossbar input through gates alone, within a bounded cone."""
    queue = [net]
    seen = {net}
    while queue:
        current = queue.pop()
        for pin in netlist.loads(current):
            if pin.startswith("port:"):
                continue
            inst = instance(pin)
            master = netlist.masters.get(inst, "")
            if master == LANE:
                if bus(term(pin)) in CROSSBAR_PINS:
                    return True
                continue
            if FLOP.match(master) or master == MEMORY or not master.endswith(("_R", "_L", "_SL")):
                continue
            for output in netlist.outputs(inst):
                if output not in seen:
                    if len(seen) >= CONE_LIMIT:
                        return False
                    seen.add(output)
                    queue.append(output)
    return False


def other_kind(netlist, net):
    driver = netlist.driver(net)
    if driver is None:
        return "undriven"
    if driver.startswith("port:"):
        return "input port"
    inst = instance(driver)
    master = netlist.masters.get(inst, "")
    if master == MEMORY:
        return f"memory {bus(term(driver))}"
    if master == LANE:
        return f"lane {bus(term(driver))}"
    if master.startswith("rx_"):
        return "receive macro"
    if FLOP.match(master):
        return f"register of {module(inst)}"
    return "gate"


def net_class(netlist, net, memory_pins):
    driver = netlist.driver(net)
    driver_inst = instance(driver) if driver and not driver.startswith("port:") else None
    driver_master = netlist.masters.get(driver_inst, "") if driver_inst else ""
    loads = final_loads(netlist, net)
    if driver_master.startswith("TIE"):
        return NET_CLASSES[0]
    memory = sorted({bus(term(pin)) for pin in loads if not pin.startswith("port:")
                     and netlist.masters.get(instance(pin)) == MEMORY})
    if memory:
        memory_pins[" ".join(memory)] += 1
        return NET_CLASSES[1]
    if any(not pin.startswith("port:") and netlist.masters.get(instance(pin), "").startswith("ICG")
           and term(pin) == "ENA" for pin in loads):
        return NET_CLASSES[2]
    if (driver_inst and CROSSBAR_SOURCES.match(driver_inst)) or reaches_crossbar_pins(netlist, net):
        return NET_CLASSES[3]
    lane_pins = loads + ([driver] if driver_master == LANE else [])
    for pin in lane_pins:
        if pin.startswith("port:") or netlist.masters.get(instance(pin)) != LANE:
            continue
        place = netlist.pin_places.get(pin)
        if place is None:
            raise CauseError(f"no place for lane pin {pin}")
        if place[1] >= netlist.boxes[instance(pin)][3] - NORTH_BAND:
            return NET_CLASSES[4]
    if len(loads) >= HIGH_FANOUT:
        return NET_CLASSES[5]
    if (driver and driver.startswith("port:")) or any(pin.startswith("port:") for pin in loads):
        return NET_CLASSES[6]
    return NET_CLASSES[7]


# Tie cells

def tie_tables(netlist):
    ties = sorted(name for name, master in netlist.masters.items() if master.startswith("TIE"))
    lines = ["4. Tie cells of the top", ""]
    held = collections.Counter()
    pins_by_kind = collections.defaultdict(list)
    for name in ties:
        kind = "TIEHI" if netlist.masters[name].startswith("TIEHI") else "TIELO"
        for output in netlist.outputs(name) or [netlist.pin_net.get(f"{name}/L")] + [netlist.pin_net.get(f"{name}/H")]:
            if output is None:
                continue
            for pin in final_loads(netlist, output):
                if pin.startswith("port:"):
                    held[(kind, "port", bus(pin[5:]))] += 1
                    continue
                master = netlist.masters[instance(pin)]
                what = master if master in (MEMORY, LANE) or master.startswith("rx_") else re.sub(r"_ASAP7.*", "", master)
                held[(kind, what, bus(term(pin)))] += 1
                place = netlist.pin_places.get(pin)
                if place is None:
                    raise CauseError(f"no place for tied pin {pin}")
                pins_by_kind[kind].append((pin, instance(pin), place))
    tied = sum(held.values())
    lines.append(f"{len(ties):,} tie cells hold {tied:,} pins.")
    lines.append("")
    lines.append(f"{'tie':<7}{'master':<24}{'pin':<20}{'pins':>7}")
    for (kind, master, pin), count in sorted(held.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"{kind:<7}{master:<24}{pin:<20}{count:>7,}")
    lines.append("")

    # Ties needed if nearby pins shared one
    lines.append(f"Ties needed if one tie held every pin within {TIE_REACH:.0f} um (Manhattan) of its first pin:")
    lines.append(f"{'tie':<7}{'pins':>7}{'ties now':>10}{'one instance':>14}{'any instance':>14}")
    now = collections.Counter(("TIEHI" if netlist.masters[name].startswith("TIEHI") else "TIELO") for name in ties)
    for kind in sorted(pins_by_kind):
        pins = pins_by_kind[kind]
        lines.append(f"{kind:<7}{len(pins):>7,}{now[kind]:>10,}{groups(pins, True):>14,}{groups(pins, False):>14,}")
    lines.append("")
    return lines


def groups(pins, same_instance):
    """Greedy count of groups, each the pins within reach of its first pin, in order of place."""
    remaining = sorted(pins, key=lambda item: (item[2][0], item[2][1]))
    count = 0
    while remaining:
        first = remaining[0]
        count += 1
        remaining = [item for item in remaining[1:]
                     if (same_instance and item[1] != first[1]) or
                     abs(item[2][0] - first[2][0]) + abs(item[2][1] - first[2][1]) > TIE_REACH]
    return count


def read_stage(path):
    names = set()
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("inst "):
                    names.add(line.split()[1])
    except OSError as error:
        raise CauseError(f"cannot read {path}: {error}")
    if not names:
        raise CauseError(f"{path} holds no instance")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="folder that scripts/cause_tables.tcl wrote")
    parser.add_argument("--stage", action="append", default=[], required=True,
                        help="STAGE=FILE, a cell dump of scripts/cell_dump.tcl, in flow order")
    parser.add_argument("--run", required=True, help="name of the run, for the title")
    parser.add_argument("--out", required=True)
    parser.add_argument("--hops", required=True, help="file for the listing of every hop with hold cells")
    args = parser.parse_args()

    try:
        netlist = Netlist(f"{args.raw}/netlist.txt")
        hops = read_tsv(f"{args.raw}/hops.tsv")
        chain_loads = read_tsv(f"{args.raw}/chain_loads.tsv")
        setup = read_tsv(f"{args.raw}/setup.tsv")
        if not hops or not chain_loads:
            raise CauseError("no shift hop was traced")
        stages = []
        for item in args.stage:
            if "=" not in item:
                raise CauseError(f"--stage {item}: want STAGE=FILE")
            stage, path = item.split("=", 1)
            stages.append((stage, read_stage(path)))
        lines = [f"xtc_cluster cause tables, run {args.run}", ""]
        hold_lines, with_holds, feeding = hold_tables(hops, chain_loads, netlist)
        lines += hold_lines
        lines += setup_table(setup)
        lines += repair_tables(netlist, stages)
        lines += tie_tables(netlist)
    except CauseError as error:
        print(f"cause tables: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.hops, "w") as handle:
        handle.write("\n".join(hop_listing(with_holds, feeding)) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
