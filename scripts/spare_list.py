#!/usr/bin/env python3
"""Spare cells of a level's DEF as a CSV, one row per spare, for the metal-only fixes."""

import argparse
import csv
import re
import sys
from pathlib import Path

import spares

COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)\b")


def read_spares(path):
    text = Path(path).read_text()
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    section = re.search(r"\nCOMPONENTS (\d+) ;\n(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        sys.exit(f"{path}: no units or no COMPONENTS section")
    scale = int(units.group(1))

    # one entry per component, each ending with its semicolon
    entries = [" ".join(entry.split()) for entry in re.split(r"\n\s*(?=- )", "\n" + section.group(2)) if entry.strip()]
    if len(entries) != int(section.group(1)):
        sys.exit(f"{path}: {len(entries)} component entries, the section header says {section.group(1)}")
    rows = []
    for entry in entries:
        if not entry.startswith("- ") or not entry.endswith(";"):
            sys.exit(f"{path}: cannot read the component line '{entry[:120]}'")
        name = entry.split()[1].replace("\\", "")
        if not spares.is_spare(name):
            continue
        match = COMPONENT.match(entry)
        if not match:
            sys.exit(f"{path}: cannot read the placement of spare {name} in '{entry[:120]}'")
        cluster = spares.cluster_of(name)
        if cluster is None:
            sys.exit(f"{path}: {name} is not named as a spare of a cluster")
        master, x, y, orient = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
        rows.append((name, master, f"{x / scale:.3f}", f"{y / scale:.3f}", orient, cluster))
    if not rows:
        sys.exit(f"{path}: no spare cells (no instance named {spares.PREFIX}*)")
    return sorted(rows, key=lambda row: (row[5], row[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("-o", "--output", default="-", help="CSV file, or - for standard output")
    args = parser.parse_args()

    rows = read_spares(args.def_file)
    stream = sys.stdout if args.output == "-" else open(args.output, "w", newline="")
    writer = csv.writer(stream)
    writer.writerow(("name", "cell", "x_um", "y_um", "orientation", "cluster"))
    writer.writerows(rows)
    if stream is not sys.stdout:
        stream.close()
        clusters = len({row[5] for row in rows})
        print(f"{args.output}: {len(rows)} spares in {clusters} clusters from {args.def_file}")


if __name__ == "__main__":
    main()
