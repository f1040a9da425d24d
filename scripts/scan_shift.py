#!/usr/bin/env python3
"""Chain table, file list and optional broken copy of a netlist for the shift simulation.

The whole top (level las_top) reads both netlists and shifts on four phases; the
partition alone (level las_part) reads its own netlist and shifts on one clock.
"""

import argparse
import re
import sys
from pathlib import Path

import spares

CHAIN_LIMIT = 250
MACROS = 34
PART_MACROS = 8
PARTITIONS = 4


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or fields[0] != "chain":
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        chain, position, kind, instance, tree = int(fields[1]), int(fields[2]), fields[3], fields[4], fields[5]
        if kind not in ("scan_in", "flop", "lockup", "scan_out"):
            sys.exit(f"{path}:{number}: unknown kind {kind}")
        chains.setdefault(chain, []).append((position, kind, instance, tree))
    for chain, entries in chains.items():
        entries.sort()
        positions = [entry[0] for entry in entries]
        if positions != list(range(len(entries))):
            sys.exit(f"{path}: chain {chain} has gaps or repeats in its positions")
        if entries[0][1] != "scan_in" or entries[-1][1] != "scan_out":
            sys.exit(f"{path}: chain {chain} does not run from scan_in to scan_out")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered from 0 without gaps")
    return chains


def summary(entries):
    flops = sum(1 for entry in entries if entry[1] == "flop")
    lockups = sum(1 for entry in entries if entry[1] == "lockup")
    return flops, lockups


def top_phase(chain, entries):
    phases = set()
    outside = []
    for _, kind, instance, tree in entries:
        if kind == "flop":
            found = re.findall(r"scan_clk_phase(\d)", tree)
            phases.update(found)
            if not found:
                outside.append(f"{instance} ({tree})")
    if len(phases) != 1:
        sys.exit(f"top chain {chain}: shift phase not readable from the clock trees ({sorted(phases)})")
    if outside:
        print(f"note: top chain {chain} holds {len(outside)} flops behind no shift phase: {', '.join(outside)}")
    return int(phases.pop())


def break_link(netlist, chains, chain, position, output):
    """Connects the SI of one flop to the SI net of the flop before it, so that flop drops out."""
    entries = chains[chain]
    if not 2 <= position < len(entries) - 1 or entries[position][1] != "flop" or entries[position - 1][1] != "flop":
        sys.exit(f"chain {chain} position {position}: need a flop after another flop")
    text = Path(netlist).read_text()

    def si_net(instance):
        pattern = re.compile(r"\\" + re.escape(instance) + r" \s*\(.*?\.SI\(([^)]*)\)", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"{instance}: no SI connection found in {netlist}")
        return match

    skipped = si_net(entries[position - 1][2]).group(1)
    target = si_net(entries[position][2])
    text = text[: target.start(1)] + skipped + text[target.end(1):]
    Path(output).write_text(text)
    print(f"broken link: {entries[position][2]} SI now {skipped}, past {entries[position - 1][2]}")


def macro_names(netlist):
    pattern = re.compile(r"^\s*fakeram\w*\s+(\\\S+|\S+)\s*\(", re.M)
    return pattern.findall(Path(netlist).read_text())


def clock_gate_names(netlist):
    pattern = re.compile(r"^\s*ICGx\w*\s+(\\\S+|\S+)\s*\(", re.M)
    return pattern.findall(Path(netlist).read_text())


def spare_flop_names(netlist):
    pattern = re.compile(r"^\s*(?:SDF|DFF)\w*\s+(\\\S+|\S+)\s*\(", re.M)
    return [name for name in pattern.findall(Path(netlist).read_text()) if spares.is_spare(name)]


