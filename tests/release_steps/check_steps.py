#!/usr/bin/env python3
"""Records of signoff-steps-test: order, lanes, failures and memory."""

import argparse
import json
import sys
from pathlib import Path

# Steps and the steps whose results they read, from the recipes in flow/handoff.mk and flow/targets.mk
READS = {
    "handoff": ["signoff-full", "shift-ir-run"],
    "handoff-compare": ["handoff", "signoff-full"],
    "clock-tree": ["handoff"],
    "area-breakdown": ["signoff-full"],
    "idle-power": ["idle-power-run", "signoff-full"],
    "shift-ir": ["shift-ir-run"],
    "floorplan-check": ["handoff-compare"],
}
# Sign-off runs, of which memory allows two at a time
SIGNOFF_RUNS, MOST_AT_ONCE = ["signoff-full", "idle-power-run", "shift-ir-run", "signoff-1062"], 2
FAILING = "signoff-full"
MEMORY_STEP, MEMORY_LEAST = "scan-capture", 0.55 * 2**30


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("output", help="what signoff-steps printed")
    parser.add_argument("--lane", action="append", default=[], help="the steps of one lane, in one word list")
    args = parser.parse_args()
    lanes = [lane.split() for lane in args.lane]
    steps = [step for lane in lanes for step in lane]
    records, faults = {}, []
    for step in steps:
        try:
            records[step] = json.loads((Path(args.folder) / f"{step}.json").read_text())
        except (OSError, ValueError) as error:
            faults.append(f"no record of {step}: {error}")

    for reader, producers in READS.items():
        for producer in producers:
            if reader in records and producer in records and records[reader]["start"] < records[producer]["end"]:
                faults.append(f"{reader} started {records[producer]['end'] - records[reader]['start']:.1f} s "
                              f"before {producer} ended")
    runs = [step for step in SIGNOFF_RUNS if step in records]
    for step in runs:
        start = records[step]["start"]
        beside = [other for other in runs if records[other]["start"] <= start < records[other]["end"]]
        if len(beside) > MOST_AT_ONCE:
            faults.append(f"{len(beside)} sign-off runs at once when {step} started: {' '.join(beside)}")
    for lane in lanes:
        for before, after in zip(lane, lane[1:]):
            if before in records and after in records and records[after]["start"] < records[before]["end"]:
                faults.append(f"{after} started before {before} ended, in one lane")
    first_steps = [lane[0] for lane in lanes if lane[0] in records]
    if len(lanes) > 1 and len(first_steps) == len(lanes):
        if max(records[step]["start"] for step in first_steps) > min(records[step]["end"] for step in first_steps):
            faults.append("the lanes did not start side by side")

    failed = sorted(step for step, record in records.items() if record["status"] != 0)
    if failed != [FAILING]:
        faults.append(f"failed steps {failed}, expected only {FAILING}")
    peak = records.get(MEMORY_STEP, {}).get("peak_bytes", 0)
    if peak < MEMORY_LEAST:
        faults.append(f"{MEMORY_STEP} peaked at {peak / 2**30:.2f} GB, below the {MEMORY_LEAST / 2**30:.2f} GB of its children")

    lines = Path(args.output).read_text().splitlines()
    counts = [line for line in lines if line.startswith(("signoff: FAIL, ", "signoff: PASS, "))]
    expected = f"signoff: FAIL, 1 of {len(steps)} steps: {FAILING}"
    if counts != [expected]:
        faults.append(f"the count reads {counts}, not {expected!r}")
    rows = [line for line in lines if line.split()[:1] and line.split()[0] in steps and len(line.split()) >= 5]
    if len(rows) != len(steps):
        faults.append(f"the table has {len(rows)} rows for {len(steps)} steps")

    for fault in faults:
        print(f"release steps: FAIL, {fault}")
    if faults:
        sys.exit(1)
    span = max(r["end"] for r in records.values()) - min(r["start"] for r in records.values())
    print(f"release steps: PASS, {len(steps)} steps in {len(lanes)} lanes, {span:.1f} s against "
          f"{sum(r['seconds'] for r in records.values()):.1f} s one after another, {MEMORY_STEP} at {peak / 2**30:.2f} GB")


if __name__ == "__main__":
    main()
