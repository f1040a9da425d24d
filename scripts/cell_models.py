#!/usr/bin/env python3
"""Simulation models of the standard cells that a netlist uses, written from Liberty."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Registers and latches change their outputs this long (ns) after their clock,
# so that every register of a zero-delay clock tree samples before any changes.
STATE_DELAY_NS = 0.010

CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN_RE = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
GROUP_RE = re.compile(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)")
ATTRIBUTE_RE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
INSTANCE_RE = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+\\?\S+\s*\(")


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            cell = None
            pin = None
            group = None
            depth = 0
            cell_depth = pin_depth = group_depth = 0
            for line in stream:
                if cell is None:
                    match = CELL_RE.match(line)
                    if match and match.group(1) in wanted and match.group(1) not in cells:
                        cell = {"name": match.group(1), "pins": {}, "ff": None, "latch": None, "icg": False}
                        cell_depth = depth
                else:
                    match = PIN_RE.match(line)
                    if match and pin is None and group is None:
                        pin = {"name": match.group(1), "direction": None, "function": None}
                        pin_depth = depth
                    match = GROUP_RE.match(line)
                    if match and pin is None:
                        group = {"kind": match.group(1), "state": match.group(2), "inverse": match.group(3)}
                        group_depth = depth
                    match = ATTRIBUTE_RE.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if key == "clock_gating_integrated_cell":
                            cell["icg"] = True
                        elif group is not None:
                            group[key] = value
                        elif pin is not None and key in ("direction", "function"):
                            pin[key] = value
                depth += line.count("{") - line.count("}")
                if cell is not None:
                    if group is not None and depth <= group_depth:
                        cell[group["kind"]] = group
                        group = None
                    if pin is not None and depth <= pin_depth:
                        cell["pins"][pin["name"]] = pin
                        pin = None
                    if depth <= cell_depth:
                        cells[cell["name"]] = cell
                        cell = None
    return cells


TOKEN_RE = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^&|()'])")


def expression(text, names):
    """Liberty boolean function to Verilog, with every name checked."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or token[0].isalpha() or token in "01"
        previous_end = previous is not None and (previous == ")" or previous[0].isalpha() or previous in "01" or previous == "'")
        if operand_start and previous_end:
            output.append("&")
        if token == "!":
            output.append("~")
        elif token == "*":
            output.append("&")
        elif token == "+":
            output.append("|")
        elif token == "'":
            raise ValueError(f"postfix negation in '{text}' is not handled")
        elif token in "01":
            output.append("1'b" + token)
        elif token[0].isalpha():
            if token not in names:
                raise ValueError(f"unknown name {token} in '{text}'")
            output.append(names[token])
        else:
            output.append(token)
        previous = token
    return " ".join(output)


def model(cell):
    name = cell["name"]
    inputs = sorted(p for p, pin in cell["pins"].items() if pin["direction"] == "input")
    outputs = sorted(p for p, pin in cell["pins"].items() if pin["direction"] == "output")
    ports = ", ".join(outputs + inputs)
    lines = [f"module {name} ({ports});"]
    lines += [f"  output {p};" for p in outputs]
    lines += [f"  input {p};" for p in inputs]
    names = {p: p for p in inputs}

    if cell["icg"]:
        # Liberty gives a clock gate as a statetable, so its model is written here:
        # the enable latch is open while the clock is low
        if set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
            raise ValueError(f"{name}: clock gate with unexpected pins")
        lines += [
            "  reg enable_latched;",
            "  always @(CLK or ENA or SE)",
            "    if (CLK === 1'b0)",
            "      enable_latched = ENA | SE;",
            "    else if (CLK !== 1'b1 && enable_latched !== (ENA | SE))",
            "      enable_latched = 1'bx;",
            "  assign GCLK = CLK & enable_latched;",
        ]
    elif cell["ff"] or cell["latch"]:
        group = cell["ff"] or cell["latch"]
        state, inverse = group["state"], group["inverse"]
        names[state] = state
        names[inverse] = f"(~{state})"
        lines.append(f"  reg {state};")
        clear = expression(group["clear"], names) if "clear" in group else "1'b0"
        preset = expression(group["preset"], names) if "preset" in group else "1'b0"
        both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state, "T": f"~{state}"}.get(group.get("clear_preset_var1", "X"), "1'bx")
        lines += [f"  wire clear = {clear};", f"  wire preset = {preset};"]
        if cell["ff"]:
            clock = expression(group["clocked_on"], names)
            lines += [
                f"  wire clock = {clock};",
                f"  wire next_state = {expression(group['next_state'], names)};",
                "  always @(posedge clock or posedge clear or posedge preset)",
                "    if (clear === 1'b1 && preset === 1'b1)",
                f"      {state} <= {both};",
                "    else if (clear === 1'b1)",
                f"      {state} <= 1'b0;",
                "    else if (preset === 1'b1)",
                f"      {state} <= 1'b1;",
                "    else if (clear !== 1'b0 || preset !== 1'b0)",
                f"      {state} <= 1'bx;",
                "    else",
                f"      {state} <= next_state;",
            ]
        else:
            lines += [
                f"  wire enable = {expression(group['enable'], names)};",
                f"  wire data = {expression(group['data_in'], names)};",
                "  always @(enable or data or clear or preset)",
                "    if (clear === 1'b1 && preset === 1'b1)",
                f"      {state} = {both};",
                "    else if (clear === 1'b1)",
                f"      {state} = 1'b0;",
                "    else if (preset === 1'b1)",
                f"      {state} = 1'b1;",
                "    else if (clear !== 1'b0 || preset !== 1'b0)",
                f"      {state} = 1'bx;",
                "    else if (enable === 1'b1)",
                f"      {state} = data;",
                f"    else if (enable !== 1'b0 && {state} !== data)",
                f"      {state} = 1'bx;",
            ]
        for p in outputs:
            function = cell["pins"][p]["function"]
            lines.append(f"  assign #{STATE_DELAY_NS} {p} = {expression(function, names)};")
    else:
        for p in outputs:
            function = cell["pins"][p]["function"]
            if not function:
                raise ValueError(f"{name}: output {p} has no function")
            lines.append(f"  assign {p} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    wanted = set()
    for path in netlists:
        with open(path) as stream:
            for line in stream:
                match = INSTANCE_RE.match(line)
                if match:
                    wanted.add(match.group(1))
    return wanted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, one corner")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells are modelled")
    parser.add_argument("--extra", nargs="*", default=[], help="cells modelled even if no netlist uses them")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    wanted = used_cells(args.netlist) | set(args.extra)
    cells = read_liberty(args.liberty, wanted)

    # fill, decap and tap cells have no signal pins and may have no Liberty
    physical = sorted(name for name in wanted - set(cells) if name.startswith(PHYSICAL_ONLY))
    missing = sorted(wanted - set(cells) - set(physical))
    if missing:
        sys.exit(f"no Liberty for {len(missing)} cells: {' '.join(missing[:10])}")

    text = ["`timescale 1ns/1ps", f"// written by {Path(__file__).name} from {len(args.liberty)} Liberty files", ""]
    for name in sorted(cells):
        text.append(model(cells[name]))
        text.append("")
    for name in physical:
        text.append(f"module {name} ();\nendmodule\n")
    Path(args.output).write_text("\n".join(text))
    print(f"{len(cells)} cell models and {len(physical)} empty physical cells in {args.output}")


if __name__ == "__main__":
    main()
