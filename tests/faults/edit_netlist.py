#!/usr/bin/env python3
"""Deliberate test bug: reconnects one pin of one instance in a built netlist, in place.

Used by the sign-off faults to plant a hazard in a copy of the build. The new
connection is a constant (0 or 1) or the net on another instance's pin.
"""

import argparse
import re
import sys
from pathlib import Path


def instance_block(text, name):
    escaped = "\\" + name if not name.startswith("\\") else name
    for candidate in (re.escape(escaped) + r" ", re.escape(name) + r" "):
        match = re.search(r"^\s*\w+\s+" + candidate + r"\s*\((.*?)\);", text, re.M | re.S)
        if match:
            return match
    sys.exit(f"no instance {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("pin")
    parser.add_argument("value", help="0, 1, or INSTANCE/PIN whose net is taken")
    args = parser.parse_args()

    path = Path(args.netlist)
    text = path.read_text()
    value = {"0": "1'b0", "1": "1'b1"}.get(args.value, args.value)
    if "/" in value:
        other, other_pin = value.rsplit("/", 1)
        found = re.search(r"\." + re.escape(other_pin) + r"\(\s*(\\\S+ |[^()\s]+)\s*\)",
                          instance_block(text, other).group(1))
        if not found:
            sys.exit(f"{other} has no pin {other_pin}")
        value = found.group(1).strip()

    block = instance_block(text, args.instance)
    body = block.group(1)
    pin = re.compile(r"\." + re.escape(args.pin) + r"\(\s*(\\\S+ |[^()\s]+)\s*\)")
    if not pin.search(body):
        sys.exit(f"{args.instance} has no pin {args.pin}")
    old = pin.search(body).group(1).strip()
    body = pin.sub(lambda m: f".{args.pin}({value})", body, count=1)
    path.write_text(text[:block.start(1)] + body + text[block.end(1):])
    print(f"{args.instance}/{args.pin}: {old} -> {value}")


if __name__ == "__main__":
    main()
