#!/usr/bin/env python3
"""Cells of one level at each stage, by the step that added them, and the endpoints behind its hold cells."""

import argparse
import collections
import re
import sys

# Standard cells without taps and fill, as the runs table counts them, and the rest
COUNTED = ["logic", "flops", "clock", "hold", "repair", "test", "ports", "ties"]
KINDS = COUNTED + ["spares", "taps", "fill", "macros"]
KIND_TITLES = {
    "logic": "logic from synthesis",
    "flops": "flops (scan twins from the floorplan on)",
    "clock": "clock tree: roots, trunks, taps, balance delay cells, tree buffers, gate copies, ECO delay cells",
    "hold": "hold buffers and delay cells",
    "repair": "setup and design repair buffers, the lanes' reset pin buffers",
    "test": "scan_en and test_mode buffer trees",
    "ports": "port buffers",
    "ties": "tie cells",
    "spares": "spare cells and their ties",
    "taps": "taps and end caps",
    "fill": "fill",
    "macros": "memories, lanes and the receive macro",
}

GATE_COPY = re.compile(r"\S+\.u_icg_copy\d+")

# Names of the instances that the layout stages add. An instance that synthesis did not make and
# that matches none of these fails the breakdown.
INSERTED = [
    (re.compile(r"(clk|ring_clk|scan_clk)_(root|trunk|strip|port|up|register|u_lane\d+|spine_u_lane\d+|pin_u_lane\d+|shift_u_lane\d+|shift_select_u_lane\d+)"
                r"(_[01])*(_delay\d+)?"), "clock"),
    (re.compile(r"clkbuf_\S+"), "clock"),
    (re.compile(r"eco_clock_delay_\d+"), "clock"),
    (GATE_COPY, "clock"),
    (re.compile(r"(scan_)?hold\d+"), "hold"),
    (re.compile(r"(rebuffer|split|load_slew|max_cap|max_length|wire)\d+"), "repair"),
    (re.compile(r"eco_lane_reset_\d+"), "repair"),
    (re.compile(r"(scan_en|test_mode)_(buffer|group)\d+"), "test"),
    (re.compile(r"eco_(scan_enable|test_mode|gate_enable)_\d+"), "test"),
    (re.compile(r"(scan_enable_buffer|test_mode_reach)_\d+"), "test"),
    (re.compile(r"(input|output)\d+"), "ports"),
]
ADD_CLOCK_CELL = INSERTED[0][0]

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
# Names that the spare cell stage gives, the tie cells of each group among them
SPARE = re.compile(r"spare_\d+_\w+")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
# Cells with one input that the trace passes through
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
MEMORY = "fakeregfile_64x64"
LANE = "xtc_lane"
RECEIVE_MACRO = "rx_macro"
TEST_PORTS = ("scan_en", "test_mode")
# Cones through logic stop at this many nets, and the clock comparison at this many launch and capture pairs
CONE_LIMIT = 2000
PAIR_LIMIT = 40000


class BreakdownError(Exception):
    """An input that cannot be read or an instance that no rule covers."""


def plain(name):
    return name.replace("\\", "").strip()


class Design:
    """Instances and nets of one stage."""

    def __init__(self, name):
        self.name = name
        self.masters = {}
        self.types = {}
        self.kinds = {}
        self.nets = {}
        self.pin_net = {}
        self.outputs = collections.defaultdict(list)


def read_netlist(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror or error}") from error
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    design = Design("synthesis")
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        design.masters[plain(name)] = master
    if not design.masters:
        raise BreakdownError(f"{path} holds no cell instance")
    return design


def read_dump(path, stage):
    design = Design(stage)
    end = None
    nets = 0
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror or error}") from error
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "inst" and len(fields) == 4:
                name = plain(fields[1])
                design.masters[name] = fields[2]
                design.types[name] = fields[3]
            elif fields[0] == "net" and len(fields) >= 3:
                nets += 1
                if fields[2] in ("POWER", "GROUND"):
                    continue
                net = plain(fields[1])
                pins = []
                for token in fields[3:]:
                    pin, _, direction = token.rpartition(":")
                    if not pin or not direction:
                        raise BreakdownError(f"{path}:{number}: cannot read pin {token}")
                    if direction == "S":
                        continue
                    if direction in ("I", "O"):
                        inst, _, term = pin.rpartition("/")
                        key = (plain(inst), term)
                        design.pin_net[key] = net
                        if direction == "O":
                            design.outputs[key[0]].append(net)
                        pins.append((key, direction))
                    else:
                        pins.append(((None, plain(pin)), direction))
                design.nets[net] = pins
            elif fields[0] == "end" and len(fields) == 3:
                end = (int(fields[1]), int(fields[2]))
            else:
                raise BreakdownError(f"{path}:{number}: cannot read the line")
    if end is None:
        raise BreakdownError(f"{path} ends early, without its count line")
    if end != (len(design.masters), nets):
        raise BreakdownError(f"{path} declares {end[0]} instances and {end[1]} nets, "
                             f"and lists {len(design.masters)} and {nets}")
    return design


