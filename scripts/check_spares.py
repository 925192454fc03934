#!/usr/bin/env python3
"""Holds the spare cells of a placed or routed level to their reach over the placement area and their share of its cells."""

import argparse
import collections
import re
import sys

import numpy

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Points of the placement area, along every row
SAMPLE_STEP = 0.5


class CheckError(Exception):
    """An input that cannot be read."""


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror or error}") from error


def read_settings(path):
    settings = {}
    text = read_text(path)
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    needed = ["spare_prefix", "spare_reach", "spare_share", "spare_cells", "spare_tie", "spare_floor_masters"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise CheckError(f"{path} sets no {', '.join(missing)}")
    return settings


def read_lef(paths):
    """Macro sizes and site heights, in um."""
    sizes = {}
    for path in paths:
        text = read_text(path)
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    scale = float(units.group(1))
    rows = [(site, float(x) / scale, float(y) / scale, int(count), float(step) / scale)
            for site, x, y, count, step in
            re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
    if not rows:
        raise CheckError(f"{path} has no rows")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    components = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[name] = {
            "master": master,
            "at": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
            "orient": place.group(3) if place else None,
            "halo": tuple(float(value) / scale for value in halo.groups()) if halo else (0.0, 0.0, 0.0, 0.0),
        }
    blockages = [tuple(float(value) / scale for value in box) for box in
                 re.findall(r"^\s*- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)]
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no NETS section")
    for entry in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", section.group(1), re.M):
        nets[entry.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in
                                                  re.findall(r"\( (\S+) (\S+) \)", entry.group(2))]
    return rows, components, blockages, nets


def read_spares(path):
    """Spare cells by name: master, x, y, group, and the change that used it or None."""
    entries = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split() != ["name", "master", "x", "y", "group", "change"]:
        raise CheckError(f"{path} does not start with the line: name master x y group change")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 6:
            raise CheckError(f"{path}:{number}: cannot read the line")
        try:
            entries[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), int(fields[4]),
                                  None if fields[5] == "-" else fields[5])
        except ValueError as error:
            raise CheckError(f"{path}:{number}: cannot read the line") from error
    if not entries:
        raise CheckError(f"{path} lists no spare cell")
    return entries


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def check(self, passed, what, detail):
        self.failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {self.level}: {what}: {detail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--spares", help="reports/spares.txt of the level, checked against the DEF")
    parser.add_argument("--settings", required=True, help="layout settings of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sites and every macro")
    args = parser.parse_args()

    report = Report(args.level)
    try:
        settings = read_settings(args.settings)
        sizes = read_lef(args.lef)
        rows, components, blockages, nets = read_def(args.def_path)
        listed = read_spares(args.spares) if args.spares else None
    except CheckError as error:
        print(f"FAIL  {args.level}: {error}")
        print("SPARES FAIL")
        return 1

    prefix = settings["spare_prefix"][0]
    reach = float(settings["spare_reach"][0])
    share_limit = float(settings["spare_share"][0])
    cells = settings["spare_cells"]
    labels = dict(zip(cells[0::2], cells[1::2]))
    tie = settings["spare_tie"][0]
    clock_pins = {tuple(item.split()) for item in re.findall(r"\{([^{}]*)\}", " ".join(
        re.findall(r"^\s*set\s+spare_clock_pins\s+(\{.*\})\s*$", read_text(args.settings), re.M)))}

    def size(master):
        if master not in sizes:
            raise CheckError(f"no LEF gives the size of {master}")
        return sizes[master]

    try:
        # Placement area: the rows above the floor blocks, less placement blockages
        floor = -1e9
        for name, item in components.items():
            if item["master"] in settings["spare_floor_masters"] and item["at"]:
                height = size(item["master"])[1]
                if item["orient"] in ("E", "W", "FE", "FW"):
                    height = size(item["master"])[0]
                floor = max(floor, item["at"][1] + height + item["halo"][3])
        samples = []
        for site, x, y, count, step in rows:
            height = size(site)[1]
            middle = y + height / 2
            if middle < floor:
                continue
            position = x + SAMPLE_STEP / 2
            while position < x + count * step:
                if not any(bx0 <= position <= bx1 and by0 <= middle <= by1 for bx0, by0, bx1, by1 in blockages):
                    samples.append((position, middle))
                position += SAMPLE_STEP
        if not samples:
            raise CheckError("the placement area is empty")

        # Spare cells and their groups
        spares = {}
        groups = collections.defaultdict(dict)
        for name, item in components.items():
            match = re.fullmatch(re.escape(prefix) + r"(\d+)_(\w+)", name)
            if not match:
                continue
            if item["at"] is None:
                raise CheckError(f"spare {name} is not placed")
            width, height = size(item["master"])
            centre = (item["at"][0] + width / 2, item["at"][1] + height / 2)
            spares[name] = (item["master"], centre, int(match.group(1)))
            groups[int(match.group(1))][match.group(2)] = (item["master"], centre)
        if not spares:
            raise CheckError(f"no component named {prefix}*")
    except CheckError as error:
        print(f"FAIL  {args.level}: {error}")
        print("SPARES FAIL")
        return 1

    # Report against the layout
    if listed is not None:
        differ = sorted(set(listed) ^ set(spares))
        moved = [name for name in set(listed) & set(spares)
                 if listed[name][0] != spares[name][0] or listed[name][3] != spares[name][2]
                 or abs(listed[name][1] - spares[name][1][0]) > 0.001 or abs(listed[name][2] - spares[name][1][1]) > 0.001]
        report.check(not differ and not moved, "spares.txt against the layout",
                     f"{len(listed)} listed, {len(spares)} in the layout"
                     + (f", {len(differ)} in only one, such as {differ[0]}" if differ else "")
                     + (f", {len(moved)} differ, such as {sorted(moved)[0]}" if moved else ""))

    # Complete groups
    incomplete = []
    for group, members in sorted(groups.items()):
        wrong = [label for label, master in labels.items() if members.get(label, (None,))[0] != master]
        ties = [label for label in members if label.startswith("tie_")]
        if wrong or not ties or any(members[label][0] != tie for label in ties):
            incomplete.append(f"{group} ({', '.join(wrong) or 'ties'})")
    report.check(not incomplete, "every group complete",
                 f"{len(groups)} groups of {len(labels)} cells and their ties"
                 + (f"; incomplete: {', '.join(incomplete[:4])}" if incomplete else ""))

    # Spares that a change used are judged as logic, and only the others as spares
    used = {name for name, entry in (listed or {}).items() if entry[4] is not None}
    unknown = sorted(used - set(spares))
    report.check(not unknown, "used spares in the layout",
                 f"{len(used)} used by changes" + (f", {len(unknown)} not in the layout, such as {unknown[0]}"
                                                   if unknown else ""))
    for name in used & set(spares):
        master, centre, group = spares.pop(name)
        members = groups[group]
        members.pop(name[len(f"{prefix}{group}_"):], None)
        if not members:
            groups.pop(group)

    # Ties and the clock
    pin_net = {}
    for net_name, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                pin_net[(inst, pin)] = net_name
    tied_wrong = []
    clocked_wrong = []
    for (name, pin), net_name in sorted(pin_net.items()):
        master, centre, group = spares[name]
        label = name[len(f"{prefix}{group}_"):]
        if label.startswith("tie_"):
            continue
        if (label, pin) in clock_pins:
            if net_name.startswith(prefix):
                clocked_wrong.append(f"{name}/{pin}")
        elif not re.fullmatch(re.escape(f"{prefix}{group}_low_") + r"\d+", net_name):
            tied_wrong.append(f"{name}/{pin} on {net_name}")
    clock_labels = collections.Counter(label for label, _ in clock_pins)
    expected = sum(clock_labels[name[len(f"{prefix}{group}_"):]] for name, (_, _, group) in spares.items())
    clocked = sum(1 for (name, pin) in pin_net if (name[len(f"{prefix}{spares[name][2]}_"):], pin) in clock_pins)
    if clocked != expected:
        clocked_wrong.append(f"{expected - clocked} clock pins unconnected")
    report.check(not tied_wrong, "spare inputs on their group's ties",
                 f"{len(tied_wrong)} elsewhere" + (f", such as {tied_wrong[0]}" if tied_wrong else ""))
    report.check(not clocked_wrong, "spare flops on the clock",
                 f"{clocked} clock pins" + (f", {'; '.join(clocked_wrong[:2])}" if clocked_wrong else ""))

    # Reach
    centres = {group: (sum(centre[0] for _, centre in members.values()) / len(members),
                       sum(centre[1] for _, centre in members.values()) / len(members))
               for group, members in groups.items()}
    worst = -1.0
    worst_point = None
    for x, y in samples:
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
        if nearest > worst:
            worst, worst_point = nearest, (x, y)
    report.check(worst <= reach, "reach",
                 f"farthest point of the placement area ({worst_point[0]:.1f}, {worst_point[1]:.1f}) um is "
                 f"{worst:.1f} um from a group centre along x plus y, limit {reach:.1f} um "
                 f"({len(samples)} points every {SAMPLE_STEP} um along the rows)")

    # Reach of each cell type, from the unused spares of that type alone
    points = numpy.array(samples)
    by_master = collections.defaultdict(list)
    for master, centre, group in spares.values():
        if master != tie:
            by_master[master].append(centre)
    type_reach = {}
    for master, centres_of_type in sorted(by_master.items()):
        distances = numpy.full(len(points), numpy.inf)
        for cx, cy in centres_of_type:
            distances = numpy.minimum(distances, numpy.abs(points[:, 0] - cx) + numpy.abs(points[:, 1] - cy))
        farthest = int(numpy.argmax(distances))
        type_reach[master] = (float(distances[farthest]), tuple(points[farthest]))
    short = {master: value for master, value in type_reach.items() if value[0] > reach}
    worst_type = max(type_reach, key=lambda master: type_reach[master][0])
    report.check(not short, "reach of each cell type",
                 f"{len(type_reach)} types, farthest {worst_type} at {type_reach[worst_type][0]:.1f} um from "
                 f"({type_reach[worst_type][1][0]:.1f}, {type_reach[worst_type][1][1]:.1f}) um"
                 + (f"; over {reach:.1f} um: " + ", ".join(f"{master} {value[0]:.1f} um" for master, value in
                                                          sorted(short.items())) if short else ""))

    # Share
    standard = sum(1 for name, item in components.items() if STANDARD_CELL.match(item["master"])
                   and not NOT_COUNTED.match(item["master"]) and name not in spares)
    gates = sum(1 for master, _, _ in spares.values() if master != tie)
    share = gates / standard if standard else 0.0
    report.check(share >= share_limit, "share",
                 f"{gates} spare cells and {len(spares) - gates} ties, {100 * share:.2f}% of {standard} other "
                 f"standard cells, limit {100 * share_limit:.0f}%")

    print("SPARES PASS" if report.failures == 0 else f"SPARES FAIL: {report.failures} checks")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
