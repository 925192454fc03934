#!/usr/bin/env python3
"""Macro interface and lane port budget tables from the dumps of scripts/flat_timing.tcl."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
SETUP_CORNERS = ["ss"]
HOLD_CORNERS = ["ss", "tt", "ff"]
CORNER_ORDER = {"ss": 0, "tt": 1, "ff": 2}


class TableError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"unparsed number {text!r} in {where}") from None
    if not math.isfinite(value):
        raise TableError(f"{text} in {where}")
    return value


def read_rows(path, columns):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    comments = []
    rows = []
    header = None
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            comments.append(line[1:].strip())
            continue
        fields = line.split("\t")
        if header is None:
            if fields != columns:
                raise TableError(f"{path}: unexpected header {fields}")
            header = fields
            continue
        if len(fields) != len(columns):
            raise TableError(f"{path}:{number_}: unparsed line {line!r}")
        rows.append(dict(zip(columns, fields)))
    if header is None:
        raise TableError(f"{path} has no header")
    return comments, rows


def corner_of(scene):
    return scene.rsplit("_", 1)[1]


# Lane constraints

DELAY = re.compile(r"^set_(input|output)_delay(?:\s+-(max|min))?\s+(-?\d+(?:\.\d+)?)(\s+-clock_fall)?\s+\{\*\}\$(\w+)\s+"
                   r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]\s*$")
EDGE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")


def read_lane_budgets(path):
    """Port budgets of a lane SDC as (direction, side, value, clock, fall, patterns), in file order. fall marks
    a budget that counts from the falling edge."""
    if not path.is_file():
        raise TableError(f"{path} is missing")
    edges = {}
    rules = []
    text = path.read_text().replace("\\\n", " ")
    for number_, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        match = EDGE.match(line)
        if match:
            edges[match.group(1)] = match.group(2)
            continue
        if not re.match(r"^set_(input|output)_delay\b", line):
            continue
        match = DELAY.match(line)
        if not match or match.group(5) not in edges:
            raise TableError(f"{path}:{number_}: unparsed budget {line!r}")
        direction, side, value, fall, edge, braced, bare = match.groups()
        patterns = (braced or bare).split()
        for one_side in ([side] if side else ["max", "min"]):
            rules.append((direction, one_side, float(value), edges[edge], bool(fall), patterns))
    if not rules:
        raise TableError(f"{path} sets no port budget")
    return rules


def lane_budget(rules, port, direction):
    """{side: (value, clock, fall)} for a port; a later rule replaces an earlier one, as in SDC."""
    found = {}
    for rule_direction, side, value, clock, fall, patterns in rules:
        if rule_direction == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            found[side] = (value, clock, fall)
    return found


def port_order(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def bus(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


# Flat times

def read_clocks(path):
    _, rows = read_rows(path, ["scene", "lane", "what", "clock", "count", "early", "late"])
    periods, pins, registers = {}, {}, {}
    for row in rows:
        where = f"{path} {row}"
        if row["what"] == "period":
            periods[row["clock"]] = number(row["early"], where)
            continue
        middle = (number(row["early"], where) + number(row["late"], where)) / 2
        if row["what"].startswith("pin:"):
            pins[(row["scene"], row["lane"], row["what"][4:], row["clock"])] = middle
        elif row["what"] == "registers":
            registers[(row["scene"], row["lane"], row["clock"])] = middle
        else:
            raise TableError(f"{path}: unknown row {row}")
    if not periods or not pins or not registers:
        raise TableError(f"{path} lacks periods, clock pins or registers")
    return periods, pins, registers


def read_ports(path):
    columns = ["scene", "lane", "port", "direction", "kind", "source", "clock", "edge",
               "rise_early", "rise_late", "fall_early", "fall_late"]
    _, rows = read_rows(path, columns)
    ports = {}
    for row in rows:
        key = (row["scene"], row["lane"], row["port"])
        entry = ports.setdefault(key, {"direction": row["direction"], "source": row["source"],
                                       "arrival": [], "required": []})
        if row["kind"] not in ("arrival", "required") or row["direction"] not in ("input", "output"):
            raise TableError(f"{path}: unparsed row {row}")
        if row["clock"] == "-":
            continue
        values = {}
        for field in ("rise_early", "rise_late", "fall_early", "fall_late"):
            values[field] = None if row[field] == "---" else number(row[field], f"{path} {row}")
        entry[row["kind"]].append((row["clock"], values))
    if not ports:
        raise TableError(f"{path} holds no lane port")
    return ports


def pick(lines, clock, fields, choose):
    found = [times[field] for line_clock, times in lines if line_clock == clock
             for field in fields if times[field] is not None]
    return choose(found) if found else None


def port_budgets(entry, clock, period, reference):
    """Flat budgets of one port from one reference edge: {side: value} in ps."""
    found = {}
    if entry["direction"] == "input":
        late = pick(entry["arrival"], clock, ("rise_late", "fall_late"), max)
        early = pick(entry["arrival"], clock, ("rise_early", "fall_early"), min)
        if late is not None:
            found["max"] = late - reference
        if early is not None:
            found["min"] = early - reference
    else:
        setup = pick(entry["required"], clock, ("rise_late", "fall_late"), min)
        hold = pick(entry["required"], clock, ("rise_early", "fall_early"), max)
        if setup is not None:
            found["max"] = period - (setup - reference)
        if hold is not None:
            found["min"] = reference - hold
    return found


def worse(side, a, b):
    """The more demanding of two budgets: the later arrival or need for max, the earlier for min."""
    if a is None:
        return b
    if b is None:
        return a
    return max(a, b, key=lambda item: item[0]) if side == "max" else min(a, b, key=lambda item: item[0])


def collect(mode, tables, rules, func_rules):
    periods, pins, registers = read_clocks(tables / f"clocks_{mode}.tsv")
    ports = read_ports(tables / f"ports_{mode}.tsv")
    scenes = sorted({scene for scene, _, _ in ports}, key=lambda scene: CORNER_ORDER.get(corner_of(scene), 9))
    clock_ports = {"clk", "ring_clk"}
    groups = {}
    for (scene, lane, port), entry in ports.items():
        if port in clock_ports:
            continue
        group = groups.setdefault(bus(port), {"direction": entry["direction"], "ports": set(), "lane": None,
                                              "clock": None, "flat": {}, "sdc": {}})
        group["ports"].add(port)
        group["unloaded"] = group.get("unloaded", True) and entry["source"] == "unloaded"
        budget = lane_budget(rules, port, entry["direction"])
        if budget:
            group["lane"] = {side: value for side, (value, _, _) in budget.items()}
            group["clock"] = next(iter(budget.values()))[1]
            group["fall"] = next(iter(budget.values()))[2]
        clock = group["clock"]
        if clock is None:
            if entry["arrival"] or entry["required"]:
                group["flat_unbudgeted"] = True
            continue
        # The lane pin that the port counts from: the one that carries its functional clock.
        func_budget = lane_budget(func_rules, port, entry["direction"])
        pin = next(iter(func_budget.values()))[1] if func_budget else "clk"
        corner = corner_of(scene)
        if (scene, lane, pin, clock) not in pins or (scene, lane, clock) not in registers:
            raise TableError(f"no arrival of {clock} at {lane}/{pin} or its registers in {scene}")
        # A budget from the falling edge counts half a period after the rising edge's arrival.
        half = periods[clock] / 2 if group.get("fall") else 0.0
        mean = port_budgets(entry, clock, periods[clock], registers[(scene, lane, clock)] + half)
        at_pin = port_budgets(entry, clock, periods[clock], pins[(scene, lane, pin, clock)] + half)
        for side, value in mean.items():
            if corner in (SETUP_CORNERS if side == "max" else HOLD_CORNERS):
                group["flat"][side] = worse(side, group["flat"].get(side), (value, lane, corner))
        for side, value in at_pin.items():
            if corner in (SETUP_CORNERS if side == "max" else HOLD_CORNERS):
                key = (lane, port, side)
                group["sdc"][key] = worse(side, group["sdc"].get(key), (value, lane, corner))
    lanes_timed = {lane for group in groups.values() for lane, _, _ in group["sdc"]}
    missing = [lane for lane in LANES if lane not in lanes_timed]
    if missing:
        raise TableError(f"{mode}: no timed port in {' '.join(missing)}")
    return scenes, groups


def margin(direction, side, lane_value, flat_value):
    """Positive where the lane's budget is tighter than the flat timing."""
    if side == "max":
        return lane_value - flat_value
    return flat_value - lane_value


