"""Copy a DEF with one cell moved by ten sites, a cell that an ECO report names neither added nor resized."""

import json
import re
import sys
from pathlib import Path

source, report, target = sys.argv[1:4]
names = json.loads(Path(report).read_text())
changed = {name.replace("\\", "") for name in list(names["added"]) + list(names["resized"])}
lines = Path(source).read_text().split("\n")
start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
for index in range(start + 1, len(lines)):
    match = re.match(r"(\s*- (\S+) (\S+) .*\+ PLACED \( )(\d+)( \d+ \).*)", lines[index])
    if match and not match.group(3).startswith(("FILLER", "TAPCELL")) and match.group(2).replace("\\", "") not in changed:
        lines[index] = f"{match.group(1)}{int(match.group(4)) + 540}{match.group(5)}"
        print(f"eco case: {match.group(2)} moved by 0.54 um in {target}")
        break
else:
    sys.exit(f"eco case: FAIL, no cell to move in {source}")
Path(target).write_text("\n".join(lines))
