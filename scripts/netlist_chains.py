#!/usr/bin/env python3
"""Scan chain lengths and inversions of a flat afu netlist, as a SystemVerilog include."""

import argparse
import re
import sys

CHAINS = 16

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

try:
    with open(args.netlist) as file:
        text = file.read()
except OSError as error:
    print(f"netlist chains: FAIL, cannot read {args.netlist}: {error}")
    sys.exit(1)

start = text.find("module afu")
end = text.find("endmodule", start)
if start < 0 or end < 0:
    print(f"netlist chains: FAIL, no module afu in {args.netlist}")
    sys.exit(1)
body = re.sub(r"//[^\n]*", "", text[start:end])

# Connections
# Escaped names end at white space, so a trailing space is kept out of every name.
name = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
instance = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({name})\s*\((.*)\)\s*$", re.S)
connection = re.compile(rf"\.(\w+)\s*\(\s*({name})?\s*\)")
alias = re.compile(rf"^\s*assign\s+({name})\s*=\s*({name})\s*$")

loads = {}
outputs = {}
aliases = {}
for statement in body.split(";"):
    match = alias.match(statement)
    if match:
        aliases.setdefault(match.group(2), []).append(match.group(1))
        continue
    match = instance.match(statement)
    if not match or match.group(1) in ("module", "input", "output", "wire"):
        continue
    cell, inst, ports = match.groups()
    pins = {pin: net for pin, net in connection.findall(ports) if net}
    if cell.startswith("SDF") and "SI" in pins:
        loads.setdefault(pins["SI"], []).append(("flop", inst))
        outputs[inst] = pins.get("QN")
    elif re.match(r"(BUF|HB|INV|CKINV)", cell) and "A" in pins:
        loads.setdefault(pins["A"], []).append(("inverter" if cell.startswith("INV") else "buffer", inst))
        outputs[inst] = pins.get("Y")


def follow(net, inversions, target):
    """The links that a net reaches through buffers and inverters: (flop, inversions) or (port, inversions)."""
    found = []
    if net == target:
        found.append(("port", None, inversions))
    for other in aliases.get(net, []):
        found += follow(other, inversions, target)
    for kind, inst in loads.get(net, []):
        if kind == "flop":
            found.append(("flop", inst, inversions))
        elif outputs.get(inst):
            found += follow(outputs[inst], inversions + (kind == "inverter"), target)
    return found


lengths = []
inverts = []
failures = []
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    while True:
        links = follow(net, 0, target)
        if len(links) != 1:
            failures.append(f"chain {chain} forks or stops after {length} flops")
            break
        kind, inst, passed = links[0]
        inversions += passed
        if kind == "port":
            break
        length += 1
        inversions += 1
        net = outputs[inst]
        if length > len(outputs):
            failures.append(f"chain {chain} loops")
            break
    lengths.append(length)
    inverts.append(inversions % 2)
    print(f"netlist chains: chain {chain}: {length} flops, {inversions} inversions")

for failure in failures:
    print(f"netlist chains: FAIL {failure}")
if failures:
    sys.exit(1)

with open(args.output, "w") as file:
    file.write(f"// Scan chains of {args.netlist}\n")
    file.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
    file.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inverts))}}};\n")