# Outputs

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines


def write_budgets(out, mode, groups, run, sources):
    folder = out / "budgets"
    folder.mkdir(parents=True, exist_ok=True)
    corners = ", ".join(corner.upper() for corner in HOLD_CORNERS)
    for lane in LANES:
        lines = [
            f"# {lane} port budgets in {mode} from the flat timing of run {run}",
            f"# Generated by scripts/flat_tables.py from {sources}.",
            "# Delays count from the edge at the lane's clock pin (clk or ring_clk), midway between its early",
            f"# and late arrival. -max is the latest at {SETUP_CORNERS[0].upper()}, -min the earliest at {corners}.",
        ]
        untimed = []
        for name in sorted(groups):
            group = groups[name]
            command = "set_input_delay" if group["direction"] == "input" else "set_output_delay"
            written = False
            for port in sorted(group["ports"], key=port_order):
                target = f"{{{port}}}" if "[" in port else port
                for side in ("max", "min"):
                    entry = group["sdc"].get((lane, port, side))
                    if entry:
                        edge = " -clock_fall" if group.get("fall") else ""
                        lines.append(f"{command} -{side} {entry[0]:.1f} -clock {group['clock']}{edge} "
                                     f"[get_ports {target}]")
                        written = True
            if not written:
                untimed.append(name)
        if untimed:
            lines.append(f"# Not timed in the flat: {' '.join(untimed)}")
        (folder / f"{lane}.{mode}.sdc").write_text("\n".join(lines) + "\n")


