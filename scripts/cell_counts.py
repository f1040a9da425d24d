#!/usr/bin/env python3
"""Cells of each level by unit and by class, from its synthesized and final netlists.

A report for the specification's size table, not a check. A register keeps its
unit's name through synthesis; a synthesized gate, named by number, is counted with
the unit of the first named register or macro that its output reaches, searching
forward breadth first, so the multiplexers in front of the banks' ports count with
the banks. A gate of the top that feeds only the partitions' pins counts with the
first named instance in its fan-in, and one that reaches neither with "ports".
Macros and partitions are not counted. Cells
that the layout adds are counted by the name that the flow gives them.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

import spares

INSTANCE_RE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
MACROS = ("fakeram", "las_part")
OUTPUT_PREFIXES = ("rd_out", "rd_resp", "wr_credit", "wr_complete", "bist_done", "bist_fail", "scan_out")

# the specification's units, by the first part of an instance's name
UNITS = {
    "las_top": [
        ("write port", ("u_write_port",)),
        ("read port", ("u_read_port",)),
        ("handle allocator", ("u_alloc",)),
        ("launch scoreboard", ("u_scoreboard", "u_launch_buffer")),
        ("register port", ("u_regport", "u_regs")),
        ("test", ("u_tap", "u_mbist_sched", "u_clock_reset")),
    ],
    "las_part": [
        ("write path", ("u_write",)),
        ("banks", ("g_bank",)),
        ("read path", ("u_read",)),
        ("memory test", ("u_mbist",)),
        ("clock, reset and test control", ("u_clock_mux", "reset_n", "bist_select_q", "bist_start_q")),
    ],
}

# cells that the layout adds, by the name that the flow gives them
CLASSES = [
    ("port buffers", re.compile(r"^(input\d+|output\d+|port_buffer_(?!scan_)\S+)$")),
    ("timing repair buffers", re.compile(r"^(rebuffer|split|load_slew|max_length|max_cap|wire|remap)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^clk(buf|load|inv)\S*$")),
    ("spare cells", re.compile(r"^spare_c\d+_\w+$")),
    ("scan (enable tree, chain ends, lockups, scan input buffers)",
     re.compile(r"^(scan_en_tree_|scan_out_buffer_|scan_out_gate_|scan_lockup_|port_buffer_scan_)\S*$")),
]
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for master, name, body in INSTANCE_RE.findall(text):
        if master in KEYWORDS or master.startswith(PHYSICAL_ONLY):
            continue
        pins = {}
        for pin, nets in PIN_RE.findall(body):
            # a bus pin may take a concatenation of nets; each bit is a pin of its own here
            bits = nets.strip("{} ").split(",") if nets.startswith("{") else [nets]
            for index, net in enumerate(bits):
                pins[f"{pin}[{index}]" if len(bits) > 1 else pin] = net.strip().lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"{path}: no instances")
    return cells


def unit_of(name, level):
    head = re.split(r"[.\[/]", name, maxsplit=1)[0]
    for unit, prefixes in UNITS[level]:
        if head in prefixes:
            return unit
    return None


def is_output(pin):
    pin = pin.split("[")[0]
    return pin in OUTPUT_PINS or pin.startswith(OUTPUT_PREFIXES)


def search(start, cells, level, edges, accept):
    """Unit of the first named instance that accept takes, breadth first along edges."""
    seen = {start}
    queue = deque(edges(start))
    while queue:
        name = queue.popleft()
        if name in seen or name not in cells:
            continue
        seen.add(name)
        unit = unit_of(name, level)
        if unit and accept(name):
            return unit
        queue.extend(edges(name))
    return None


def synthesized_units(cells, level):
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(pin):
                drivers[net] = name
            else:
                loads[net].append(name)

    def forward(name):
        return [load for pin, net in cells[name][1].items() if is_output(pin) for load in loads.get(net, [])]

    def backward(name):
        return [drivers[net] for pin, net in cells[name][1].items() if not is_output(pin) and net in drivers]

    def named(name):
        return cells[name][0] != "las_part"

    counts = Counter()
    found = {}
    for name, (master, pins) in cells.items():
        if master.startswith(MACROS):
            continue
        unit = (unit_of(name, level) or search(name, cells, level, forward, named)
                or search(name, cells, level, backward, lambda other: True) or "ports")
        found[name] = unit
        counts[unit] += 1
    return found, counts


def control_mix(cells, level):
    """Cell families of the control logic: registers outside the datapath, and
    the gates whose first register downstream is one of them."""
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not is_output(pin):
                loads[net].append(name)

    def register(name):
        return re.match(r"(SDF|DFF|DLL|ICG)", cells[name][0]) is not None or cells[name][0].startswith(MACROS)

    def first_register(start):
        seen = {start}
        queue = deque(load for pin, net in cells[start][1].items() if is_output(pin) for load in loads.get(net, []))
        while queue:
            name = queue.popleft()
            if name in seen or name not in cells:
                continue
            seen.add(name)
            if register(name):
                return name
            queue.extend(load for pin, net in cells[name][1].items() if is_output(pin) for load in loads.get(net, []))
        return None

    mix = Counter()
    for name, (master, _) in cells.items():
        if master.startswith(MACROS):
            continue
        target = name if register(name) else first_register(name)
        if target and not cells[target][0].startswith(MACROS) and not spares.DATAPATH[level].search(target):
            mix[re.sub(r"x\w+$", "", re.sub(r"_ASAP7_75t_\w+$", "", master))] += 1
    return mix


def classify(name, synthesized):
    if name in synthesized:
        return "synthesized logic"
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    return "other"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist")
    parser.add_argument("--label", default="", help="the run that made the netlists")
    parser.add_argument("--mix", action="store_true", help="also the cell families of the synthesized control logic")
    args = parser.parse_args()

    synth = read_netlist(args.synth)
    final = read_netlist(args.final)
    units, synth_counts = synthesized_units(synth, args.level)
    final_units = Counter(units[name] for name in final if name in units)
    classes = Counter(classify(name, units) for name, (master, _) in final.items() if not master.startswith(MACROS))
    others = sorted(name for name, (master, _) in final.items()
                    if not master.startswith(MACROS) and classify(name, units) == "other")

    level_units = [unit for unit, _ in UNITS[args.level]] + ["ports"]
    rows = [[unit, f"{synth_counts[unit]:,}", f"{final_units[unit]:,}"] for unit in level_units]
    rows.append(["all", f"{sum(synth_counts.values()):,}", f"{sum(final_units.values()):,}"])
    print(table(f"{args.level}: synthesized cells by unit ({args.label})",
                ["unit", "synthesized", "of these in the final netlist"], rows))
    total = sum(classes.values())
    rows = [[label, f"{count:,}", f"{100.0 * count / total:.1f}%"]
            for label, count in sorted(classes.items(), key=lambda item: -item[1])]
    rows.append(["all", f"{total:,}", "100%"])
    print(table(f"{args.level}: final cells by class ({args.label})", ["class", "cells", "share"], rows))
    if others:
        print(f"other: {len(others)} cells, for example {', '.join(others[:8])}")
    if args.mix:
        mix = control_mix(synth, args.level)
        total = sum(mix.values())
        rows = [[family, f"{count:,}", f"{100.0 * count / total:.1f}%"] for family, count in mix.most_common()]
        rows.append(["all", f"{total:,}", "100%"])
        print(table(f"{args.level}: synthesized control logic by cell family ({args.label})",
                    ["family", "cells", "share"], rows))


if __name__ == "__main__":
    main()
