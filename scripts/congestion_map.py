"""Draw the global router's congestion report as a PNG map over the die, with the macros outlined.

Each violation in the report (congestion.rpt, written by global_route -congestion_report_file) is a
gcell edge whose usage exceeds the capacity left after the layer adjustment. The map sums the excess
tracks of every edge in each bin, horizontal and vertical together, and prints the totals by
direction and the busiest bins. It fails on a report line that it can't parse.
"""

import argparse
import re
import sys
from pathlib import Path

from ir_map import colour, write_png

MACRO_EDGE = (255, 255, 255)
DIE_EDGE = (160, 160, 160)
BACKGROUND = (40, 40, 40)


def read_report(path):
    """Return (direction, excess tracks, x0, y0, x1, y1) for each violation in the report."""
    entries = []
    current = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            match = re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", text)
            if not match:
                sys.exit(f"congestion map: FAIL, line {number} not understood: {text}")
            current = {"direction": match.group(1)}
        elif text.startswith("srcs:"):
            continue
        elif text.startswith("comment:"):
            match = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", text)
            if not match or "direction" not in current:
                sys.exit(f"congestion map: FAIL, line {number} not understood: {text}")
            current["excess"] = int(match.group(3))
        elif text.startswith("bbox ="):
            match = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer .*", text)
            if not match or "excess" not in current:
                sys.exit(f"congestion map: FAIL, line {number} not understood: {text}")
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            entries.append((current["direction"], current["excess"], x0, y0, x1, y1))
            current = {}
        else:
            sys.exit(f"congestion map: FAIL, line {number} not understood: {text}")
    if current:
        sys.exit("congestion map: FAIL, the report ends inside a violation")
    return entries


def read_def(path):
    """Return the die (x1, y1) in um and the placed macros as (name, x0, y0, x1, y1) in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not units or not die:
        sys.exit(f"congestion map: FAIL, no units or die area in {path}")
    scale = int(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())
    return scale, die_box


def macro_boxes(path, scale, lef_paths):
    sizes = {}
    for lef in lef_paths:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    boxes = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if not match or match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(match.group(3)) / scale, int(match.group(4)) / scale
        boxes.append((match.group(1), x0, y0, x0 + width, y0 + height))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per bin")
    parser.add_argument("--full-scale", type=float, default=20.0, help="excess tracks in a bin drawn in red")
    args = parser.parse_args()

    entries = read_report(args.report)
    scale, die = read_def(args.def_file)
    macros = macro_boxes(args.def_file, scale, args.lef)
    if args.lef and not macros:
        sys.exit("congestion map: FAIL, no macro of the LEFs is placed in the DEF")

    columns = int(die[2] / args.bin) + 1
    rows = int(die[3] / args.bin) + 1
    grid = [[0] * columns for _ in range(rows)]
    totals = {"Horizontal": 0, "Vertical": 0}
    for direction, excess, x0, y0, x1, y1 in entries:
        totals[direction] += excess
        column = min(int((x0 + x1) / 2 / args.bin), columns - 1)
        row = min(int((y0 + y1) / 2 / args.bin), rows - 1)
        grid[row][column] += excess

    pixel = args.scale
    width, height = int(columns * pixel), int(rows * pixel)
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            if not grid[row][column]:
                continue
            rgb = colour(grid[row][column] / args.full_scale)
            for py in range(int(row * pixel), int((row + 1) * pixel)):
                for px in range(int(column * pixel), int((column + 1) * pixel)):
                    pixels[height - 1 - py][px] = rgb

    def outline(x0, y0, x1, y1, rgb):
        left, right = int(x0 / args.bin * pixel), min(int(x1 / args.bin * pixel), width - 1)
        bottom, top = int(y0 / args.bin * pixel), min(int(y1 / args.bin * pixel), height - 1)
        for px in range(left, right + 1):
            pixels[height - 1 - bottom][px] = rgb
            pixels[height - 1 - top][px] = rgb
        for py in range(bottom, top + 1):
            pixels[height - 1 - py][left] = rgb
            pixels[height - 1 - py][right] = rgb

    outline(0, 0, die[2], die[3], DIE_EDGE)
    for _, x0, y0, x1, y1 in macros:
        outline(x0, y0, x1, y1, MACRO_EDGE)
    write_png(args.png, pixels)

    print(f"congestion map: {len(entries)} gcell edges over the adjusted capacity, "
          f"{totals['Horizontal']} tracks horizontal, {totals['Vertical']} vertical")
    coarse = {}
    for direction, excess, x0, y0, x1, y1 in entries:
        key = (int((x0 + x1) / 2 // 20) * 20, int((y0 + y1) / 2 // 20) * 20)
        coarse[key] = coarse.get(key, 0) + excess
    for (x, y), excess in sorted(coarse.items(), key=lambda item: -item[1])[:8]:
        print(f"congestion map: {excess:5d} tracks in x {x}-{x + 20} um, y {y}-{y + 20} um")
    print(f"congestion map: {args.png} at {args.bin} um a bin, red at {args.full_scale:g} tracks")


if __name__ == "__main__":
    main()
