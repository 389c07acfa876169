#!/usr/bin/env python3
"""Balance, groups and ends of the afu scan chains, from the chain definition file."""

import argparse
import fnmatch
import json
import sys

CHAINS = 16
CHAINS_PER_GROUP = 4

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="chain definition file (JSON)")
parser.add_argument("--balance", type=float, default=0.02,
                    help="longest chain over shortest, minus one")
parser.add_argument("--first-stage", action="append",
                    default=["*.sync_stage1*", "*reset_stage1*"],
                    help="name pattern of a synchronizer's first stage")
args = parser.parse_args()

failures = []
try:
    with open(args.chains) as file:
        definition = json.load(file)
    chains = definition["chains"]
    scan_flops = definition["scan_flops"]
    problems = definition["problems"]
except (OSError, ValueError, KeyError) as error:
    print(f"scan chains: FAIL, cannot read {args.chains}: {error}")
    sys.exit(1)

failures += [f"writer: {problem}" for problem in problems]

# Ports and groups
seen = {}
lengths = {}
for chain in chains:
    index = chain["chain"]
    group = index // CHAINS_PER_GROUP
    if index in lengths:
        failures.append(f"chain {index} is defined twice")
    lengths[index] = len(chain["flops"])
    if chain["group"] != group or chain["test_clock"] != f"clk_test{group}":
        failures.append(f"chain {index} is given group {chain['group']} on {chain['test_clock']}, "
                        f"not group {group} on clk_test{group}")
    if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
        failures.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out'] or 'nowhere'}")
    if chain["length"] != lengths[index]:
        failures.append(f"chain {index} claims {chain['length']} flops and lists {lengths[index]}")

    strays = 0
    for flop in chain["flops"]:
        name = flop["name"]
        if name in seen:
            failures.append(f"{name} is on chains {seen[name]} and {index}")
        seen[name] = index
        if flop["test_clocks"] != [f"clk_test{group}"] or not any(flop["muxes"]):
            strays += 1
            if strays <= 5:
                clocks = ", ".join(flop["test_clocks"]) or "no test clock"
                failures.append(f"chain {index}: {name} is clocked from {clocks}, not clk_test{group}")
    if strays > 5:
        failures.append(f"chain {index}: {strays} flops outside group {group} in all")

    if chain["flops"]:
        last = chain["flops"][-1]["name"].replace("\\", "")
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in args.first_stage):
            failures.append(f"chain {index} ends on the synchronizer stage {last}")

missing = sorted(set(range(CHAINS)) - set(lengths))
if missing:
    failures.append(f"chains {missing} are missing")
if len(seen) != scan_flops:
    failures.append(f"{len(seen)} of the {scan_flops} scan flops are on chains")

# Balance
if lengths:
    longest = max(lengths.values())
    shortest = min(lengths.values())
    print(f"scan chains: {len(lengths)} chains, {len(seen)} flops, {shortest} to {longest} flops a chain")
    for group in range(CHAINS // CHAINS_PER_GROUP):
        members = [lengths.get(group * CHAINS_PER_GROUP + chain, 0) for chain in range(CHAINS_PER_GROUP)]
        print(f"scan chains: group {group}: {' '.join(str(length) for length in members)}")
    if shortest == 0 or longest > (1 + args.balance) * shortest:
        failures.append(f"chains from {shortest} to {longest} flops, over {100 * args.balance:.0f}% apart")

for failure in failures:
    print(f"scan chains: FAIL {failure}")
print(f"scan chains: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
sys.exit(1 if failures else 0)
