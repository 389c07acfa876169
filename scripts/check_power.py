#!/usr/bin/env python3
"""Idle power ratio and shift IR drop, from sign-off's report.json files."""

import argparse
import json
import sys


class Missing(Exception):
    pass


def load(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")


def figure(report, path, check, name):
    """A figure of a check that ran. A check left out or a figure not given is never read as zero."""
    if check in report.get("not_run", []) or check not in report.get("checks", {}):
        raise Missing(f"{path}: the check {check} did not run")
    figures = report["checks"][check].get("figures", {})
    if name not in figures:
        figures = report.get("figures", {})
    value = figures.get(name)
    # A check's own figures carry their value in a table, the run's figures are bare numbers
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        raise Missing(f"{path}: no figure {name} from the check {check}")
    return float(value)


def cell_power(path):
    # Standard cells only: the macros' power is their Liberty's and the same in both runs.
    report = load(path)
    total = figure(report, path, "power", "power_mw")
    macros = figure(report, path, "power", "macro_power_mw")
    pads = figure(report, path, "power", "pad_power_mw")
    status = report["checks"]["power"].get("status", "")
    return total - macros - pads, total, status


def idle(args):
    load_power, load_total, load_status = cell_power(args.full)
    idle_power, idle_total, idle_status = cell_power(args.idle)
    if load_power <= 0:
        raise Missing(f"{args.full}: standard-cell power of {load_power:.3f} mW under full load")
    ratio = idle_power / load_power
    print(f"idle power: full load {load_power:.3f} mW of cells ({load_total:.3f} mW in all, power {load_status}), "
          f"{args.full}")
    print(f"idle power: idle {idle_power:.3f} mW of cells ({idle_total:.3f} mW in all, power {idle_status}), "
          f"{args.idle}")
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"idle power: {verdict}, idle at {100 * ratio:.1f}% of full load (limit {100 * args.limit:.0f}%)")
    return verdict == "PASS"


def shift_ir(args):
    report = load(args.report)
    drop = figure(report, args.report, "ir", "ir_drop_pct")
    verdict = "PASS" if drop <= args.limit else "FAIL"
    print(f"shift IR: {verdict}, static drop {drop:.2f}% in the shift run (limit {args.limit:.1f}%), {args.report}")
    return verdict == "PASS"


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("idle")
command.add_argument("full", help="report.json of the workload run")
command.add_argument("idle", help="report.json of the idle run")
command.add_argument("--limit", type=float, default=0.15)
command.set_defaults(judge=idle, label="idle power")
command = commands.add_parser("shift-ir")
command.add_argument("report", help="report.json of the shift run")
command.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
command.set_defaults(judge=shift_ir, label="shift IR")
args = parser.parse_args()

try:
    passed = args.judge(args)
except Missing as error:
    print(f"{args.label}: FAIL, {error}")
    passed = False
sys.exit(0 if passed else 1)