def lane_label(entry, with_corner):
    value, lane, corner = entry
    where = f"lane {lane[-1]}" + (f", {corner.upper()}" if with_corner else "")
    return f"{value:.1f} ({where})"


def budget_rows(groups):
    rows = []
    order = {"input": 0, "output": 1}
    for name in sorted(groups, key=lambda name: (order[groups[name]["direction"]], name)):
        group = groups[name]
        ports = f"``{name}`` ({'in' if group['direction'] == 'input' else 'out'})"
        lane = group["lane"] or {}
        cells = [ports, f"``{group['clock']}``" if group["clock"] else "none"]
        looser = []
        timed = False
        for side in ("max", "min"):
            flat = group["flat"].get(side)
            lane_value = lane.get(side)
            cells.append("none" if lane_value is None else f"{lane_value:.0f}")
            cells.append("not timed" if flat is None else lane_label(flat, side == "min"))
            if flat is None or lane_value is None:
                cells.append("")
                continue
            timed = True
            value = margin(group["direction"], side, lane_value, flat[0])
            cells.append(f"{value:+.1f}")
            if value < 0:
                looser.append(side)
        if not lane:
            verdict = "no budget in the lane" + (", timed in the flat" if group.get("flat_unbudgeted") else "")
        elif not timed:
            verdict = "no load in the cluster" if group["unloaded"] else "not timed in the flat"
        elif looser:
            verdict = "looser on " + " and ".join(looser)
        else:
            verdict = "tighter"
        cells.append(verdict)
        rows.append(cells)
    return rows


def read_macro(mode, tables):
    comments, rows = read_rows(tables / f"macro_{mode}.tsv", ["scene", "signal", "capture", "delay", "endpoint", "slack"])
    refclk = None
    for comment in comments:
        match = re.match(r"^refclk\s+([01X])$", comment)
        if match:
            refclk = match.group(1)
    if refclk is None:
        raise TableError(f"macro_{mode}.tsv does not give the logic value of refclk")
    captures = {}
    for row in rows:
        key = (row["scene"], row["capture"], row["signal"])
        entry = captures.setdefault(key, {})
        entry.setdefault(row["endpoint"], {})[row["delay"]] = number(row["slack"], f"macro_{mode}.tsv {row}")
    return refclk, captures


