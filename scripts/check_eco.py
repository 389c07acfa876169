"""Check an ECO against the layout it started from: cells kept in place, report true, timing met."""

import argparse
import json
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
NET = re.compile(r"^\s*- (\S+)(.*?) ;\s*$", re.M | re.S)


def fail(message):
    print(f"eco check: FAIL, {message}")
    sys.exit(1)


def section(path, name):
    text = Path(path).read_text()
    start, end = text.find(f"\n{name} "), text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        fail(f"{path}: no {name} section")
    return text[start:end]


def plain(name):
    return name.replace("\\", "")


def components(path):
    """Return {instance: (master, x, y, orientation)}, fill left out."""
    return {plain(name): (master, int(x), int(y), orient)
            for name, master, x, y, orient in COMPONENT.findall(section(path, "COMPONENTS"))
            if not master.startswith("FILLER")}


def nets(path):
    """Return {net: text of its connections and wires}."""
    return {plain(name): body for name, body in NET.findall(section(path, "NETS"))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF the ECO started from")
    parser.add_argument("after", help="DEF the ECO wrote")
    parser.add_argument("report", help="the ECO's eco.json")
    parser.add_argument("--drc", help="router's violation report, which must be empty")
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    before, after = components(args.before), components(args.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after)
                   if before[name][1:] != after[name][1:] and name not in resized)
    print(f"eco check: {len(added)} cells added, {len(resized)} resized, {len(moved)} others moved, "
          f"{len(removed)} removed, of {len(before)} cells without fill")
    for name in moved[:10]:
        print(f"eco check: {name} moved from {before[name][1:]} to {after[name][1:]}")

    problems = []
    if moved:
        problems.append(f"{len(moved)} cells that are neither new nor resized moved")
    if removed:
        problems.append(f"{len(removed)} cells were removed, first {removed[0]}")
    for key, found in (("added", added), ("resized", resized)):
        listed = sorted(plain(name) for name in report[key])
        if listed != found:
            problems.append(f"the report lists {len(listed)} cells as {key}, the DEF files show {len(found)}")

    # Wires
    # The router may move a neighbour's wires to make way, so the report must name every such net too.
    old_nets, new_nets = nets(args.before), nets(args.after)
    changed = {name for name in new_nets if old_nets.get(name) != new_nets[name]}
    named = {plain(name) for name in report["rerouted"] + report["disturbed"]}
    connected = {name for name in changed if name in old_nets and
                 old_nets[name].split("+ ROUTED")[0] == new_nets[name].split("+ ROUTED")[0]}
    print(f"eco check: {len(changed)} nets changed in the DEF, {len(changed) - len(connected)} of them in "
          f"their pins, the report names {len(named)}")
    if changed - named:
        problems.append(f"{len(changed - named)} nets changed that the report does not name, "
                        f"first {sorted(changed - named)[0]}")

    # Timing
    scenes = [scene for scene in report["after"] if scene != "limits"]
    missed = [scene for scene in scenes if min(report["before"][scene]["setup_wns"], report["before"][scene]["hold_wns"]) < 0]
    if not missed:
        problems.append("the layout met timing before the ECO, so the case tests nothing")
    for scene in scenes:
        figures = report["after"][scene]
        print(f"eco check: {scene}: setup {report['before'][scene]['setup_wns']:.1f} -> {figures['setup_wns']:.1f} ps, "
              f"hold {report['before'][scene]['hold_wns']:.1f} -> {figures['hold_wns']:.1f} ps")
        if figures["setup_wns"] < 0 or figures["hold_wns"] < 0:
            problems.append(f"{scene} still misses timing")
    limits = report["after"]["limits"]
    if any(limits.values()):
        problems.append(f"limits broken after the ECO: {limits}")

    if args.drc is not None:
        if not Path(args.drc).is_file():
            problems.append(f"{args.drc} is missing")
        elif Path(args.drc).read_text().strip():
            problems.append(f"the router left violations in {args.drc}")

    if problems:
        fail("; ".join(problems))
    print("eco check: PASS")


if __name__ == "__main__":
    main()
