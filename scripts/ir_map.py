"""Draw a voltage file of sign-off's IR run (ir/NET.voltage.csv) as a PNG map of the drop."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

EMPTY = (40, 40, 40)
RAMP = [(0.0, (20, 40, 150)), (0.25, (0, 160, 220)), (0.5, (40, 190, 60)), (0.75, (240, 210, 0)), (1.0, (220, 20, 20))]


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\0" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                          + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--label", default="")
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--full-scale-mv", type=float, required=True, help="drop drawn in the top colour")
    parser.add_argument("--pixel-um", type=float, default=0.5)
    args = parser.parse_args()
    label = args.label or Path(args.voltages).name

    points = []
    with open(args.voltages, newline="") as stream:
        for row in csv.DictReader(stream, skipinitialspace=True):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]), row["Instance"]))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir map: {label}: FAIL, {args.voltages} is not a voltage file of analyze_power_grid")
    if not points:
        sys.exit(f"ir map: {label}: FAIL, {args.voltages} holds no voltages")

    # A ground net sits near 0 V, so its drop is the rise above 0.
    mean = sum(point[2] for point in points) / len(points)
    nominal = args.supply if mean > args.supply / 2 else 0.0
    drops = [(x, y, abs(nominal - volts) * 1e3, name) for x, y, volts, name in points]

    x_low, x_high = min(p[0] for p in drops), max(p[0] for p in drops)
    y_low, y_high = min(p[1] for p in drops), max(p[1] for p in drops)
    width = int((x_high - x_low) / args.pixel_um) + 1
    height = int((y_high - y_low) / args.pixel_um) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop, _ in drops:
        column = int((x - x_low) / args.pixel_um)
        row = height - 1 - int((y - y_low) / args.pixel_um)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # The rails of one net lie 0.54 um apart, so a row of pixels can fall between two of them. Such a gap
    # takes the pixel above it.
    for row in range(1, height - 1):
        for column in range(width):
            if worst[row][column] is None and worst[row - 1][column] is not None and worst[row + 1][column] is not None:
                worst[row][column] = worst[row - 1][column]

    # Pixels without a pin (macros, blockages) stay dark. A colour bar from 0 to full scale runs along the foot.
    pixels = [[EMPTY if drop is None else colour(drop / args.full_scale_mv) for drop in row] for row in worst]
    pixels.append([EMPTY] * width)
    bar = [colour(column / max(width - 1, 1)) for column in range(width)]
    pixels.extend(list(bar) for _ in range(max(8, height // 30)))
    write_png(args.png, pixels)

    x, y, drop, name = max(drops, key=lambda point: point[2])
    print(f"ir map: {label}: worst drop {drop:.2f} mV ({drop / (10 * args.supply):.2f}%) at {name} ({x:g}, {y:g}), "
          f"{len(drops)} pins, {width} x {height} px, full scale {args.full_scale_mv:g} mV, {args.png}")


if __name__ == "__main__":
    main()
