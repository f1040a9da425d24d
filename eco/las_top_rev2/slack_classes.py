#!/usr/bin/env python3
"""Worst slack by class of path, before and after a change, from two sign-off runs.

Reads each run's endpoint slacks (timing/MODE/CORNER/sta.tsv) and groups the
endpoints by the unit of their start and end, as the flat session's class report
does. Prints, for each mode, corner and side, every class that comes within the
limit in either run, with its worst slack before and after, and the endpoints
whose slack moved most.
"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

PORT_PREFIXES = ("rd_", "wr_", "reg_", "scan_in", "scan_out", "jtag_")


def level(name, kind):
    if "/" not in name:
        for prefix in PORT_PREFIXES:
            if name.startswith(prefix):
                return f"{kind} port {prefix}*"
        return f"{kind} port {name}"
    if name.startswith("u_part") and name[6:7].isdigit() and name[7:8] == "/":
        return "partition"
    parts = name.split("/")[0].split(".")
    if len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    if len(parts) > 1:
        return parts[0]
    return "top"


def read_slacks(path):
    if not path.is_file():
        sys.exit(f"FAIL slack classes: {path} is missing")
    slacks = {"max": {}, "min": {}}
    rows = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in slacks:
            sys.exit(f"FAIL slack classes: {path}:{number}: cannot read '{line[:120]}'")
        side, _, _, value, end, start = fields[1:]
        try:
            slack_ps = float(value) * 1000.0
        except ValueError:
            sys.exit(f"FAIL slack classes: {path}:{number}: slack '{value}' is not a number")
        key = (end, start)
        if key not in slacks[side] or slack_ps < slacks[side][key]:
            slacks[side][key] = slack_ps
        rows += 1
    if rows == 0:
        sys.exit(f"FAIL slack classes: {path} holds no endpoint slack")
    return slacks


def by_class(slacks):
    classes = defaultdict(list)
    for (end, start), slack_ps in slacks.items():
        classes[f"{level(start, 'input')} -> {level(end, 'output')}"].append(slack_ps)
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="sign-off folder of the first run")
    parser.add_argument("--after", required=True, type=Path, help="sign-off folder of the second run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--limit-ps", type=float, default=100.0, help="classes and endpoints within this slack")
    parser.add_argument("--moved", type=int, default=8, help="endpoints listed by their change")
    args = parser.parse_args()

    print(f"worst slack by class, ps: before {args.before}, after {args.after}; classes within {args.limit_ps:.0f} ps")
    for mode in args.modes:
        for corner in args.corners:
            runs = [read_slacks(folder / "timing" / mode / corner / "sta.tsv") for folder in (args.before, args.after)]
            for side, check in (("max", "setup"), ("min", "hold")):
                before, after = runs[0][side], runs[1][side]
                if set(before) != set(after):
                    print(f"\n{mode} {corner} {check}: {len(set(before) ^ set(after))} endpoint pairs are in one run only")
                classes_before, classes_after = by_class(before), by_class(after)
                print(f"\n{mode} {corner} {check}")
                print(f"  {'class':60s} {'paths':>6s} {'before':>8s} {'after':>8s} {'change':>8s}")
                rows = []
                for name in set(classes_before) | set(classes_after):
                    worst_before = min(classes_before.get(name, [float("inf")]))
                    worst_after = min(classes_after.get(name, [float("inf")]))
                    if min(worst_before, worst_after) <= args.limit_ps:
                        rows.append((min(worst_before, worst_after), name, len(classes_after.get(name, [])),
                                     worst_before, worst_after))
                for _, name, count, worst_before, worst_after in sorted(rows):
                    print(f"  {name:60s} {count:6d} {worst_before:8.1f} {worst_after:8.1f} {worst_after - worst_before:+8.1f}")
                moved = sorted(((after[key] - before[key], key) for key in set(before) & set(after)
                                if min(before[key], after[key]) <= args.limit_ps))
                if moved:
                    print(f"  endpoints within the limit that lost most: "
                          + ", ".join(f"{end} from {start} {change:+.1f}" for change, (end, start) in moved[:args.moved]))


if __name__ == "__main__":
    main()
