#!/usr/bin/env python3
"""Standard-cell area of an afu netlist or layout by class, unit and register group."""

import argparse
import glob
import gzip
import os
import re
import statistics
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^(BUF|HB)")
HOLD_DEPTH = 3

# Classes in table order
SYNTHESIS_CLASSES = ["flops", "hold muxes", "inverters behind flops", "other logic", "clock gates and muxes"]
PLACED_CLASSES = SYNTHESIS_CLASSES[:4] + [
    "timing repair", "port buffers", "clock tree", "hold buffers", "taps and end caps", "tie cells"]

# Cells that the layout adds, by the names the flow gives them
ADDED = [
    (re.compile(r"^hold"), "hold buffers"),
    (re.compile(r"^(clkbuf|clock_)"), "clock tree"),
    (re.compile(r"^(input|output)\d"), "port buffers"),
    (re.compile(r"^(TAP_|PHY_EDGE)"), "taps and end caps"),
]


class Failure(Exception):
    pass


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def plain(name):
    """An instance name as DEF, Verilog and the power table all give it."""
    return name.lstrip("\\").replace("\\", "").replace("/", ".")


def read_lef(lef_dir):
    sizes = {}
    directions = {}
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_*.lef"))
    if not files:
        raise Failure(f"no cell LEF in {lef_dir}")
    for path in files:
        macro = pin = None
        with open_text(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return sizes, directions


def read_modules(path):
    """Modules of a structural netlist, each a list of instances with their pin connections."""
    with open_text(path) as file:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", file.read(), flags=re.S)
    name = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    instance = re.compile(rf"^\s*([A-Za-z_][\w$]*)\s+({name})\s*\((.*)\)\s*$", re.S)
    connection = re.compile(rf"\.(\w+)\s*\(\s*({name})?\s*\)")
    modules = {}
    for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, re.S):
        header, _, rest = body.partition(";")
        module = header.split("(")[0].strip()
        cells = []
        for statement in rest.split(";"):
            match = instance.match(statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            cell, inst, pins = match.groups()
            cells.append((cell, inst.strip(), {pin: net.strip() for pin, net in connection.findall(pins) if net}))
        modules[module] = cells
    if not modules:
        raise Failure(f"no module in {path}")
    return modules


def flatten(modules, top):
    """Leaf cells as (path, name, cell, pins) with nets named from the top."""
    leaves = []

    def walk(module, path, bound):
        for cell, inst, pins in modules[module]:
            nets = {pin: bound.get(net, f"{path}/{net}") for pin, net in pins.items()}
            child = f"{path}/{plain(inst)}" if path else plain(inst)
            if cell in modules:
                walk(cell, child, nets)
            else:
                leaves.append((path, plain(inst), cell, nets))

    if top not in modules:
        raise Failure(f"no module {top}")
    walk(top, "", {})
    return leaves


def classify(leaves, directions):
    """Class of every leaf cell, and the register group of each flop and of the cells that serve only it.

    A flop's own nets are its output and the buffer and inverter trees behind it. Its hold logic is every
    cell within HOLD_DEPTH levels before D that reads an own net and reaches D through cells that drive
    nothing else, together with those cells.
    """
    drivers = {}
    loads = defaultdict(list)
    for index, (path, inst, cell, pins) in enumerate(leaves):
        for pin, net in pins.items():
            direction = directions.get(cell, {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = index
            elif direction == "INPUT":
                loads[net].append(index)

    classes = ["other logic"] * len(leaves)
    groups = [None] * len(leaves)
    selects = {}
    for index, (path, inst, cell, pins) in enumerate(leaves):
        if cell.startswith("ICG") or "clock_mux" in path or "clock_mux" in inst or "clock_gate" in inst:
            classes[index] = "clock gates and muxes"

    def output(index):
        return leaves[index][3].get("Y")

    for index, (path, inst, cell, pins) in enumerate(leaves):
        if not FLOP.match(cell):
            continue
        group = register_group(f"{path}.{inst}" if path else inst)
        classes[index] = "flops"
        groups[index] = group

        own = set()
        front = [pins.get("QN") or pins.get("Q")]
        while front:
            net = front.pop()
            if net is None or net in own:
                continue
            own.add(net)
            for load in loads.get(net, []):
                load_cell = leaves[load][2]
                if INVERTER.match(load_cell) or BUFFER.match(load_cell):
                    front.append(output(load))
        for load in loads.get(pins.get("QN") or pins.get("Q"), []):
            if INVERTER.match(leaves[load][2]) and classes[load] == "other logic":
                classes[load] = "inverters behind flops"
                groups[load] = group

        hold = set()

        def search(net, depth, path_cells):
            driver = drivers.get(net)
            if driver is None or classes[driver] != "other logic" or depth > HOLD_DEPTH:
                return
            if len(loads.get(net, [])) > 1 and path_cells:
                return
            cells = path_cells + [driver]
            driver_cell, driver_pins = leaves[driver][2], leaves[driver][3]
            inputs = [net for pin, net in driver_pins.items()
                      if directions.get(driver_cell, {}).get(pin) == "INPUT"]
            if any(net in own for net in inputs):
                hold.update(cells)
            for net in inputs:
                if net not in own:
                    search(net, depth + 1, cells)

        search(pins.get("D"), 1, [])
        for cell_index in hold:
            classes[cell_index] = "hold muxes"
            groups[cell_index] = group
        mux = drivers.get(pins.get("D"))
        if mux in hold:
            select = hold_select(leaves[mux][2], leaves[mux][3], own)
            if select:
                selects[leaves[mux][1]] = select
    return classes, groups, selects


def hold_select(cell, pins, own):
    """The pin of an AND-OR hold mux that is high exactly while the flop holds, if there is one."""
    terms = {"AO32": [("A1", "A2", "A3"), ("B1", "B2")], "AO22": [("A1", "A2"), ("B1", "B2")],
             "AO21": [("A1", "A2"), ("B",)]}.get(cell.split("x")[0])
    for term in terms or []:
        reads = [pin for pin in term if pins.get(pin) in own]
        others = {pins.get(pin) for pin in term if pins.get(pin) not in own}
        if reads and len(others) == 1:
            return next(pin for pin in term if pins.get(pin) not in own)
    return None



def register_group(name):
    """A flop's register without bit, lane and bank indexes: u_fifo.gen_lane.first_lane."""
    return re.sub(r"\[\d+\]", "", name.split("$")[0].replace("/", "."))


def unit_of(path, name):
    parts = (path.split("/") if path else []) or name.split(".")
    if parts[0] == "u_back_end" and len(parts) > 1 and parts[1].startswith("u_"):
        return f"u_back_end.{parts[1]}"
    if parts[0].startswith(("u_clock_", "u_reset_sync")):
        return "clock gates, muxes and reset synchronizers"
    return parts[0] if parts[0].startswith("u_") else "afu"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    for row in rows:
        lines.append(" ".join(str(row[i]).ljust(widths[i]) for i in range(len(row))))
    lines.append(rule)
    return "\n".join(lines)


def area_text(value):
    return f"{value:,.1f}"


def read_activity(path):
    """Static probability of each pin from sign-off's activity script."""
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open_text(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                duty[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return duty


def read_power(path):
    power = {}
    with open_text(path) as file:
        next(file)
        for line in file:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[5])
    return power


def read_def_components(path):
    components = []
    inside = False
    with open_text(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components.append((plain(words[1]), words[2]))
    if not components:
        raise Failure(f"no components in {path}")
    return components


def class_table(cells, area, watts, kinds):
    total = sum(area.values())
    rows = []
    for kind in kinds + ["total"]:
        count = sum(cells.values()) if kind == "total" else cells[kind]
        share = sum(area.values()) if kind == "total" else area[kind]
        row = [kind, f"{count:,}", area_text(share), f"{100 * share / total:.1f}%"]
        if watts is not None:
            row.append(f"{1e3 * (sum(watts.values()) if kind == 'total' else watts[kind]):.2f}")
        rows.append(row)
    header = ["Class", "Cells", "Area (um2)", "Share"] + (["Power (mW)"] if watts is not None else [])
    return table(header, rows)


def group_table(members, sizes, selects, duty, power, pattern):
    """Register groups whose name matches the pattern, with the share of cycles in which they hold."""
    counts = defaultdict(lambda: defaultdict(int))
    area = defaultdict(lambda: defaultdict(float))
    watts = defaultdict(float)
    holds = defaultdict(list)
    for inst, cell, kind, group in members:
        if group is None or not re.search(pattern, group):
            continue
        counts[group][kind] += 1
        area[group][kind] += sizes[cell]
        area[group]["all"] += sizes[cell]
        if power is not None:
            watts[group] += power.get(inst, 0.0)
        if duty is not None and f"{inst}.{selects.get(inst)}" in duty:
            holds[group].append(duty[f"{inst}.{selects[inst]}"][1])
    rows = []
    for group in sorted(counts, key=lambda group: -area[group]["all"]):
        row = [group]
        for kind in SYNTHESIS_CLASSES[:3]:
            row += [f"{counts[group][kind]:,}", area_text(area[group][kind])]
        row.append(area_text(area[group]["all"]))
        if duty is not None:
            row.append(f"{statistics.mean(holds[group]):.2f}" if holds[group] else "-")
        if power is not None:
            row.append(f"{1e3 * watts[group]:.3f}")
        rows.append(row)
    header = ["Register", "Flops", "um2", "Hold cells", "um2", "Inverters", "um2", "Area (um2)"]
    header += (["Held"] if duty is not None else []) + (["Power (mW)"] if power is not None else [])
    return table(header, rows)


def synthesis(args):
    sizes, directions = read_lef(args.lef_dir)
    leaves = flatten(read_modules(args.netlist), args.top)
    classes, groups, selects = classify(leaves, directions)
    leaves, classes, groups = zip(*[(leaf, kind, group) for leaf, kind, group in zip(leaves, classes, groups)
                                    if not leaf[2].startswith("fakeram")])
    missing = sorted({cell for _, _, cell, _ in leaves if cell not in sizes})
    if missing:
        raise Failure(f"no LEF size for {', '.join(missing)}")

    cells = defaultdict(int)
    area = defaultdict(float)
    for (path, inst, cell, _), kind in zip(leaves, classes):
        unit = unit_of(path, inst)
        for key in ((unit, kind), (unit, "all"), ("all", kind)):
            cells[key] += 1
            area[key] += sizes[cell]
    total = sum(area[("all", kind)] for kind in SYNTHESIS_CLASSES)
    print(f"synthesis {args.netlist}: {len(leaves)} standard cells, {total:.1f} um2")
    print(class_table({kind: cells[("all", kind)] for kind in SYNTHESIS_CLASSES},
                      {kind: area[("all", kind)] for kind in SYNTHESIS_CLASSES}, None, SYNTHESIS_CLASSES))

    units = sorted({unit for unit, _ in cells if unit != "all"}, key=lambda unit: -area[(unit, "all")])
    rows = []
    for unit in units:
        row = [unit] + [area_text(area[(unit, kind)]) for kind in SYNTHESIS_CLASSES[:4]]
        rows.append(row + [f"{cells[(unit, 'all')]:,}", area_text(area[(unit, "all")]),
                           f"{100 * area[(unit, 'all')] / total:.1f}%"])
    rows.append(["total"] + [area_text(area[("all", kind)]) for kind in SYNTHESIS_CLASSES[:4]]
                + [f"{len(leaves):,}", area_text(total), "100.0%"])
    print(table(["Unit", "Flops", "Hold muxes", "Inverters", "Other", "Cells", "Area (um2)", "Share"], rows))

    if args.groups:
        members = [(inst, cell, kind, group) for (_, inst, cell, _), kind, group in zip(leaves, classes, groups)]
        print(group_table(members, sizes, selects, None, None, args.groups))


def placed(args):
    sizes, directions = read_lef(args.lef_dir)
    leaves = flatten(read_modules(args.netlist), args.top)
    classes, groups, selects = classify(leaves, directions)
    synthesized = {inst: (kind, group) for (_, inst, _, _), kind, group in zip(leaves, classes, groups)}
    power = read_power(args.power) if args.power else None
    duty = read_activity(args.activity) if args.activity else None

    # Synthesized cells keep their class under their own name, resized or swapped for a scan flop
    members = []
    for inst, cell in read_def_components(args.def_file):
        if cell.startswith(("FILLER", "DECAP", "fakeram")):
            continue
        if cell not in sizes:
            raise Failure(f"no LEF size for {cell}")
        kind, group = synthesized.get(inst, (None, None))
        if kind == "clock gates and muxes":
            kind = "clock tree"
        elif kind is None and cell.startswith("TIE"):
            kind = "tie cells"
        elif kind is None:
            kind = next((added for pattern, added in ADDED if pattern.match(inst)), "timing repair")
        members.append((inst, cell, kind, group))

    cells = defaultdict(int)
    area = defaultdict(float)
    watts = defaultdict(float) if power is not None else None
    for inst, cell, kind, _ in members:
        cells[kind] += 1
        area[kind] += sizes[cell]
        if power is not None:
            watts[kind] += power.get(inst, 0.0)
    print(f"placed {args.def_file}: {len(members)} standard cells with taps, {sum(area.values()):.1f} um2")
    print(class_table(cells, area, watts, PLACED_CLASSES))

    if args.groups:
        print(group_table(members, sizes, selects, duty, power, args.groups))

    # A flop whose data never changes in the window draws the power of its clock pin alone
    if power is not None and duty is not None:
        quiet = defaultdict(list)
        for inst, cell, kind, _ in members:
            if kind == "flops" and duty.get(f"{inst}.D", (1, 0))[0] == 0 and duty.get(f"{inst}.CLK", (0, 0))[0] > 0:
                quiet[cell].append(power.get(inst, 0.0))
        for cell, values in sorted(quiet.items(), key=lambda item: -len(item[1])):
            print(f"flops with quiet data: {cell}, {len(values)} flops, median {1e6 * statistics.median(values):.3f} uW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
    common.add_argument("--top", default="afu")
    common.add_argument("--groups", help="list the register groups whose name matches this pattern")

    netlist = commands.add_parser("synthesis", parents=[common], help="a synthesized netlist by class and unit")
    netlist.add_argument("netlist")
    netlist.set_defaults(run=synthesis)

    layout = commands.add_parser("placed", parents=[common], help="a placed or final DEF by class")
    layout.add_argument("def_file")
    layout.add_argument("netlist", help="the synthesized netlist that the layout was built from")
    layout.add_argument("--power", help="instances.tsv of sign-off's power check")
    layout.add_argument("--activity", help="activity.tcl of the same sign-off run")
    layout.set_defaults(run=placed)

    args = parser.parse_args()
    try:
        args.run(args)
    except Failure as error:
        print(f"area breakdown: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
