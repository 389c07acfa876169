#!/usr/bin/env python3
"""Compares each early-read sweep case's label with the request's arrival at the synchronizer."""
import re
import sys

# From the synchronizer's output to the SA table or MBIST controller
SYNC_TO_UNIT = 2

SWEEP = re.compile(r"^SWEEP (.+): data (\d+) reach (\d+) offset (-?\d+) (exact|inexact)$")
PROBE = re.compile(r"^PROBE synchronized (\d+)$")


def compare(path):
    cases, arrivals = [], []
    for line in open(path, errors="replace"):
        line = line.rstrip()
        if match := SWEEP.match(line):
            cases.append((match[1], int(match[2]), int(match[3]), int(match[4]), match[5]))
        elif match := PROBE.match(line):
            arrivals.append(int(match[1]))
        elif line.startswith("SWEEP") or line.startswith("PROBE"):
            print(f"sweep labels: FAIL, {path}: unparsed line: {line}")
            return 1
    if not cases:
        print(f"sweep labels: FAIL, {path}: no sweep cases")
        return 1

    wrong = 0
    for name, data, reach, offset, exact in cases:
        later = [cycle for cycle in arrivals if cycle > data]
        if not later:
            print(f"sweep labels: FAIL, {path}: {name} at data cycle {data} never reached the synchronizer")
            wrong += 1
            continue
        true_reach = later[0] + SYNC_TO_UNIT
        if reach != true_reach:
            print(f"sweep labels: FAIL, {path}: {name} at data cycle {data} labelled offset {offset}, "
                  f"reached in cycle {true_reach} (offset {offset + true_reach - reach})")
            wrong += 1
    inexact = sum(1 for case in cases if case[4] == "inexact")
    if wrong:
        print(f"sweep labels: FAIL, {path}: {wrong} of {len(cases)} labels differ from the arrival")
        return 1
    print(f"sweep labels: {path}: {len(cases)} cases, every label matches the arrival ({inexact} inexact)")
    return 0


sys.exit(max(compare(path) for path in sys.argv[1:]) if len(sys.argv) > 1 else 1)
