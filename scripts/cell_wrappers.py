#!/usr/bin/env python3
"""Simulation modules for the netlist's cells that the kit's RVT models do not name."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("models", nargs="+", help="the kit's RVT cell models, read in place")
args = parser.parse_args()

# Ports of the RVT models
ports = {}
for path in args.models:
    with open(path) as file:
        text = file.read()
    for name, body in re.findall(r"^module\s+(\w+)\s*\([^)]*\)\s*;(.*?)^endmodule", text, re.S | re.M):
        directions = []
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            directions += [(direction, pin.strip()) for pin in names.split(",")]
        ports[name] = directions

try:
    with open(args.netlist) as file:
        netlist = file.read()
except OSError as error:
    print(f"cell wrappers: FAIL, cannot read {args.netlist}: {error}")
    sys.exit(1)
used = {}
for cell, connections in re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(([^;]*)\)\s*;", netlist, re.M):
    used[cell] = used.get(cell, False) or "." in connections

# LVT and SLVT cells run on the RVT function, and cells without pins (taps) are empty.
# The models are read where the kit keeps them, so only these small modules are written.
missing = []
with open(args.output, "w") as file:
    file.write(f"// Cells of {args.netlist} without a model of their own\n")
    for cell in sorted(used):
        if cell in ports:
            continue
        rvt = re.sub(r"_(L|SL)$", "_R", cell)
        if rvt in ports:
            pins = ports[rvt]
            file.write(f"module {cell} ({', '.join(pin for _, pin in pins)});\n")
            for direction, pin in pins:
                file.write(f"  {direction} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for _, pin in pins)
            file.write(f"  {rvt} u_cell ({connections});\nendmodule\n")
        elif not used[cell]:
            file.write(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)

for cell in missing:
    print(f"cell wrappers: FAIL, no model for {cell}")
sys.exit(1 if missing else 0)
