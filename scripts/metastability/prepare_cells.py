#!/usr/bin/python3
# Pull extracted flop netlists out of the ASAP7 kit into build/, in ngspice form
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_NETLIST = os.path.join(PDK_ROOT, "asap7", "netlist", "asap7sc7p5t_28_SL.sp")
HERE = os.path.dirname(os.path.abspath(__file__))
WORK = os.environ.get("METASTABILITY_DIR", os.path.join(os.getcwd(), "build", "metastability"))
BUILD = os.path.join(WORK, "build")

CELLS = ["SDFHx1_ASAP7_75t_SL"]


def subckt_blocks(lines):
    name = None
    block = []
    for line in lines:
        if line.lower().startswith(".subckt"):
            name = line.split()[1]
            block = [line]
        elif name is not None:
            block.append(line)
            if line.lower().startswith(".ends"):
                yield name, block
                name = None


def clean(block):
    # The extractor annotates every element with $X/$Y/$layer fields, which ngspice
    # does not reliably treat as comments, so they are cut here.
    out = []
    for line in block:
        line = re.sub(r"\s\$.*$", "", line.rstrip("\n"))
        if line.startswith("*") or line.strip() in ("", "+"):
            continue
        # BSIM-CMG is an OSDI model, and ngspice only binds OSDI models to N devices.
        # The model takes its width from nfin and rejects W.
        if line[0] in "Mm":
            line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
        # A few straps are extracted as 10 micro-ohm resistors, which make the matrix
        # singular enough that the operating point returns NaN, so they are raised to 10 milliohm.
        fields = line.split()
        if fields[0][0] in "Rr" and len(fields) == 4 and float(fields[3]) < 1e-2:
            line = " ".join(fields[:3] + ["0.01"])
        out.append(line)
    return out


def main():
    with open(KIT_NETLIST) as handle:
        lines = handle.readlines()
    os.makedirs(BUILD, exist_ok=True)

    for cell in CELLS:
        parts = []
        top = None
        for name, block in subckt_blocks(lines):
            if name.startswith("PM_" + cell + "%"):
                parts.append(clean(block))
            elif name == cell:
                top = clean(block)
        if top is None:
            sys.exit(f"{cell} not found in {KIT_NETLIST}")
        path = os.path.join(BUILD, cell + ".sp")
        with open(path, "w") as handle:
            handle.write(f"* {cell}, extracted view from {KIT_NETLIST}\n")
            for block in parts + [top]:
                handle.write("\n".join(block) + "\n\n")
        devices = sum(1 for line in top if line.startswith("N"))
        print(f"{path}: {len(parts)} parasitic nets, {devices} devices")


if __name__ == "__main__":
    main()
