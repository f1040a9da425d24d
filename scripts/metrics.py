#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure, from the final layouts."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

import spares

UTILIZATION_TARGET = 54.0
CHANNEL_LIMIT = 12.0
SLVT_LIMIT = 25.0
HOLD_AREA_LIMIT = 8.0
PARTITIONS = 4

# instances that the router's hold repair adds are named hold1, hold2 and so on
HOLD_NAME = re.compile(r"^hold\d+$")

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
FILL = ("FILLER", "DECAP")
INSTANCE_RE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\(")


class Unreadable(Exception):
    pass


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1) if kind else ""
    return sizes, classes


def section(text, name, path):
    match = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable(f"{path}: no units")
    scale = 1.0 / int(units.group(1))
    rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    if not rows:
        raise Unreadable(f"{path}: no rows")
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x), int(y)
        boxes.append((x, y, x + int(count_x) * int(step_x), y + max(1, int(count_y)) * max(int(step_y), 0)))
    components = {}
    pattern = r"\n    - (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, section(text, "COMPONENTS", path)):
        components[name.replace("\\", "")] = (master, int(x) * scale, int(y) * scale, orient)
    return {"rows": boxes, "scale": scale, "components": components}


def core_box(design, sizes):
    # a row's height is its site's, which the row statement leaves out
    left = min(box[0] for box in design["rows"]) * design["scale"]
    right = max(box[2] for box in design["rows"]) * design["scale"]
    bottom = min(box[1] for box in design["rows"]) * design["scale"]
    top_row = max(box[1] for box in design["rows"]) * design["scale"]
    site_height = min(height for (width, height) in sizes.values() if height > 0.2)
    return left, bottom, right, top_row + site_height


def read_netlist(path):
    cells = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for line in Path(path).read_text().splitlines():
        match = INSTANCE_RE.match(line)
        if match and match.group(1) not in keywords:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise Unreadable(f"{path}: no instances")
    return cells


def utilization(design, sizes, classes):
    left, bottom, right, top = core_box(design, sizes)
    cells = macros = 0.0
    # spare cells are placed cells and count here
    for name, (master, *_) in design["components"].items():
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        if classes[master] == "BLOCK":
            macros += area
        elif not master.startswith(FILL):
            cells += area
    return 100.0 * cells / ((right - left) * (top - bottom) - macros)


def channels(design, sizes):
    def box(name):
        if name not in design["components"]:
            raise Unreadable(f"no instance {name} in the top's DEF")
        master, x, y, orient = design["components"][name]
        width, height = sizes[master]
        return x, y, x + width, y + height

    gaps = {}
    for west, east in (("u_part0", "u_part1"), ("u_part2", "u_part3")):
        gaps[f"{west} to {east}"] = box(east)[0] - box(west)[2]
    return gaps


def vt_counts(cells):
    counts = {"R": 0, "L": 0, "SL": 0}
    for master in cells.values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and not master.startswith(PHYSICAL_ONLY):
            counts[match.group(1)] += 1
    return counts


def hold_area(cells, sizes):
    hold = total = 0.0
    count = 0
    for name, master in cells.items():
        if not re.search(r"_ASAP7_75t_(R|L|SL)$", master) or master.startswith(FILL):
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        total += area
        # spare buffers are never hold buffers, whatever the pattern of hold names becomes
        if HOLD_NAME.match(name) and not spares.is_spare(name):
            hold += area
            count += 1
    return hold, total, count


def spare_area(design, sizes, classes):
    """Count and area of the spares, and the area of every standard cell of the level."""
    spare_cells = 0
    area = cells = 0.0
    for name, (master, *_) in design["components"].items():
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        if classes[master] == "BLOCK" or master.startswith(FILL):
            continue
        cell_area = sizes[master][0] * sizes[master][1]
        cells += cell_area
        if spares.is_spare(name):
            spare_cells += 1
            area += cell_area
    return spare_cells, area, cells


