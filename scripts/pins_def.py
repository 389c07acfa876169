#!/usr/bin/env python3
"""Outline, pins and macros of a DEF, for sign-off's frozen check against a released layout."""
import sys

source, target, note = sys.argv[1:4]
lines = open(source).read().splitlines()
kept = [f"# {note}", "# Written by scripts/pins_def.py: the header, DIEAREA, the rows, the macros and PINS of that DEF."]
# The check wants cells in its start, so the macros stay as they were placed.
macros = []
for index, line in enumerate(lines):
    if line.lstrip().startswith("- ") and " fakeram" in line:
        macros.append(line)
        while not lines[index].rstrip().endswith(";"):
            index += 1
            macros.append(lines[index])
inside = False
for line in lines:
    if line.startswith("PINS ") and macros:
        kept.append(f"COMPONENTS {sum(1 for item in macros if item.lstrip().startswith('- '))} ;")
        kept.extend(macros)
        kept.append("END COMPONENTS")
    if line.startswith("PINS "):
        inside = True
    if inside or line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA", "ROW ")):
        kept.append(line)
    if line.startswith("END PINS"):
        break
if not inside or not kept[-1].startswith("END PINS"):
    sys.exit(f"pins def: FAIL, no PINS section in {source}")
kept.append("END DESIGN")
open(target, "w").write("\n".join(kept) + "\n")
