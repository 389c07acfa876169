#!/usr/bin/env python3
"""Scan chain lengths and inversions of a flat afu netlist, as a SystemVerilog include.

With --flops, a second include names every scan flop in chain order, with its inversions from
scan_in and the clock gates above it, and the macros, for a testbench that reads and sets them.
"""

import argparse
import re
import sys

CHAINS = 16

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--flops", help="include of the scan flops and macros")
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
cells = {}
drivers = {}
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
        cells[inst] = (cell, {"CLK": pins.get("CLK")})
    elif re.match(r"(BUF|HB|INV|CKINV)", cell) and "A" in pins:
        loads.setdefault(pins["A"], []).append(("inverter" if cell.startswith("INV") else "buffer", inst))
        outputs[inst] = pins.get("Y")
        cells[inst] = (cell, {"A": pins["A"]})
        drivers[pins.get("Y")] = inst
    elif cell.startswith("ICG"):
        cells[inst] = (cell, {"CLK": pins.get("CLK")})
        drivers[pins.get("GCLK")] = inst
    elif cell.startswith("fakeram"):
        cells[inst] = (cell, {})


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
chain_flops = []
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    flops = []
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
        flops.append((inst, inversions % 2))
        inversions += 1
        net = outputs[inst]
        if length > len(outputs):
            failures.append(f"chain {chain} loops")
            break
    lengths.append(length)
    inverts.append(inversions % 2)
    chain_flops.append(flops)
    print(f"netlist chains: chain {chain}: {length} flops, {inversions} inversions")

for failure in failures:
    print(f"netlist chains: FAIL {failure}")
if failures:
    sys.exit(1)

with open(args.output, "w") as file:
    file.write(f"// Scan chains of {args.netlist}\n")
    file.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
    file.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inverts))}}};\n")

if not args.flops:
    sys.exit(0)

sources = {}
for source, targets in aliases.items():
    for target in targets:
        sources[target] = source


def gates_above(net):
    """Clock gates between a clock pin and the clock mux or port: 0, 1 (root gate) or 2 (stage gate)."""
    gates = 0
    for _ in range(1000):
        net = sources.get(net, net)
        inst = drivers.get(net)
        if inst is None:
            return gates
        cell, pins = cells[inst]
        if cell.startswith("ICG"):
            gates += 1
            net = pins.get("CLK")
        elif re.match(r"(BUF|HB|INV|CKINV)", cell):
            net = pins.get("A")
        else:
            return gates
    return gates


def reference(inst):
    return f"dut.{inst} " if inst.startswith("\\") else f"dut.{inst}"


def bits(values):
    return f"{len(values)}'b{''.join(str(value) for value in reversed(values))}" if values else "1'b0"


longest = max(lengths)
with open(args.flops, "w") as file:
    file.write(f"// Scan flops and macros of {args.netlist}\n")
    file.write(f"localparam int LONGEST = {longest};\n")
    for name, values in (
        ("FLOP_INVERTS", [[inverted for _, inverted in flops] for flops in chain_flops]),
        ("FLOP_ROOT_GATED", [[int(gates_above(cells[inst][1].get("CLK")) == 1) for inst, _ in flops]
                             for flops in chain_flops]),
        ("FLOP_STAGE_GATED", [[int(gates_above(cells[inst][1].get("CLK")) >= 2) for inst, _ in flops]
                              for flops in chain_flops]),
    ):
        file.write(f"localparam bit [LONGEST-1:0] {name} [{CHAINS}] = '{{\n")
        file.write(",\n".join(f"  {bits(chain)}" for chain in values))
        file.write("\n};\n")

    file.write(f"wire [LONGEST-1:0] flop_qn [{CHAINS}];\n")
    for chain, flops in enumerate(chain_flops):
        pad = [f"{longest - len(flops)}'b0"] if len(flops) < longest else []
        state = pad + [f"{reference(inst)}.QN" for inst, _ in reversed(flops)]
        file.write(f"assign flop_qn[{chain}] = {{\n  " + ",\n  ".join(state) + "};\n")

    # Every macro word and read output gets a random value
    file.write("task automatic fill_macros();\n")
    for inst, (cell, _) in sorted(cells.items()):
        size = re.match(r"fakeram\w*_(\d+)x(\d+)$", cell)
        if not size:
            continue
        words, width = int(size.group(1)), int(size.group(2))
        value = "{" + ", ".join(["$urandom()"] * ((width + 31) // 32)) + "}"
        file.write(f"  for (int word = 0; word < {words}; word++) {reference(inst)}.mem[word] = {value};\n")
        file.write(f"  {reference(inst)}.rd_out = {value};\n")
    file.write("endtask\n")
