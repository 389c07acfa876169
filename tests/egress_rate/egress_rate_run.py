#!/usr/bin/env python3
"""Runs the egress rate cases side by side and gives one verdict.

Each case is one simulation of egress_rate_tb. A case passes when its run ends with no error and its
summary line reads PASS; it fails on its figures when the summary reads FAIL; any error (a model
mismatch, a counter that disagrees), a crash, a time-out or a missing line gives no verdict.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CASES = ("grow", "shapes", "stall", "line70", "line72", "line68")


def run(case, options):
    folder = os.path.join(options.out, case)
    os.makedirs(folder, exist_ok=True)
    listing = os.path.join(folder, "sources.f")
    log = os.path.join(folder, "sim.log")
    with open(listing, "w") as file:
        file.write(open(options.sources).read())
        for plusarg in [f"+case={case}"] + options.plusarg:
            file.write(plusarg + "\n")
    if os.path.exists(log):
        os.remove(log)
    command = options.command.replace("{list}", listing).replace("{log}", log)
    start = time.time()
    process = subprocess.Popen(command, shell=True, start_new_session=True, stdin=subprocess.DEVNULL)
    try:
        status = process.wait(timeout=options.seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        status = None
    seconds = time.time() - start
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    lines = [line for line in text.splitlines() if line.startswith(f"egress rate: {case}: ")]
    summary = re.search(rf"^egress rate: {case}: (PASS|FAIL)\b.*$", text, re.M)
    checked = re.search(r"^egress rate run: checked ([0-9]+) packets, ([0-9]+) errors$", text, re.M)
    errors = re.findall(r"^egress rate run: ERROR .*$", text, re.M)
    if status is None:
        verdict, why = "NO VERDICT", f"no end in {options.seconds} s"
    elif status != 0:
        verdict, why = "NO VERDICT", f"exit status {status}"
    elif not checked or not summary:
        verdict, why = "NO VERDICT", "result lines missing"
    elif int(checked.group(2)) > 0:
        verdict, why = "NO VERDICT", f"{checked.group(2)} errors, first: {errors[0] if errors else '?'}"
    else:
        verdict, why = summary.group(1), f"{checked.group(1)} packets checked against the model"
    return case, verdict, why, lines, seconds, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", required=True, help="simulator command with {list} and {log}")
    parser.add_argument("--cases", nargs="+", default=list(CASES))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--plusarg", action="append", default=[])
    options = parser.parse_args()

    start = time.time()
    with ThreadPoolExecutor(max_workers=min(options.jobs, 4)) as pool:
        results = list(pool.map(lambda case: run(case, options), options.cases))

    failed, silent = [], []
    for case, verdict, why, lines, seconds, log in results:
        for line in lines:
            if not re.match(rf"egress rate: {case}: (PASS|FAIL)\b", line):
                print(line)
        summary = [line for line in lines if re.match(rf"egress rate: {case}: (PASS|FAIL)\b", line)]
        text = summary[0][len(f"egress rate: {case}: "):] if summary else ""
        if verdict == "NO VERDICT":
            print(f"egress-rate-test: {case}: NO VERDICT, {why}, {seconds:.0f} s, log {log}")
            silent.append(case)
        else:
            print(f"egress-rate-test: {case}: {text}; {why}, {seconds:.0f} s")
            if verdict == "FAIL":
                failed.append(case)
    elapsed = time.time() - start
    if not failed and not silent:
        print(f"egress-rate-test: PASS, {len(results)} cases in {elapsed:.0f} s")
        return 0
    parts = []
    if failed:
        parts.append("figures over the bound in " + " ".join(failed))
    if silent:
        parts.append("no verdict in " + " ".join(silent))
    print(f"egress-rate-test: FAIL, {', '.join(parts)}, in {elapsed:.0f} s")
    return 1


if __name__ == "__main__":
    sys.exit(main())
