#!/usr/bin/env python3
"""Pin order of a placed level from its DEF: each port with its edge, layer and position, as CSV."""
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit(f"pin_order: no PINS section in {options.def_file}")

    rows = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name:
            continue
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and layer and placed):
            sys.exit(f"pin_order: port {name.group(1)} has no direction, layer or place")
        x, y = int(placed.group(1)), int(placed.group(2))
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        rows.append((name.group(1), direction.group(1).lower(), edge, layer.group(1), x / units, y / units))

    if not rows:
        sys.exit(f"pin_order: no signal ports in {options.def_file}")
    # order along each edge: west and east from south to north, south and north from west to east
    rows.sort(key=lambda row: (row[2], row[5] if row[2] in ("west", "east") else row[4]))
    order = {}
    with open(options.csv_file, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "edge", "order", "layer", "x_um", "y_um"])
        for row in rows:
            order[row[2]] = order.get(row[2], 0) + 1
            writer.writerow([*row[:3], order[row[2]], *row[3:]])
    counts = {}
    for row in rows:
        counts[row[2]] = counts.get(row[2], 0) + 1
    print(f"pin_order: {len(rows)} ports; " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
