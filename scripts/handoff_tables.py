"""Print the figure tables of *Integration of smaltite-afu* from a build and its sign-off runs (make handoff-tables)."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

from model_compare import table

EDGE_TOLERANCE = 0.5


def fail(message):
    sys.exit(f"handoff tables: FAIL, {message}")


def size(path):
    count = path.stat().st_size
    return f"{count / 1e6:,.1f} MB" if count >= 1e6 else f"{count / 1e3:,.1f} kB"


def views(folder):
    files = sorted(path for path in folder.rglob("*") if path.is_file())
    if not files:
        fail(f"no views in {folder}")
    return table([[str(path.relative_to(folder)), size(path)] for path in files], ["File", "Size"])


def lef_pins(path):
    """Signal pins by edge and layer, and the supply shapes by layer."""
    text = path.read_text()
    die = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = float(die.group(1)), float(die.group(2))
    counts = collections.Counter()
    supplies = collections.Counter()
    spans = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            for layer, shapes in re.findall(r"LAYER (\S+) ;((?:\s+RECT [^;]+;)+)", body):
                supplies[(name, layer)] += shapes.count("RECT")
            continue
        shape = re.search(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        layer = shape.group(1)
        x1, y1, x2, y2 = (float(value) for value in shape.groups()[1:])
        if x1 < EDGE_TOLERANCE:
            edge = "West"
        elif x2 > width - EDGE_TOLERANCE:
            edge = "East"
        elif y1 < EDGE_TOLERANCE:
            edge = "South"
        elif y2 > height - EDGE_TOLERANCE:
            edge = "North"
        else:
            fail(f"pin {name} is not on an edge")
        prefix = re.match(r"[a-z]+_?", name).group(0)
        counts[(edge, prefix, layer)] += 1
        along = (y1 + y2) / 2 if edge in ("West", "East") else (x1 + x2) / 2
        spans.setdefault((edge, prefix), []).append(along)
    rows = [[edge, prefix.rstrip("_") + ("_*" if prefix.endswith("_") else ""), layer, count,
             f"{min(spans[(edge, prefix)]):.1f} to {max(spans[(edge, prefix)]):.1f}"]
            for (edge, prefix, layer), count in sorted(counts.items())]
    pins = table(rows, ["Edge", "Ports", "Layer", "Pins", "Span along the edge (um)"])
    supply = table([[net, layer, count] for (net, layer), count in sorted(supplies.items())], ["Net", "Layer", "Shapes"])
    return f"Outline {width:g} x {height:g} um\n\n{pins}\n\n{supply}"


def bumps(path):
    pads = [line.split() for line in path.read_text().splitlines() if line.strip()]
    rows = []
    for net, x1, y1, x2, y2 in pads:
        rows.append([net, f"{(float(x1) + float(x2)) / 2:.3f}", f"{(float(y1) + float(y2)) / 2:.3f}",
                     f"{float(x2) - float(x1):g}"])
    columns = sorted({float(row[1]) for row in rows})
    lines = sorted({float(row[2]) for row in rows})
    summary = (f"{len(pads)} bumps, {len(columns)} columns at x = {', '.join(f'{x:g}' for x in columns)} um, "
               f"{len(lines)} rows at y = {', '.join(f'{y:g}' for y in lines)} um")
    corner = next(row for row in rows if float(row[1]) == columns[0] and float(row[2]) == lines[0])
    return f"{summary}, {corner[0]} at the lower left, pads {rows[0][3]} um square"


def insertion(folder):
    rows = []
    for mode in ("func", "shift", "capture"):
        for corner in ("SS", "FF"):
            path = folder / f"clock_tree_{mode}_{corner}.log"
            if not path.exists():
                fail(f"{path} is missing; run make clock-tree with CLOCK_SPEF on the hand-off SPEF")
            by_clock = collections.defaultdict(list)
            for clock, count, mean, worst, early_low in re.findall(
                    r"group \d (\S+)\s+(\d+) registers\s+insertion\s+(\S+) ps mean\s+(\S+) ps max.*early\s+(\S+) to", path.read_text()):
                by_clock[clock].append((int(count), float(mean), float(worst), float(early_low)))
            if not by_clock:
                fail(f"{path} has no register groups")
            for clock, groups in by_clock.items():
                registers = sum(group[0] for group in groups)
                mean = sum(group[0] * group[1] for group in groups) / registers
                rows.append([mode, corner, clock, registers, f"{min(g[3] for g in groups):.1f}", f"{mean:.1f}",
                             f"{max(g[2] for g in groups):.1f}"])
    return table(rows, ["Mode", "Corner", "Clock", "Registers", "Earliest (ps)", "Mean (ps)", "Latest (ps)"])


def chains(path):
    test = json.loads(path.read_text())
    rows = []
    for chain in test["chains"]:
        rows.append([chain["chain"], chain["group"], chain["test_clock"], chain["scan_in"], chain["scan_out"], chain["length"],
                     "yes" if chain["inverting"] else "no"])
    first = test["chains"][0]["shift"]
    window = (f"scan_in may change {first['scan_in']['change_from']:g} to {first['scan_in']['change_until']:g} ns after its "
              f"clock's edge, scan_out is valid {first['scan_out']['valid_from']:g} to {first['scan_out']['valid_until']:g} ns "
              f"after it, {test['shift_cycles_to_load']} shift cycles load every chain")
    return table(rows, ["Chain", "Group", "Test clock", "Scan in", "Scan out", "Flops", "Inverting"]) + "\n\n" + window


def ir(full, shift):
    rows = []
    for label, run, limit in (("full load", full, 2.4), ("shift", shift, 3.0)):
        report = json.loads((run / "report.json").read_text())
        check = report.get("checks", {}).get("ir")
        if not check or check.get("status") != "pass":
            fail(f"{run}/report.json has no passing ir check")
        for item in check["items"]:
            match = re.match(r"drop/(\S+)", item["name"])
            value = re.match(r"(\S+) %.*?, (\S+) mV at (\S+) \((\S+), (\S+)\)", item["text"])
            if not match or not value:
                fail(f"{run}/report.json: cannot read {item}")
            percent, millivolts, where, x, y = value.groups()
            rows.append([label, match.group(1), f"{float(percent):.2f}% (est.)", f"{float(millivolts):.1f} mV", f"{limit}%",
                         f"{100 * float(percent) / limit:.0f}%", f"{where} ({x}, {y})", run.name])
    return table(rows, ["Load", "Net", "Drop", "Drop (mV)", "Limit", "Share", "Worst point", "Run"])


def spares(path):
    """Spare cells by cell, and the clusters they make."""
    with path.open() as file:
        cells = collections.Counter(line.split(",")[1] for line in list(file)[1:])
    if not cells:
        fail(f"no spare cells in {path}")
    rows = [[cell, str(count)] for cell, count in sorted(cells.items())]
    rows.append(["clusters", str(sum(count for cell, count in cells.items() if cell.startswith("TIELO")))])
    return table(rows, ["Cell", "Count"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--full", type=Path, required=True)
    parser.add_argument("--shift", type=Path, required=True)
    args = parser.parse_args()

    sections = [
        ("Views", views(args.views)),
        ("Pins", lef_pins(args.views / "afu.lef")),
        ("Bumps", bumps(args.work / "bump_pads.txt")),
        ("Clock insertion at the registers", insertion(args.logs)),
        ("Scan chains", chains(args.views / "afu_scan_test.json")),
        ("Spare cells", spares(args.views / "afu_spares.csv")),
        ("Static drop", ir(args.full, args.shift)),
    ]
    compare = args.work / "compare" / "tables.rst"
    sections.append(("Model and routed timing", compare.read_text() if compare.exists() else "not run (make handoff-compare)"))
    for title, body in sections:
        print(f"{title}\n{'-' * len(title)}\n\n{body}\n")


if __name__ == "__main__":
    main()
