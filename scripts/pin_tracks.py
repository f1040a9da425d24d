#!/usr/bin/env python3
"""Pins of a placed level against its routing tracks, and the origins that keep them on the chip's tracks.

Every signal pin must be centred on a track of its layer across its edge (y on the
west and east edges, x on the south and north edges). For each orientation the
script then finds the origins, modulo the tracks' pitches, that put every pin on a
chip's tracks, taking the chip's tracks at the same offsets from its own origin as
the level's tracks from the level's origin. It exits 1 when a pin is off its track.
"""
import argparse
import math
import re
import sys

ORIENTATIONS = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    if die[0] != 0 or die[1] != 0:
        sys.exit(f"pin_tracks: {path} has its die origin at ({die[0]}, {die[1]}), not at (0, 0)")

    # M2 has several patterns, which no pin uses
    patterns = {}
    for axis, offset, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        patterns.setdefault((layer, axis), set()).add((int(offset), int(step)))
    tracks = {key: found.pop() for key, found in patterns.items() if len(found) == 1}

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit(f"pin_tracks: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (shape and placed):
            sys.exit(f"pin_tracks: port {name.group(1)} has no shape or place")
        if placed.group(3) != "N":
            sys.exit(f"pin_tracks: port {name.group(1)} is placed {placed.group(3)}; only N is read")
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        x = int(placed.group(1)) + (x1 + x2) / 2
        y = int(placed.group(2)) + (y1 + y2) / 2
        distances = {"west": x, "east": die[2] - x, "south": y, "north": die[3] - y}
        edge = min(distances, key=distances.get)
        pins.append((name.group(1), shape.group(1), edge, x, y))
    if not pins:
        sys.exit(f"pin_tracks: no signal ports in {path}")
    return units, die[2], die[3], tracks, pins


def solve(conditions):
    """Smallest residue r and modulus m with r = value (mod pitch) for every (value, pitch), or None."""
    residue, modulus = 0, 1
    for value, pitch in conditions:
        combined = modulus * pitch // math.gcd(modulus, pitch)
        candidates = [r for r in range(residue, combined, modulus) if (r - value) % pitch == 0]
        if not candidates:
            return None
        residue, modulus = candidates[0], combined
    return residue, modulus


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    options = parser.parse_args()
    units, width, height, tracks, pins = read_def(options.def_file)

    # the coordinate across the edge, and the axis of the tracks that it must meet
    groups = {}
    off_track = []
    for name, layer, edge, x, y in pins:
        axis, value = ("Y", y) if edge in ("west", "east") else ("X", x)
        if (layer, axis) not in tracks:
            sys.exit(f"pin_tracks: no single {axis} track pattern for layer {layer} (port {name})")
        offset, step = tracks[(layer, axis)]
        if value != int(value) or (int(value) - offset) % step:
            off_track.append(f"{name} ({layer}, {edge}, {axis.lower()} = {value / units:.4f} um)")
        groups.setdefault((axis, layer), []).append(name)

    print(f"{options.def_file}: {len(pins)} signal pins, outline {width / units:g} x {height / units:g} um")
    print("layer  axis  pins  track offset  pitch (um)")
    for (axis, layer), names in sorted(groups.items()):
        offset, step = tracks[(layer, axis)]
        print(f"{layer:<6} {axis.lower():<5} {len(names):>5}  {offset / units:>12g}  {step / units:g}")
    print(f"pins off their tracks in R0: {len(off_track)}")
    for line in off_track[:20]:
        print(f"  {line}")

    # origin conditions: a pin at c from the level's origin lies at origin + c, or
    # origin + extent - c when mirrored across that axis
    print("orientation  origin x on the chip's tracks           origin y on the chip's tracks")
    for orientation, (flip_x, flip_y) in ORIENTATIONS.items():
        cells = []
        for axis, flip, extent in (("X", flip_x, width), ("Y", flip_y, height)):
            layers = sorted(layer for group_axis, layer in groups if group_axis == axis)
            conditions = []
            for layer in layers:
                offset, step = tracks[(layer, axis)]
                conditions.append(((offset + offset - extent) % step if flip else 0, step))
            if not layers:
                cells.append("any (no pins across this axis)")
                continue
            solution = solve(conditions)
            if solution is None:
                cells.append(f"none for {' and '.join(layers)} together")
            else:
                residue, modulus = solution
                cells.append(f"{residue / units:g} um modulo {modulus / units:g} um")
        print(f"{orientation:<12} {cells[0]:<40} {cells[1]}")

    if off_track:
        print(f"PIN TRACKS FAIL {len(off_track)} pins off their tracks")
        sys.exit(1)
    print(f"PIN TRACKS PASS {len(pins)} pins on their tracks")


if __name__ == "__main__":
    main()