def classify(design, synthesized):
    unknown = collections.Counter()
    examples = {}
    for name, master in design.masters.items():
        kind_type = design.types.get(name)
        if kind_type == "BLOCK" or (kind_type is None and not STANDARD_CELL.match(master)):
            kind = "macros"
        elif TAP.match(master) or kind_type == "CORE_WELLTAP":
            kind = "taps"
        elif FILL.match(master) or kind_type == "CORE_SPACER":
            kind = "fill"
        elif SPARE.fullmatch(name) and name not in synthesized:
            kind = "spares"
        elif TIE.match(master):
            kind = "ties"
        elif name in synthesized:
            kind = "flops" if FLOP.match(master) else "logic"
        else:
            kind = None
            for pattern, rule_kind in INSERTED:
                if pattern.fullmatch(name):
                    kind = rule_kind
                    break
            if pattern is GATE_COPY and not CLOCK_GATE.match(master):
                kind = None
        if kind is None:
            prefix = re.sub(r"\d+", "N", name)
            unknown[prefix] += 1
            examples.setdefault(prefix, f"{name} ({master})")
            continue
        design.kinds[name] = kind
    if unknown:
        lines = [f"  {count} x {prefix}, such as {examples[prefix]}" for prefix, count in unknown.most_common()]
        raise BreakdownError(f"{design.name}: {sum(unknown.values())} instances match no rule:\n" + "\n".join(lines))


def loads(design, net):
    return [(key, direction) for key, direction in design.nets.get(net, []) if direction in ("I", "OUTPUT")]


def drivers(design, net):
    return [(key, direction) for key, direction in design.nets.get(net, []) if direction in ("O", "INPUT")]


def mark_test_trees(design):
    """Repair buffers on the nets from scan_en and test_mode become part of those trees."""
    moved = 0
    queue = []
    for net, pins in design.nets.items():
        if any(key[0] is None and key[1] in TEST_PORTS and direction == "INPUT" for key, direction in pins):
            queue.append(net)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for (inst, _), _ in loads(design, net):
            if inst is None or design.kinds.get(inst) not in ("repair", "test", "ports"):
                continue
            if not BUFFER.match(design.masters[inst]):
                continue
            if design.kinds[inst] == "repair":
                design.kinds[inst] = "test"
                moved += 1
            for output in design.outputs[inst]:
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return moved


def count_kinds(design):
    counts = collections.Counter(design.kinds.values())
    return [counts[kind] for kind in KINDS]


def stage_table(level, rows):
    size = len(COUNTED)
    header = ["stage"] + COUNTED + ["cells"] + KINDS[size:] + ["all"]
    widths = [12] + [8] * (len(header) - 1)
    lines = [f"{level}: instances by stage and kind", ""]
    lines.append("".join(f"{title:>{width}}" if index else f"{title:<{width}}"
                         for index, (title, width) in enumerate(zip(header, widths))))
    for stage, counts in rows:
        values = [stage] + counts[:size] + [sum(counts[:size])] + counts[size:] + [sum(counts)]
        lines.append("".join(f"{value:>{width},}" if index else f"{value:<{width}}"
                             for index, (value, width) in enumerate(zip(values, widths))))
    lines.append("")
    lines.append("cells counts the standard cells without spares, taps and fill.")
    for kind in KINDS:
        lines.append(f"  {kind:<8} {KIND_TITLES[kind]}")
    return lines


# Hold causes

def passes_through(design, inst):
    """A buffer or inverter that the layout added, which the trace walks through."""
    return design.kinds.get(inst) in ("hold", "repair", "test", "ports") and BUFFER.match(design.masters[inst])


