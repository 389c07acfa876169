#!/usr/bin/python3
# List the nets on each transistor of an extracted cell, to locate MH and MS for probing
import sys

from prepare_cells import BUILD

cell = sys.argv[1]
with open(f"{BUILD}/{cell}.sp") as handle:
    lines = handle.read().replace("\n+", " ").splitlines()

net = {}
for line in lines:
    fields = line.split()
    if line.lower().startswith(".subckt " + cell.lower()):
        net.update({port: port for port in fields[2:]})
    elif fields and fields[0].startswith("x_PM_"):
        net.update({node: fields[-1].split("%")[1] for node in fields[2:-1]})

for line in lines:
    fields = line.split()
    if fields and fields[0].startswith("NM"):
        drain, gate, source = fields[1:4]
        fins = next(field for field in fields if field.startswith("nfin"))
        print(f"{fields[0]:5} {fields[5]:9} {fins:7} d={net.get(drain, drain):10} "
              f"g={net.get(gate, gate):8} s={net.get(source, source):10} gate node {gate}")