def clock_figures(path, layout):
    report = json.loads(Path(path).read_text())
    found = {}

    # figures of a run on another layout are not this layout's
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    judged = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
    if digest not in judged.values():
        raise Unreadable(f"the run in {path} judged another layout than {layout} ({', '.join(judged) or 'no DEF'})")

    def visit(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if isinstance(value, dict) and isinstance(value.get("value"), (int, float)):
                    value = value["value"]
                if isinstance(value, (int, float)) and re.match(r"clock_(skew|latency)_ns$", key):
                    found[key] = value
                else:
                    visit(value)
        elif isinstance(node, list):
            for item in node:
                visit(item)

    visit(report.get("figures", {}))
    for check in report.get("checks", {}).values():
        visit(check.get("figures", {}))
    return report.get("verdict", "?"), found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEF")
    parser.add_argument("--part-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--label", default="final", help="what the inputs are, for the table")
    args = parser.parse_args()

    rows = []

    def row(name, level, figure, target, passed):
        rows.append((name, level, figure, target, passed))

    def guarded(name, level, target, work):
        try:
            work()
        except (Unreadable, OSError, ValueError, KeyError, ZeroDivisionError, json.JSONDecodeError) as error:
            row(name, level, f"unreadable: {error}", target, False)

    sizes, classes = read_lef_sizes(args.lef)

    designs, netlists = {}, {}
    for level, def_path, netlist_path in (("las_part", args.part_def, args.part_netlist),
                                          ("las_top", args.top_def, args.top_netlist)):
        guarded("layout", level, "-", lambda: designs.__setitem__(level, read_def(def_path)))
        guarded("netlist", level, "-", lambda: netlists.__setitem__(level, read_netlist(netlist_path)))

    # utilization of the partition, standard cells over the core less the macros
    if "las_part" in designs:
        def part_utilization():
            value = utilization(designs["las_part"], sizes, classes)
            row("utilization", "las_part", f"{value:.1f}%", f"{UTILIZATION_TARGET:.0f}%",
                round(value) == UTILIZATION_TARGET)
        guarded("utilization", "las_part", f"{UTILIZATION_TARGET:.0f}%", part_utilization)

    # channels between the west and east partitions
    if "las_top" in designs:
        def top_channels():
            for name, gap in channels(designs["las_top"], sizes).items():
                row(f"channel {name}", "las_top", f"{gap:.3f} um", f"<= {CHANNEL_LIMIT:.0f} um",
                    0.0 < gap <= CHANNEL_LIMIT)
        guarded("channels", "las_top", f"<= {CHANNEL_LIMIT:.0f} um", top_channels)

    # spare cells of each level, which both levels must hold
    spare_totals = {}
    for level, copies in (("las_part", PARTITIONS), ("las_top", 1)):
        def spare_rows():
            if level not in designs:
                raise Unreadable("no layout")
            count, area, cells = spare_area(designs[level], sizes, classes)
            row("spare cells", level, f"{count} cells, {area:.1f} um2, {100.0 * area / cells:.2f}% of {cells:.1f} um2",
                "> 0 cells", count > 0)
            spare_totals[level] = (copies * count, copies * area, copies * cells)
        guarded("spare cells", level, "> 0 cells", spare_rows)
    if len(spare_totals) == 2:
        count, area, cells = (sum(figures) for figures in zip(*spare_totals.values()))
        row("spare cells", "whole", f"{count} cells, {area:.1f} um2, {100.0 * area / cells:.2f}% of {cells:.1f} um2",
            "stated", True)

    # threshold voltages and hold buffers, per level and over the whole store
    if len(netlists) == 2:
        copies = {"las_part": PARTITIONS, "las_top": 1}
        totals = {"R": 0, "L": 0, "SL": 0}
        for level in ("las_part", "las_top"):
            counts = vt_counts(netlists[level])
            cells = sum(counts.values())
            share = 100.0 * counts["SL"] / cells if cells else float("nan")
            row("SLVT share", level, f"{share:.1f}% of {cells} cells", f"<= {SLVT_LIMIT:.0f}%", cells > 0 and share <= SLVT_LIMIT)
            for vt in totals:
                totals[vt] += copies[level] * counts[vt]
        cells = sum(totals.values())
        share = 100.0 * totals["SL"] / cells if cells else float("nan")
        row("SLVT share", "whole", f"{share:.1f}% of {cells} cells", f"<= {SLVT_LIMIT:.0f}%", cells > 0 and share <= SLVT_LIMIT)

        def hold_rows():
            hold_total = area_total = 0.0
            for level in ("las_part", "las_top"):
                hold, area, count = hold_area(netlists[level], sizes)
                row("hold buffer area", level, f"{100.0 * hold / area:.2f}% ({count} cells, {hold:.1f} um2)",
                    f"< {HOLD_AREA_LIMIT:.0f}%", 100.0 * hold / area < HOLD_AREA_LIMIT)
                hold_total += copies[level] * hold
                area_total += copies[level] * area
            row("hold buffer area", "whole", f"{100.0 * hold_total / area_total:.2f}%", f"< {HOLD_AREA_LIMIT:.0f}%",
                100.0 * hold_total / area_total < HOLD_AREA_LIMIT)
        guarded("hold buffer area", "-", f"< {HOLD_AREA_LIMIT:.0f}%", hold_rows)

    # skew and insertion delay from each level's sign-off run
    for level, path, layout in (("las_part", args.part_report, args.part_def),
                                ("las_top", args.top_report, args.top_def)):
        def clock_rows():
            verdict, found = clock_figures(path, layout)
            if not found:
                raise Unreadable(f"{path} holds no clock_skew or clock_latency figure (verdict {verdict})")
            for key, value in sorted(found.items()):
                row(key, level, f"{value * 1000.0:.1f} ps", "reported", True)
        guarded("clock skew and latency", level, "reported", clock_rows)

    print(f"{'figure':34} {'level':9} {'value':44} {'target':10} result   ({args.label})")
    for name, level, figure, target, passed in rows:
        print(f"{name:34} {level:9} {figure:44} {target:10} {'pass' if passed else 'FAIL'}")
    failed = sum(1 for r in rows if not r[4])
    print(f"METRICS {'PASS' if failed == 0 else 'FAIL'} {len(rows) - failed} of {len(rows)} rows met")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
