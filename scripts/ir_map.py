#!/usr/bin/env python3
"""Static drop map of one supply net from a sign-off run's pin voltages, as a PNG."""
import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_pins(path):
    xs, ys, volts = [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        sys.exit(f"ir_map: no pin voltages in {path}")
    return np.array(xs), np.array(ys), np.array(volts)


def ramp(value):
    # blue (no drop) through green and yellow to red (limit and above)
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 220, 0], [220, 0, 0]], float)
    position = np.clip(value, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(stops) - 1)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[high] * fraction).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off run")
    parser.add_argument("png")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the rise above 0 V")
    parser.add_argument("--supply", type=float, help="nominal supply in volts (default: the highest pin voltage)")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop that maps to red, in percent of the supply")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
    parser.add_argument("--worst-csv", help="CSV of the worst points, one per 10 um square")
    parser.add_argument("--worst-count", type=int, default=20)
    options = parser.parse_args()

    xs, ys, volts = read_pins(options.voltages)
    supply = options.supply or float(volts.max())
    drop = volts if options.ground else supply - volts
    drop_pct = 100.0 * drop / supply

    columns = int(np.ceil((xs.max() - xs.min()) / options.bin_um)) + 1
    rows = int(np.ceil((ys.max() - ys.min()) / options.bin_um)) + 1
    column = ((xs - xs.min()) / options.bin_um).astype(int)
    row = ((ys.max() - ys) / options.bin_um).astype(int)
    worst = np.full((rows, columns), np.nan)
    for r, c, value in zip(row, column, drop_pct):
        if np.isnan(worst[r, c]) or value > worst[r, c]:
            worst[r, c] = value

    pixels = ramp(np.nan_to_num(worst, nan=0.0) / options.limit_pct)
    pixels[np.isnan(worst)] = (255, 255, 255)
    pixels = np.repeat(np.repeat(pixels, options.scale, axis=0), options.scale, axis=1)
    write_png(options.png, np.ascontiguousarray(pixels))
    where = int(np.argmax(drop_pct))
    print(f"ir_map: {options.voltages}: worst {drop_pct[where]:.3f}% ({1000 * drop[where]:.2f} mV) "
          f"at ({xs[where]:.1f}, {ys[where]:.1f}) um; red at {options.limit_pct}%")

    if options.worst_csv:
        # the worst pin in each 10 um square, worst squares first
        squares = {}
        for index in np.argsort(-drop_pct):
            key = (int(xs[index] // 10), int(ys[index] // 10))
            if key not in squares:
                squares[key] = index
            if len(squares) == options.worst_count:
                break
        with open(options.worst_csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["x_um", "y_um", "drop_mv", "drop_pct"])
            for index in squares.values():
                writer.writerow([f"{xs[index]:.2f}", f"{ys[index]:.2f}", f"{1000 * drop[index]:.3f}",
                                 f"{drop_pct[index]:.4f}"])


if __name__ == "__main__":
    main()