def is_combinational(design, inst):
    master = design.masters[inst]
    return design.kinds.get(inst) == "logic" and not CLOCK_GATE.match(master) and not FLOP.match(master)


def bus(term):
    return re.sub(r"\[\d+\]$", "", term)


def endpoint_of(design, inst, term):
    """Cause and detail of a pin where the trace stops, or None for a gate that it continues through."""
    master = design.masters[inst]
    kind = design.kinds.get(inst)
    if master == MEMORY:
        return ("memory input pins", bus(term))
    if master == LANE:
        return ("lane input pins", f"{inst} {bus(term)}")
    if master == RECEIVE_MACRO:
        return ("receive macro pins", bus(term))
    if kind == "flops":
        if term == "SI":
            return ("scan input (SI) pins, shift paths", None)
        if term == "D":
            return ("register D pins", None)
        return (f"flop {term} pins", None)
    if CLOCK_GATE.match(master):
        return (f"clock gate {term} pins", None)
    if is_combinational(design, inst):
        return None
    return (f"{kind} cell inputs", master)


def forward_endpoints(design, start, through_logic):
    """Pins behind a cell, through the buffers that the layout added and, if asked, through logic.
    The second value is true if the cone reached its limit."""
    endpoints = set()
    queue = list(design.outputs[start])
    seen = set(queue)
    while queue:
        net = queue.pop()
        for (inst, term), _ in loads(design, net):
            if inst is None:
                endpoints.add((None, term))
                continue
            if passes_through(design, inst) or (through_logic and endpoint_of(design, inst, term) is None):
                for output in design.outputs[inst]:
                    if output not in seen:
                        if len(seen) >= CONE_LIMIT:
                            return endpoints, True
                        seen.add(output)
                        queue.append(output)
            else:
                endpoints.add((inst, term))
    return endpoints, False


class Launches:
    """Sources of a net: launching pins of flops, memories, lanes and the macro, and input ports."""

    def __init__(self, design):
        self.design = design
        self.inputs = collections.defaultdict(list)
        for (inst, term), net in design.pin_net.items():
            if net not in design.outputs[inst]:
                self.inputs[inst].append(net)

    def of(self, start_nets):
        design = self.design
        sources = set()
        queue = list(start_nets)
        seen = set(queue)
        cut = False
        while queue:
            net = queue.pop()
            for (inst, term), _ in drivers(design, net):
                if inst is None:
                    if term not in TEST_PORTS:
                        sources.add((None, term))
                    continue
                if design.kinds.get(inst) == "ties":
                    continue
                if passes_through(design, inst) or is_combinational(design, inst):
                    for upstream in self.inputs[inst]:
                        if upstream not in seen:
                            if len(seen) >= CONE_LIMIT:
                                cut = True
                                continue
                            seen.add(upstream)
                            queue.append(upstream)
                else:
                    sources.add((inst, term))
        return sources, cut


class ClockPaths:
    """Clock path of a clock pin: the tree cells from the sink up to the clock mux or port."""

    def __init__(self, design):
        self.design = design
        self.cache = {}

    def of(self, inst, term):
        if (inst, term) not in self.cache:
            self.cache[(inst, term)] = self.trace(inst, term)
        return self.cache[(inst, term)]

    def trace(self, inst, term):
        design = self.design
        path = []
        net = design.pin_net.get((inst, term))
        while net is not None:
            if len(path) > 200:
                raise BreakdownError(f"the clock path of {inst}/{term} does not end")
            source = drivers(design, net)
            if not source:
                return tuple(path) + (f"undriven {net}",)
            (driver, pin), _ = source[0]
            if driver is None:
                return tuple(path) + (f"port {pin}",)
            master = design.masters[driver]
            if design.kinds.get(driver) == "clock" or CLOCK_GATE.match(master) or \
                    (BUFFER.match(master) and design.kinds.get(driver) != "logic"):
                path.append(driver)
                clock_input = "CLK" if CLOCK_GATE.match(master) else "A"
                net = design.pin_net.get((driver, clock_input))
            else:
                return tuple(path) + (f"{master} {driver}",)
        return tuple(path) + ("unconnected",)


def clock_pin(design, inst, term):
    """The clock pin that launches or captures at a pin."""
    master = design.masters[inst]
    if master == MEMORY:
        return "rclk" if term.startswith("r") else "wclk"
    if master == LANE:
        return "ring_clk" if term.startswith("ring_") else "clk"
    if master == RECEIVE_MACRO:
        return None
    return "CLK"


