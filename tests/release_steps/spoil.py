#!/usr/bin/env python3
"""Bad records for signoff-steps-test: the hand-off, the idle run and the shift run started with the
full run, and cell-usage's record gone."""

import json
import sys
from pathlib import Path

folder = Path(sys.argv[1])
full = json.loads((folder / "signoff-full.json").read_text())
for step in ("handoff", "idle-power-run", "shift-ir-run"):
    record = json.loads((folder / f"{step}.json").read_text())
    record["start"] = full["start"]
    (folder / f"{step}.json").write_text(json.dumps(record) + "\n")
(folder / "cell-usage.json").unlink()