def escaped(name):
    # an escaped identifier ends at a space, so a hierarchical name can go on after it
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("las_top", "las_part"), default="las_top",
                        help="las_top: the whole top with its four partitions; las_part: one partition alone")
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--extra-cycles", type=int, default=256)
    parser.add_argument("--break-link", help="file naming level, chain and position of a link to break")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    whole = args.level == "las_top"
    if whole and not (args.top_netlist and args.top_chains):
        sys.exit("level las_top needs --top-netlist and --top-chains")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = read_chains(args.top_chains) if whole else {}
    part = read_chains(args.part_chains)

    # chains 0 to 19 are the top's, then 12 for each partition copy; a partition
    # alone shifts its 12 chains on its own scan clock, phase 0 of the bench
    table = []
    for chain, entries in sorted(top.items()):
        flops, lockups = summary(entries)
        table.append((f"top {chain}", top_phase(chain, entries), flops, lockups))
    for copy in range(PARTITIONS if whole else 1):
        for chain, entries in sorted(part.items()):
            flops, lockups = summary(entries)
            table.append((f"u_part{copy} {chain}" if whole else f"las_part {chain}", copy, flops, lockups))

    # spare flops are tied off and left out of the chains; one on a chain list is a stitch fault
    spare_flops = {"las_part": spare_flop_names(args.part_netlist)}
    if whole:
        spare_flops["las_top"] = spare_flop_names(args.top_netlist)
    chained = {entry[2].replace("\\", "") for chains in (top, part) for entries in chains.values() for entry in entries}
    stitched = sorted(name for names in spare_flops.values() for name in names if name.replace("\\", "") in chained)
    if stitched:
        sys.exit(f"spare flops on a chain list: {', '.join(stitched)}")
    counts = [f"{len(spare_flops['las_part'])} (las_part{', per copy' if whole else ''})"]
    if whole:
        counts.append(f"{len(spare_flops['las_top'])} (las_top)")
    print(f"spare flops outside the chains by design: {' and '.join(counts)}")

    failures = [f"{name}: {flops} flops" for name, _, flops, _ in table if flops > CHAIN_LIMIT or flops == 0]
    if failures:
        print("chains over the limit of", CHAIN_LIMIT, "flops or empty:", ", ".join(failures))

    netlists = {"las_part": args.part_netlist}
    if whole:
        netlists["las_top"] = args.top_netlist
    if args.break_link:
        words = [line.split() for line in Path(args.break_link).read_text().splitlines()
                 if line.strip() and not line.startswith("#")]
        if len(words) != 1 or len(words[0]) != 3 or words[0][0] not in netlists:
            sys.exit(f"{args.break_link}: expected one line 'LEVEL CHAIN POSITION' with a level of this run")
        level, chain, position = words[0][0], int(words[0][1]), int(words[0][2])
        broken = out / f"{level}_broken.v"
        break_link(netlists[level], top if level == "las_top" else part, chain, position, broken)
        netlists[level] = str(broken)
        if level == "las_top":
            rows = [f"top {chain}"]
        elif whole:
            rows = [f"u_part{copy} {chain}" for copy in range(PARTITIONS)]
        else:
            rows = [f"las_part {chain}"]
        (out / "broken_rows.txt").write_text("\n".join(rows) + "\n")

    dut_netlist = args.top_netlist if whole else args.part_netlist
    ports = re.search(r"input\s*\[(\d+):0\]\s*scan_in\s*;", Path(dut_netlist).read_text())
    if not ports or int(ports.group(1)) + 1 != len(table):
        sys.exit(f"{dut_netlist}: scan_in is not {len(table)} bits wide, as the chain lists make it")

    # every macro's chip enable, which must stay low while scan_mode is high
    macros = []
    part_macros = macro_names(netlists["las_part"])
    if len(part_macros) != PART_MACROS:
        sys.exit(f"found {len(part_macros)} macros in {netlists['las_part']}, not {PART_MACROS}")
    if whole:
        for copy in range(PARTITIONS):
            macros += [f"u_part{copy}.{escaped(name)}" for name in part_macros]
        macros += [escaped(name) for name in macro_names(netlists["las_top"])]
        if len(macros) != MACROS:
            sys.exit(f"found {len(macros)} macros in the netlists, not {MACROS}")
    else:
        macros = [escaped(name) for name in part_macros]

    # every clock gate's test enable, which must be high while scan_en is
    gates = []
    if whole:
        for copy in range(PARTITIONS):
            gates += [f"u_part{copy}.{escaped(name)}" for name in clock_gate_names(netlists["las_part"])]
        gates += [escaped(name) for name in clock_gate_names(netlists["las_top"])]
    else:
        gates = [escaped(name) for name in clock_gate_names(netlists["las_part"])]
    if not gates:
        sys.exit("found no clock gate in the netlists")

    longest = max(flops for _, _, flops, _ in table)
    sources = f"{args.top_chains} and {args.part_chains}" if whole else args.part_chains
    lines = [
        f"// written by {Path(__file__).name} from {sources}",
        *([] if whole else ["`define LAS_PART_ONLY"]),
        f"localparam int CHAINS = {len(table)};",
        f"localparam int CYCLES = {longest + args.extra_cycles};",
        "localparam int CHAIN_PHASE [CHAINS] = '{" + ", ".join(str(row[1]) for row in table) + "};",
        "localparam int CHAIN_FLOPS [CHAINS] = '{" + ", ".join(str(row[2]) for row in table) + "};",
        "localparam int CHAIN_LOCKUPS [CHAINS] = '{" + ", ".join(str(row[3]) for row in table) + "};",
        "localparam string CHAIN_NAME [CHAINS] = '{" + ", ".join(f'"{row[0]:<15}"' for row in table) + "};",
        f"localparam int MACROS = {len(macros)};",
        "localparam string MACRO_NAME [MACROS] = '{" + ", ".join(f'"{name.strip()}"' for name in macros) + "};",
        "`define LAS_MACRO_ENABLES {" + ", ".join(f"dut.{name}.ce_in" for name in reversed(macros)) + "}",
        f"localparam int GATES = {len(gates)};",
        "localparam string GATE_NAME [GATES] = '{" + ", ".join(f'"{name.strip()}"' for name in gates) + "};",
        "`define LAS_GATE_TEST_ENABLES {" + ", ".join(f"dut.{name}.SE" for name in reversed(gates)) + "}",
    ]
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    files = [f"+incdir+{out.resolve()}", *[str(Path(m).resolve()) for m in args.models],
             *[str(Path(netlists[level]).resolve()) for level in ("las_part", "las_top") if level in netlists],
             str(Path(args.bench).resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"{args.level}: {len(table)} chains, {len(macros)} macros, {len(gates)} clock gates, longest {longest} flops, {longest + args.extra_cycles} shift cycles")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