def domain(design, paths, inst, term):
    if inst is None:
        return f"port {bus(term)}"
    master = design.masters[inst]
    if master == RECEIVE_MACRO:
        return "receive macro"
    path = paths.of(inst, clock_pin(design, inst, term))
    names = set(path)
    if "ring_clk_root" in names:
        name = "ring_clk"
    elif "clk_root" in names:
        name = "clk"
    else:
        name = f"clock from {path[-1]}"
    if master.startswith("SDFL"):
        name += " falling"
    if master == MEMORY:
        name += " memory"
    elif master == LANE:
        name += " lane output" if design.pin_net.get((inst, term)) in design.outputs[inst] else " lane"
    return name


def is_tap(design, inst):
    """The last cell of a trunk: a cell named by the tree script that drives anything but such cells."""
    if not ADD_CLOCK_CELL.fullmatch(inst):
        return False
    for net in design.outputs[inst]:
        for (load, _), _ in loads(design, net):
            if load is None or not ADD_CLOCK_CELL.fullmatch(load):
                return True
    return False


CAUSES = ["memory input pins", "lane input pins", "scan input (SI) pins, shift paths", "register D pins",
          "receive macro pins", "output ports"]
SHARING = ["one leaf net", "below one tap", "one tap", "trunk and root only", "separate trees", "no clock path"]


def sharing(design, launch_path, capture_path):
    """Deepest clock cell that a launch and a capture path have in common, as an index into SHARING."""
    if launch_path is None or capture_path is None:
        return SHARING.index("no clock path")
    if launch_path[-1] != capture_path[-1]:
        return SHARING.index("separate trees")
    if len(launch_path) > 1 and launch_path[0] == capture_path[0]:
        return SHARING.index("one leaf net")
    common = None
    for first, second in zip(reversed(launch_path[:-1]), reversed(capture_path[:-1])):
        if first != second:
            break
        common = first
    if common is not None and (common.startswith("clkbuf_") or CLOCK_GATE.match(design.masters[common])):
        return SHARING.index("below one tap")
    if common is not None and is_tap(design, common):
        return SHARING.index("one tap")
    return SHARING.index("trunk and root only")


