"""Check a streamed GDS against its DEF: one top cell, every master laid out, no dates in the records."""

import argparse
import fnmatch
import re
import struct
import sys
from pathlib import Path

BGNLIB, BGNSTR, STRNAME, ENDSTR, SNAME, ENDLIB = 0x01, 0x05, 0x06, 0x07, 0x12, 0x04
ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}


def fail(message):
    sys.exit(f"gds check: FAIL, {message}")


def read_gds(path):
    """Return {structure: element count}, the referenced names and the records that carry a date."""
    data = memoryview(Path(path).read_bytes())
    structures, referenced, dated = {}, set(), []
    current = None
    position, size, ended = 0, len(data), False
    while position + 4 <= size:
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > size:
            fail(f"{path}: bad record of length {length} at byte {position}")
        body = data[position + 4:position + length]
        if kind in (BGNLIB, BGNSTR):
            if any(struct.unpack_from(">12h", body)):
                dated.append("BGNLIB" if kind == BGNLIB else f"BGNSTR at byte {position}")
        elif kind == STRNAME:
            current = bytes(body).rstrip(b"\0").decode()
            if current in structures:
                fail(f"{path}: structure {current} is defined twice")
            structures[current] = 0
        elif kind == ENDSTR:
            current = None
        elif kind == SNAME:
            referenced.add(bytes(body).rstrip(b"\0").decode())
        elif kind in ELEMENTS and current is not None:
            structures[current] += 1
        elif kind == ENDLIB:
            ended = True
            break
        position += length
    if not ended:
        fail(f"{path}: no ENDLIB record, the file is cut short")
    return structures, referenced, dated


def def_masters(path):
    text = Path(path).read_text()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{path}: no COMPONENTS section")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    masters = set(re.findall(r"^\s*- \S+ (\S+)", text[start:end], re.M))
    return (design.group(1) if design else None), masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--empty", action="append", default=[], help="pattern of masters that have no layout")
    args = parser.parse_args()

    structures, referenced, dated = read_gds(args.gds)
    design, masters = def_masters(args.def_file)

    tops = sorted(set(structures) - referenced)
    if tops != [design]:
        fail(f"top cells {', '.join(tops) or 'none'}, expected {design}")
    # A cell without a layout is either left empty or only named by its references (a ghost cell).
    def no_layout(name):
        return any(fnmatch.fnmatch(name, pattern) for pattern in args.empty)

    undefined = sorted(name for name in referenced - set(structures) if not no_layout(name))
    if undefined:
        fail(f"{len(undefined)} referenced cells are not defined: {', '.join(undefined[:10])}")
    missing = sorted(name for name in masters - set(structures) if not no_layout(name))
    if missing:
        fail(f"{len(missing)} masters of the DEF are not in the GDS: {', '.join(missing[:10])}")
    absent = sorted(masters - set(structures) - referenced)
    if absent:
        fail(f"{len(absent)} masters of the DEF are not placed in the GDS: {', '.join(absent[:10])}")
    empty = sorted(name for name, count in structures.items() if count == 0)
    unexpected = [name for name in empty if not no_layout(name)]
    if unexpected:
        fail(f"{len(unexpected)} cells without a layout: {', '.join(unexpected[:10])}")
    allowed = sorted(name for name in masters if no_layout(name))
    if dated:
        fail(f"{len(dated)} records carry a date, the first {dated[0]}")

    print(f"gds check: {args.gds}: top {design}, {len(structures)} cells, {len(masters)} masters of the DEF all "
          f"present, without a layout by design: {', '.join(allowed) or 'none'}, no dates in {len(structures) + 1} records")
    print("gds check: PASS")


if __name__ == "__main__":
    main()
