#!/usr/bin/env python3
"""Worst slack across the lanes' edges with the lanes' views against flat timing, from two edge tables."""

import argparse
import sys

KEY = ("scene", "lane", "group", "direction", "check", "launch", "capture")


def read_table(path):
    means = {}
    references = []
    rows = {}
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("# mean clk "):
                scene, mean = line.split()[3:5]
                means[scene] = float(mean)
                continue
            if line.startswith("# reference "):
                references.append(line[len("# reference "):])
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header[:len(KEY)] != list(KEY):
                    raise ValueError(f"{path}:{number}: unexpected header {line!r}")
                continue
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            row = dict(zip(header, fields))
            key = tuple(row[name] for name in KEY)
            if key in rows:
                raise ValueError(f"{path}:{number}: {key} twice")
            if row["slack"] != "none":
                row["slack"] = float(row["slack"])
            rows[key] = row
    if header is None or not rows:
        raise ValueError(f"{path}: no rows")
    if not means:
        raise ValueError(f"{path}: no mean clk arrival")
    return means, references, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="edge table with the lanes' timing views")
    parser.add_argument("--flat", required=True, help="edge table of the flat design")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference allowed (ps)")
    parser.add_argument("--run", default="unnamed", help="run that made the layouts")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    try:
        view_means, view_references, views = read_table(args.views)
        flat_means, flat_references, flat = read_table(args.flat)
    except (OSError, ValueError) as error:
        print(f"EDGE FAIL: {error}")
        return 1
    # The port budgets of both loads must count from the same registers.
    if view_references != flat_references:
        print(f"EDGE FAIL: the loads took different reference registers: views {view_references}, "
              f"flat {flat_references}")
        return 1

    # A load that found no path at all would pass every group.
    for lane in sorted({key[1] for key in views} | {key[1] for key in flat}):
        for scene in sorted(set(view_means)):
            for check in ("setup", "hold"):
                for name, table in (("views", views), ("flat", flat)):
                    if not any(key[1] == lane and key[0] == scene and key[4] == check
                               and isinstance(row["slack"], float) for key, row in table.items()):
                        print(f"EDGE FAIL: no {check} path across the edge of {lane} in {scene} with the {name}")
                        return 1

    failures = []
    lines = [f"Worst slack across the lanes' edges, views against flat, run {args.run}", ""]
    for reference in view_references:
        lines.append(f"port budgets of both loads from {reference}")
    for scene in sorted(set(view_means) | set(flat_means)):
        lines.append(f"mean clk arrival over the registers each load sees, {scene}: "
                     f"views {view_means.get(scene, float('nan')):.1f} ps, "
                     f"flat {flat_means.get(scene, float('nan')):.1f} ps")
    lines.append("")
    lines.append(f"{'scene':8} {'lane':8} {'group':15} {'check':5} {'launch':9} {'capture':9} "
                 f"{'views':>9} {'flat':>9} {'diff':>7}")

    for key in sorted(set(views) | set(flat)):
        scene, lane, group, direction, check, launch, capture = key
        view = views.get(key, {}).get("slack", "missing")
        whole = flat.get(key, {}).get("slack", "missing")
        if isinstance(view, float) and isinstance(whole, float):
            difference = view - whole
            text = f"{view:9.1f} {whole:9.1f} {difference:7.1f}"
            if abs(difference) > args.limit:
                failures.append((abs(difference), f"{lane} {group} {check} {launch}>{capture} in {scene} "
                                 f"{difference:+.1f} ps"))
                text += "  over"
        else:
            text = f"{str(view):>9} {str(whole):>9} {'-':>7}"
            if view != whole:
                failures.append((float("inf"), f"{lane} {group} {check} {launch}>{capture} in {scene}: "
                                 f"views {view}, flat {whole}"))
                text += "  over"
        lines.append(f"{scene:8} {lane:8} {group:15} {check:5} {launch:9} {capture:9} {text}")

    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        print("\n".join(line for line in lines if line.startswith(("mean", "port")) or line.endswith("over")))
    else:
        print("\n".join(lines))
    if failures:
        failures.sort(reverse=True)
        print(f"EDGE FAIL: {len(failures)} of {len(set(views) | set(flat))} groups differ by more than "
              f"{args.limit:g} ps; worst " + "; ".join(text for _, text in failures[:5]))
        return 1
    print(f"EDGE PASS: {len(views)} groups within {args.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