def hold_causes(design, level):
    launches = Launches(design)
    paths = ClockPaths(design)
    holds = sorted(name for name, kind in design.kinds.items() if kind == "hold")
    masters = collections.Counter()
    causes = collections.Counter()
    reaching = collections.Counter()
    feeding_logic = collections.Counter()
    through_logic = collections.Counter()
    details = collections.defaultdict(collections.Counter)
    shared = collections.Counter()
    shared_shift = collections.Counter()
    cut_cones = 0
    cut_pairs = 0
    for name in holds:
        masters["delay cells" if design.masters[name].startswith("HB") else "buffers"] += 1

        # Endpoints through buffers, or through logic where the cell feeds logic alone
        endpoints, _ = forward_endpoints(design, name, False)
        found = {(inst, term): ("output ports", bus(term)) if inst is None else endpoint_of(design, inst, term)
                 for inst, term in endpoints}
        logic_loads = [pin for pin, cause in found.items() if cause is None]
        ends = {pin: cause for pin, cause in found.items() if cause is not None}
        crossed = False
        if not ends:
            endpoints, cut = forward_endpoints(design, name, True)
            cut_cones += cut
            ends = {(inst, term): ("output ports", bus(term)) if inst is None else endpoint_of(design, inst, term)
                    for inst, term in endpoints}
            crossed = True
        if not ends:
            causes["no endpoint"] += 1
            continue
        groups = sorted({cause for cause, _ in ends.values()})
        cause = " + ".join(groups)
        causes[cause] += 1
        reaching.update(groups)
        if crossed:
            through_logic[cause] += 1
        elif logic_loads:
            feeding_logic[cause] += 1
        for group, detail in set(ends.values()):
            if detail is not None:
                details[group][detail] += 1

        # Launch and capture clocks of the register endpoints
        sources, cut = launches.of(launches.inputs[name])
        cut_cones += cut
        captures = [pin for pin, (group, _) in ends.items() if group == "register D pins"]
        if captures:
            launch_domains = sorted({domain(design, paths, inst, term) for inst, term in sources})
            capture_domains = sorted({domain(design, paths, inst, term) for inst, term in captures})
            details["register D pins, by launch and capture clock"][
                f"{' + '.join(launch_domains) or 'constant'} to {' + '.join(capture_domains)}"] += 1
            modules = sorted({inst.split(".")[0] for inst, _ in captures})
            details["register D pins, by the endpoint's module"][" + ".join(modules)] += 1

        # Clock tree shared between launch and capture
        launch_paths = {paths.of(inst, clock_pin(design, inst, term)) if inst is not None
                        and clock_pin(design, inst, term) else None for inst, term in sources}
        capture_paths = {paths.of(inst, clock_pin(design, inst, term)) if inst is not None
                         and clock_pin(design, inst, term) else None for inst, term in ends}
        if len(launch_paths) * len(capture_paths) > PAIR_LIMIT:
            cut_pairs += 1
            continue
        best = len(SHARING) - 1
        for launch_path in launch_paths:
            for capture_path in capture_paths:
                best = min(best, sharing(design, launch_path, capture_path))
        shared[SHARING[best]] += 1
        if "scan input (SI) pins, shift paths" in groups:
            shared_shift[SHARING[best]] += 1

    lines = [f"{level}: hold buffers and delay cells in the final layout, by the endpoints they feed", ""]
    lines.append(f"{len(holds):,} cells: " + ", ".join(f"{count:,} {what}" for what, count in sorted(masters.items())))
    lines.append("")
    lines.append(f"{'cells reaching each kind of endpoint':<73}{'cells':>7}")
    for cause in CAUSES + sorted(set(reaching) - set(CAUSES)):
        lines.append(f"  {cause:<71}{reaching[cause]:>7,}")
    lines.append("")
    lines.append(f"{'endpoints':<66}{'cells':>7}{'+logic':>8}{'logic':>7}")
    for cause, count in sorted(causes.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"{cause:<66}{count:>7,}{feeding_logic[cause]:>8,}{through_logic[cause]:>7,}")
    lines.append("")
    lines.append("Endpoints are the pins that a cell reaches through buffers and inverters of the layout.")
    lines.append("+logic counts the cells among them that also feed logic, and logic the cells that feed")
    lines.append("logic alone, whose endpoints are then found through the logic.")
    for title in sorted(details):
        lines.append("")
        lines.append(title)
        for detail, count in sorted(details[title].items(), key=lambda item: (-item[1], item[0])):
            lines.append(f"  {detail:<71}{count:>7,}")
    lines.append("")
    lines.append("A cell counts once in each list that its endpoints reach.")
    lines.append("")
    lines.append("Clock tree shared by launch and capture, for the pair of each cell that shares the most")
    lines.append(f"{'':<59}{'cells':>7}{'on SI':>7}{'other':>7}")
    for what in SHARING:
        lines.append(f"  {what:<57}{shared[what]:>7,}{shared_shift[what]:>7,}{shared[what] - shared_shift[what]:>7,}")
    if cut_pairs:
        lines.append(f"  {'not measured, more than ' + format(PAIR_LIMIT, ',') + ' pairs':<71}{cut_pairs:>7,}")
    if cut_cones:
        lines.append(f"{cut_cones} cones reached the limit of {CONE_LIMIT:,} nets, so some endpoints or launches "
                     "may be missing.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DUMP",
                        help="a stage and its dump from scripts/cell_dump.tcl, in flow order; the last is the final layout")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()
    if not args.stage:
        parser.error("no --stage given")

    try:
        synthesis = read_netlist(args.synth)
        synthesized = set(synthesis.masters)
        classify(synthesis, synthesized)
        rows = [("synthesis", count_kinds(synthesis))]
        moved = {}
        final = None
        for item in args.stage:
            stage, _, path = item.partition("=")
            if not path:
                raise BreakdownError(f"--stage {item} is not NAME=FILE")
            design = read_dump(path, stage)
            classify(design, synthesized)
            moved[stage] = mark_test_trees(design)
            rows.append((stage, count_kinds(design)))
            final = design
        lines = stage_table(args.level, rows)
        lines.append("")
        lines.append("Repair buffers on the scan_en and test_mode nets count in test: " +
                     ", ".join(f"{stage} {count:,}" for stage, count in moved.items()) + ".")
        lines.append("")
        lines.extend(hold_causes(final, args.level))
    except BreakdownError as error:
        print(f"cell breakdown: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
