"""Check that a netlist with supplies ties VDD and VSS on every instance of the DEF, macros, taps and fill included."""

import collections
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
SUPPLIES = {"VDD": "VDD", "VSS": "VSS"}


def fail(message):
    sys.exit(f"pg netlist: FAIL, {message}")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def def_instances(path):
    text = Path(path).read_text()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{path}: no COMPONENTS section")
    return {unescape(name).replace("\\", ""): master
            for name, master in re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M)}


def netlist_instances(path):
    text = Path(path).read_text()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        fail(f"{path}: expected exactly one module")
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    found = {}
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in KEYWORDS:
            continue
        master, name, rest = words
        connections = dict(re.findall(r"\.(VDD|VSS)\s*\(\s*([^)\s]*)\s*\)", rest))
        found[unescape(name).replace("\\", "")] = (master, connections)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_pg_netlist.py NETLIST_PG.v FINAL.def")
    netlist_path, def_path = sys.argv[1:]
    expected = def_instances(def_path)
    found = netlist_instances(netlist_path)

    missing = sorted(set(expected) - set(found))
    if missing:
        fail(f"{len(missing)} instances of the DEF are not in the netlist, the first {missing[0]} ({expected[missing[0]]})")
    extra = sorted(set(found) - set(expected))
    if extra:
        fail(f"{len(extra)} instances of the netlist are not in the DEF, the first {extra[0]}")

    unpowered = collections.Counter()
    first = {}
    for name, (master, connections) in found.items():
        if any(connections.get(pin) != net for pin, net in SUPPLIES.items()):
            unpowered[master] += 1
            first.setdefault(master, name)
    if unpowered:
        summary = ", ".join(f"{count} {master} (such as {first[master]})" for master, count in unpowered.most_common(5))
        fail(f"{sum(unpowered.values())} instances lack VDD or VSS: {summary}")

    macros = sum(1 for master, _ in found.values() if master.startswith("fakeram"))
    print(f"pg netlist: {netlist_path}: {len(found)} instances, all {len(expected)} of the DEF, each with VDD and VSS "
          f"({macros} macros)")
    print("pg netlist: PASS")


if __name__ == "__main__":
    main()
