#!/usr/bin/env python3
"""Compare points, time and first difference of an eqcheck report (report_json)."""
import json
import sys

try:
    with open(sys.argv[1]) as stream:
        report = json.load(stream)
except (OSError, ValueError):
    print("no report")
    sys.exit(0)

comparison = report.get("comparison") or {}
line = "%s points, %.1f s" % (comparison.get("compare_points_compared", 0),
                              (report.get("resources") or {}).get("wall_s", 0.0))
differences = comparison.get("differences") or []
if differences:
    line += ", first difference at %s" % differences[0].get("golden", "?")
print(line)