def macro_tables(modes, tables, out, run, scenes_by_mode):
    text = [f"Receive macro sample captures, flat timing of run {run} (scripts/flat_tables.py)",
            f"{'mode':<6} {'corner':<6} {'capture':<8} {'signal':<10} {'captures':>8} {'setup_wns':>10} {'hold_wns':>10}"]
    listing = [f"Every sample capture, flat timing of run {run} (scripts/flat_tables.py)",
               f"{'mode':<6} {'corner':<6} {'signal':<10} {'endpoint':<56} {'setup':>8} {'hold':>8}"]
    rows = []
    for mode in modes:
        refclk, captures = read_macro(mode, tables)
        if not captures:
            if refclk != "0":
                raise TableError(f"no sample capture in {mode}, and rx_refclk is not held")
            reason = f"no launch in {mode} (rx_refclk held)"
            for scene in scenes_by_mode[mode]:
                corner = corner_of(scene).upper()
                text.append(f"{mode:<6} {corner:<6} {'all':<8} {'both':<10} {0:>8}  {reason}")
                rows.append([mode, corner, "every lane and the top", "``smp_data``, ``smp_valid``", "none",
                             reason, reason])
            continue
        for scene in scenes_by_mode[mode]:
            corner = corner_of(scene).upper()
            keys = sorted(key for key in captures if key[0] == scene)
            if mode == "func":
                expected = {(scene, lane, signal) for lane in LANES for signal in ("smp_data", "smp_valid")}
                expected.add((scene, "top", "smp_valid"))
                missing = expected - set(keys)
                if missing:
                    raise TableError(f"no capture in {sorted(missing)}")
            for key in keys:
                _, capture, signal = key
                endpoints = captures[key]
                worst = {}
                for delay in ("max", "min"):
                    slacks = [slack[delay] for slack in endpoints.values() if delay in slack]
                    worst[delay] = min(slacks) if slacks else None
                shown = {delay: "none" if value is None else f"{value:.1f}" for delay, value in worst.items()}
                text.append(f"{mode:<6} {corner:<6} {capture:<8} {signal:<10} {len(endpoints):>8} "
                            f"{shown['max']:>10} {shown['min']:>10}")
                rows.append([mode, corner, capture.replace("u_lane", "lane "), f"``{signal}``", str(len(endpoints)),
                             shown["max"], shown["min"]])
                for endpoint in sorted(endpoints):
                    slack = endpoints[endpoint]
                    listing.append(f"{mode:<6} {corner:<6} {signal:<10} {endpoint:<56} "
                                   f"{slack.get('max', float('nan')):>8.1f} {slack.get('min', float('nan')):>8.1f}")
    (out / "macro_interface.txt").write_text("\n".join(text) + "\n")
    (out / "macro_captures.txt").write_text("\n".join(listing) + "\n")
    rst = [f".. Generated by scripts/flat_tables.py from the flat timing of run {run}; do not edit.", ""]
    rst += list_table("Sample captures behind the receive macro (slack in ps)",
                      ["Mode", "Corner", "Capture", "Signal", "Registers", "Worst setup", "Worst hold"], rows)
    (out / "macro_interface.rst").write_text("\n".join(rst) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, type=Path, help="folder of the flat timing dumps")
    parser.add_argument("--out", type=Path, help="folder for the tables (default: --tables)")
    parser.add_argument("--run", required=True, help="run that made the layouts, named in every table")
    parser.add_argument("--sources", default="build/xtc_cluster and build/xtc_lane",
                        help="layouts named in the budget files")
    parser.add_argument("--lane-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="the lane's constraints of a mode (default constraints/xtc_lane.MODE.sdc)")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    args = parser.parse_args()
    out = args.out or args.tables
    sdc = {mode: Path(f"constraints/xtc_lane.{mode}.sdc") for mode in set(args.modes) | {"func"}}
    sdc.update({mode: Path(path) for mode, path in (item.split("=", 1) for item in args.lane_sdc)})
    try:
        rules = {mode: read_lane_budgets(path) for mode, path in sdc.items()}
        out.mkdir(parents=True, exist_ok=True)
        scenes_by_mode = {}
        rst = [f".. Generated by scripts/flat_tables.py from the flat timing of run {args.run}; do not edit.", "",
               "Budgets count from the mean clock arrival at the lane's registers, as the lane's constraints",
               "do. Max is taken at SS and min at the earliest of SS, TT and FF, each from the lane that sets",
               "it. A positive margin means that the lane's budget is tighter than the flat timing. Input",
               "budgets are arrivals as they stand, without the common clock path credit that the flat timing",
               "gives paths from the top's registers, while output budgets come from required times that hold it.",
               ""]
        for mode in args.modes:
            scenes, groups = collect(mode, args.tables, rules[mode], rules["func"])
            scenes_by_mode[mode] = scenes
            write_budgets(out, mode, groups, args.run, args.sources)
            rst += list_table(f"Port budgets in {mode} (ps)",
                              ["Ports", "Clock", "Lane max", "Flat max", "Margin", "Lane min", "Flat min",
                               "Margin", "Lane's budget"], budget_rows(groups))
            rst.append("")
        (out / "port_budgets.rst").write_text("\n".join(rst))
        macro_tables(args.modes, args.tables, out, args.run, scenes_by_mode)
    except TableError as error:
        print(f"FLAT TABLES FAIL: {error}")
        return 1
    print(f"FLAT TABLES PASS: {out}/macro_interface.txt, macro_interface.rst, macro_captures.txt, "
          f"port_budgets.rst, budgets/")
    return 0


if __name__ == "__main__":
    sys.exit(main())
