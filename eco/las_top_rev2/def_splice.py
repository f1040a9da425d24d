#!/usr/bin/env python3
"""Splice a metal-only ECO's routes into the routed level that it started from.

The ECO's routing session holds every net but the touched ones, so only their
entries are taken from its DEF: each replaces the start's entry of that net,
and new nets are added. The rest of the start DEF is kept as written. The
components of both DEFs must be the same, cell for cell and place for place,
since a metal-only change adds, removes, moves and resizes nothing.
"""

import argparse
import re
import sys
from pathlib import Path


def section(text, name, path):
    match = re.search(rf"\n{name} (\d+) ;\n(.*?)\nEND {name}\n", text, re.S)
    if not match:
        sys.exit(f"{path}: no {name} section")
    return match


def entries(body, count, path, name):
    items = [item for item in re.split(r"\n(?=\s*- )", body) if item.strip()]
    if len(items) != count:
        sys.exit(f"{path}: {len(items)} {name} entries, the section header says {count}")
    named = {}
    for item in items:
        match = re.match(r"\s*- (\S+)", item)
        if not match or not item.rstrip().endswith(";"):
            sys.exit(f"{path}: cannot read the {name} entry '{item[:120]}'")
        named[match.group(1)] = item
    return items, named


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the routed level that the ECO starts from")
    parser.add_argument("eco", help="DEF that the ECO's routing session wrote")
    parser.add_argument("touched", help="file with the touched nets' names, one a line")
    parser.add_argument("-o", "--output", required=True, help="spliced DEF")
    args = parser.parse_args()

    start = Path(args.start).read_text()
    eco = Path(args.eco).read_text()
    touched = [def_name(line.strip()) for line in Path(args.touched).read_text().splitlines() if line.strip()]
    if not touched:
        sys.exit(f"{args.touched}: no touched nets")

    start_components = section(start, "COMPONENTS", args.start).group(0)
    eco_components = section(eco, "COMPONENTS", args.eco).group(0)
    if start_components != eco_components:
        sys.exit("the ECO's components differ from the start's: a metal-only change keeps every cell and place")

    start_nets = section(start, "NETS", args.start)
    eco_nets = section(eco, "NETS", args.eco)
    start_items, start_named = entries(start_nets.group(2), int(start_nets.group(1)), args.start, "net")
    _, eco_named = entries(eco_nets.group(2), int(eco_nets.group(1)), args.eco, "net")

    replaced, added = 0, []
    for name in touched:
        item = eco_named.get(name)
        if item is None:
            sys.exit(f"{args.eco}: no entry for the touched net {name}")
        if "+ ROUTED" not in item:
            sys.exit(f"{args.eco}: the touched net {name} has no route")
        if name in start_named:
            replaced += 1
        else:
            added.append(item)
    wanted = set(touched)
    items = [eco_named[re.match(r"\s*- (\S+)", item).group(1)]
             if re.match(r"\s*- (\S+)", item).group(1) in wanted else item for item in start_items]
    items += added

    nets = f"\nNETS {len(items)} ;\n" + "\n".join(items) + "\nEND NETS\n"
    text = start[:start_nets.start()] + nets + start[start_nets.end():]
    Path(args.output).write_text(text)
    print(f"{args.output}: {replaced} nets rerouted, {len(added)} added, {len(items)} nets in all")


if __name__ == "__main__":
    main()
