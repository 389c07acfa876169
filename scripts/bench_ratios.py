#!/usr/bin/env python3
"""Runs the bench of record at several clk_core/clk_csr period pairs on the RTL."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SWEEP_RUNS = ["test=workload", "test=formats,then=seq_stop", "test=mbist"]
UNREACHED = re.compile(r"never reached the core|reached the core at offsets")


def bench_runs(design):
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        runs.append(",".join(word.lstrip("+") for word in plusargs.split()))
    return runs


def run_one(args, files, ratio, run):
    core, csr = ratio.split("/")
    folder = os.path.join(args.out, ratio.replace("/", "_"))
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, run + ".log")
    listing = os.path.join(folder, run + ".f")
    plusargs = ["+" + word for word in run.split(",")] + [f"+period_ns={core}", f"+csr_period_ns={csr}"]
    with open(listing, "w") as handle:
        handle.write("\n".join(files + plusargs) + "\n")

    start = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run([args.simulator, "sim", "-f", listing, "--top", "afu_tb", "-nospecify",
                                   "--threads", "1"], stdin=subprocess.DEVNULL, stdout=output,
                                  stderr=subprocess.STDOUT, timeout=args.seconds).returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.time() - start

    text = open(log, errors="replace").read()
    lines = text.splitlines()
    if code == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines):
        verdict = "pass"
    elif code not in (0, None) and any(line.startswith("BENCH FAIL") for line in lines):
        verdict = "fail"
    else:
        verdict = "none"
    first_error = next((line[len("BENCH ERROR "):] for line in lines if line.startswith("BENCH ERROR ")), "")
    labels = None
    if args.probe and run in SWEEP_RUNS:
        result = subprocess.run([sys.executable, args.compare, log], capture_output=True, text=True)
        labels = (result.returncode, result.stdout.strip())
    return ratio, run, verdict, seconds, first_error[:160], log, labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="patched copies of rtl/, model/ and tb/")
    parser.add_argument("--rtl", help="RTL folder, if not the copy's own")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--ratios", nargs="+", required=True)
    parser.add_argument("--runs", choices=["all", "sweeps"], default="all")
    parser.add_argument("--sed", help="a change to the bench copy's afu_tb.sv, for the failing cases")
    parser.add_argument("--probe", help="the synchronizer probe, bound into the bench")
    parser.add_argument("--compare", default="tests/sweep_labels/compare_labels.py")
    parser.add_argument("--expect", choices=["pass", "labels-differ", "unreached"], default="pass")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--simulator", default="poppy")
    parser.add_argument("--name", default="bench ratios")
    args = parser.parse_args()

    design = json.load(open(args.design))
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    src = args.src
    if args.sed:
        src = os.path.join(args.out, "src")
        shutil.copytree(args.src, src)
        bench = os.path.join(src, "tb", "afu_tb.sv")
        before = open(bench).read()
        subprocess.run(["sed", "-i", "-f", args.sed, bench], check=True)
        if open(bench).read() == before:
            print(f"{args.name}: FAIL, {args.sed} changes nothing")
            return 1

    rtl = args.rtl or os.path.join(src, "rtl")
    files = list(args.models)
    files += [os.path.join(rtl, os.path.relpath(path, "rtl")) for path in design["files"]]
    files += [os.path.join(src, path) for path in design["bench"]["files"]]
    if args.probe:
        files.append(args.probe)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"{args.name}: FAIL, missing {' '.join(missing)}")
        return 1

    runs = SWEEP_RUNS if args.runs == "sweeps" else [
        run + ",then=seq_stop" if run == "test=formats" else run for run in bench_runs(design)]
    work = [(ratio, run) for ratio in args.ratios for run in runs]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: run_one(args, files, *item), work))

    status = 0
    for ratio, run, verdict, seconds, first_error, log, labels in results:
        line = f"{args.name}: {ratio} {run}: {verdict.upper()} ({seconds:.0f} s)"
        if verdict != "pass" and first_error:
            line += f", first {first_error}"
        if labels:
            line += ", labels " + ("match" if labels[0] == 0 else "DIFFER")
        print(line)
        if labels and labels[0] != 0:
            print("    " + labels[1].replace("\n", "\n    "))
        if verdict == "none":
            print(f"{args.name}: FAIL, no verdict from {log}")
            status = 1
        elif args.expect == "pass" and (verdict != "pass" or (labels and labels[0] != 0)):
            status = 1
        elif args.expect == "unreached" and not (verdict == "fail" and UNREACHED.search(open(log).read())):
            print(f"{args.name}: FAIL, {run} at {ratio} did not fail on an unreached offset")
            status = 1

    if args.expect == "labels-differ" and not any(labels and labels[0] != 0 for *_, labels in results):
        print(f"{args.name}: FAIL, every label matched the arrival")
        status = 1
    if args.probe and args.expect == "pass":
        checked = sum(1 for *_, labels in results if labels)
        if checked != len(args.ratios) * len(SWEEP_RUNS):
            print(f"{args.name}: FAIL, labels compared in {checked} runs")
            status = 1

    outcome = {"pass": "every run passes", "labels-differ": "labels differ from the arrival, as expected",
               "unreached": "each sweep run fails on an unreached offset, as expected"}[args.expect]
    if status == 0:
        print(f"{args.name}: PASS, {len(work)} runs at {len(args.ratios)} clock pairs, {outcome}")
    else:
        print(f"{args.name}: FAIL")
    return status


sys.exit(main())
