"""Bump pad outlines over a routed DEF, one line each: NET X1 Y1 X2 Y2 in um."""

import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from power_sources import PAD, bump_grid, read_straps  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_pads.py FINAL.def OUT.txt")
    try:
        width, height, straps = read_straps(sys.argv[1])
    except (AttributeError, ValueError):
        sys.exit(f"bump pads: FAIL, {sys.argv[1]} has no die area or no special nets")
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit(f"bump pads: FAIL, no M9 supply straps in {sys.argv[1]}")
    pads = bump_grid(width, height, straps)

    lines = []
    for x, y, net in pads:
        under = [s for s, w in straps[net] if abs(s - x) + w / 2 <= PAD / 2]
        if not under:
            sys.exit(f"bump pads: FAIL, no {net} strap under the bump at ({x:.3f}, {y:.3f})")
        half = PAD / 2
        lines.append(f"{net} {x - half:.3f} {y - half:.3f} {x + half:.3f} {y + half:.3f}")
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print(f"bump pads: {len(pads)} pads of {PAD:g} um, {sum(1 for p in pads if p[2] == 'VDD')} VDD, "
          f"{sum(1 for p in pads if p[2] == 'VSS')} VSS")


if __name__ == "__main__":
    main()
