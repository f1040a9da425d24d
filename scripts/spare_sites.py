#!/usr/bin/env python3
"""Sites of the spare clusters: a greedy cover of a level's control registers.

Reads the DEF of the global placement that the spares are added to, and prints the
LAS_SPARE_SITES line of the level's configuration, which is committed with this
script as its generator. Every control register then lies within the radius
(Manhattan) of a site, and a cluster of the given size fits in the rows at each.
"""

import argparse
import re
import sys
from pathlib import Path

import spares


def read_def(path):
    text = Path(path).read_text()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for x, y, count, step in re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text):
        rows.append((int(y) * scale, int(x) * scale, (int(x) + int(count) * int(step)) * scale))
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    cells = re.findall(r"\n    - (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components)
    return rows, [(name.replace("\\", ""), master, int(x) * scale, int(y) * scale) for name, master, x, y in cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(spares.DATAPATH))
    parser.add_argument("def_file")
    parser.add_argument("--radius", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--width", type=float, default=2.7, help="cluster width, um")
    parser.add_argument("--rows", type=int, default=4, help="cluster height in rows")
    parser.add_argument("--step", type=float, default=0.54, help="candidate grid, um")
    args = parser.parse_args()

    rows, cells = read_def(args.def_file)
    row_height = 0.27
    targets = [(x + 0.5, y + row_height / 2) for name, master, x, y in cells
               if spares.is_control_register(args.level, name, master)]
    if not targets:
        sys.exit(f"{args.def_file}: no control registers")

    # a candidate is a cluster centre whose box lies inside rows on every row it spans
    by_y = {}
    for y, left, right in rows:
        by_y.setdefault(round(y, 3), []).append((left, right))
    bottom = min(by_y)
    top = max(by_y)
    candidates = []
    y = bottom
    while y + args.rows * row_height <= top + row_height + 1e-6:
        spans = [by_y.get(round(y + k * row_height, 3), []) for k in range(args.rows)]
        if all(spans):
            x = min(left for left, _ in spans[0])
            right_end = max(right for _, right in spans[0])
            while x + args.width <= right_end + 1e-6:
                if all(any(left <= x and x + args.width <= right for left, right in span) for span in spans):
                    candidates.append((round(x + args.width / 2, 3), round(y + args.rows * row_height / 2, 3)))
                x += args.step
        y += 4 * row_height

    uncovered = set(range(len(targets)))
    sites = []
    while uncovered:
        best, best_cover = None, set()
        for candidate in candidates:
            cover = {index for index in uncovered if spares.manhattan(candidate, targets[index]) <= args.radius}
            if len(cover) > len(best_cover):
                best, best_cover = candidate, cover
        if not best_cover:
            sys.exit(f"{len(uncovered)} control registers lie beyond {args.radius} um of every candidate site")
        sites.append(best)
        uncovered -= best_cover

    worst = max(min(spares.manhattan(site, target) for site in sites) for target in targets)
    print(f"# {len(sites)} sites for {len(targets)} control registers, farthest {worst:.1f} um "
          f"(radius {args.radius:g} um, from {Path(args.def_file).name})")
    print("export LAS_SPARE_SITES = " + " ".join(f"{x:.2f} {y:.2f}" for x, y in sorted(sites)))


if __name__ == "__main__":
    main()
