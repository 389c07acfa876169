#!/usr/bin/env python3
"""Fastest SA command rate at which 400G traffic is never held back, for each kind, by bisection."""

import argparse
import math
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CSR_PERIOD_NS = 1.882
NEXT_VERDICTS = ("held-back", "not-reached")


class NoVerdict(Exception):
    pass


def per_us(interval):
    return 1000.0 / (interval * CSR_PERIOD_NS)


def mean_interval(rate):
    return 1000.0 / (rate * CSR_PERIOD_NS)


def figure(pattern, text, log):
    match = re.search(pattern, text, re.M)
    if not match:
        raise NoVerdict(f"no line matching '{pattern}' in {log}")
    return match.group(1)


class Run:
    def __init__(self, interval, log):
        self.interval = interval
        text = open(log, errors="replace").read()
        self.verdict = figure(r"^sa rate run: verdict (holds|held back|not reached)$", text, log).replace(" ", "-")
        self.made = float(figure(r" ([0-9.]+) per us made", text, log))
        self.backlog = int(figure(r"worst backlog ([0-9]+) cycles", text, log))
        self.inside = int(figure(r"most packets inside ([0-9]+)", text, log))


class Search:
    def __init__(self, kind, options):
        self.kind = kind
        self.options = options
        self.folder = os.path.join(options.out, kind)
        self.runs = {}

    def run(self, interval):
        if interval in self.runs:
            return self.runs[interval]
        os.makedirs(self.folder, exist_ok=True)
        listing = os.path.join(self.folder, f"interval_{interval}.f")
        log = os.path.join(self.folder, f"interval_{interval}.log")
        with open(listing, "w") as file:
            file.write(self.options.common)
            for plusarg in [f"+kind={self.kind}", f"+interval={interval}", f"+cycles={self.options.cycles}"]:
                file.write(plusarg + "\n")
            for plusarg in self.options.plusarg:
                file.write(plusarg + "\n")

        # The command redirects into the log itself, and its process group goes on a time-out
        command = self.options.command.replace("{list}", listing).replace("{log}", log)
        process = subprocess.Popen(command, shell=True, start_new_session=True)
        try:
            status = process.wait(timeout=self.options.seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise NoVerdict(f"{self.kind} at {interval} clk_csr cycles: no verdict in {self.options.seconds} s, log {log}")
        if status != 0:
            raise NoVerdict(f"{self.kind} at {interval} clk_csr cycles: exit status {status}, log {log}")
        self.runs[interval] = Run(interval, log)
        return self.runs[interval]

    # Holding is taken to be monotonic in the interval: every interval from the one found up to
    # the slowest one tried holds.
    def search(self):
        self.slowest = self.run(self.options.slowest)
        self.back_to_back = self.run(0)
        if self.slowest.verdict != "holds":
            self.holds, self.fails = None, self.slowest
            return self

        # Commands cannot start more often than back to back, so the mean interval of that run,
        # rounded down, is a lower bound that must not hold
        low = min(self.options.slowest - 1, max(1, math.floor(mean_interval(self.back_to_back.made))))
        while low > 1 and self.run(low).verdict == "holds":
            low //= 2
        high = self.options.slowest
        while high - low > 1:
            middle = (low + high) // 2
            if self.run(middle).verdict == "holds":
                high = middle
            else:
                low = middle
        self.holds, self.fails = self.runs[high], self.run(low)
        return self


def report(search):
    holds, fails = search.holds, search.fails
    back = search.back_to_back
    if holds is None:
        return (f"sa rate: {search.kind}: holds at no rate tried, held back at {per_us(fails.interval):.2f} per us "
                f"({fails.interval} clk_csr cycles), the slowest tried")
    text = f"sa rate: {search.kind}: holds at {per_us(holds.interval):.2f} per us ({holds.interval} clk_csr cycles), "
    if fails.verdict == "held-back":
        text += f"held back at {per_us(fails.interval):.2f} per us ({fails.interval} cycles)"
    else:
        text += (f"held back at no rate the port carries ({fails.interval} cycles not reached, "
                 f"{back.made:.2f} per us back to back)")
    return text


def details(search):
    back = search.back_to_back
    lines = [f"    back to back: {back.made:.2f} per us, {back.verdict}, worst backlog {back.backlog} cycles"]
    for run in (search.holds, search.fails):
        if run is not None:
            lines.append(f"    {run.interval} cycles: {run.verdict}, {run.made:.2f} per us made, worst backlog "
                         f"{run.backlog} cycles, most packets inside {run.inside}")
    return lines


def stated_figures(items):
    stated = {}
    for item in items:
        kind, _, value = item.partition("=")
        interval, _, verdict = value.partition(",")
        if not interval.isdigit() or verdict not in NEXT_VERDICTS:
            sys.exit(f"sa-rate-test: FAIL, cannot read the stated figure '{item}'")
        stated[kind] = (int(interval), verdict)
    return stated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", required=True, help="file list of the RTL, models and testbench")
    parser.add_argument("--command", required=True, help="simulation command with {list} and {log}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kinds", nargs="+", required=True)
    parser.add_argument("--stated", nargs="+", required=True, help="KIND=INTERVAL,held-back|not-reached")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--slowest", type=int, default=256, help="longest interval tried, in clk_csr cycles")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--seconds", type=int, default=180)
    parser.add_argument("--plusarg", action="append", default=[])
    options = parser.parse_args()
    stated = stated_figures(options.stated)
    with open(options.sources) as file:
        options.common = file.read()

    started = time.time()
    try:
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            searches = list(pool.map(lambda kind: Search(kind, options).search(), options.kinds))
    except NoVerdict as error:
        print(f"sa-rate-test: FAIL, no verdict: {error}")
        sys.exit(2)

    for search in searches:
        print(report(search))
        for line in details(search):
            print(line)
    runs = sum(len(search.runs) for search in searches)
    print(f"sa rate: {runs} runs of {options.cycles} clk_core cycles in {time.time() - started:.0f} s")

    # Each kind must hold at its stated interval and fail in the stated way one cycle sooner
    wrong = 0
    for search in searches:
        if search.kind not in stated:
            print(f"sa-rate-test: {search.kind}: FAIL, no stated figure")
            wrong += 1
            continue
        interval, verdict = stated[search.kind]
        if search.holds is None:
            measured = f"held back at {search.fails.interval}, the slowest tried"
        else:
            measured = f"holds at {search.holds.interval}, {search.fails.verdict} at {search.fails.interval}"
        if search.holds is not None and search.holds.interval == interval and search.fails.verdict == verdict:
            print(f"sa-rate-test: {search.kind}: stands, {measured}")
        else:
            print(f"sa-rate-test: {search.kind}: FAIL, stated holds at {interval}, {verdict} at {interval - 1}; "
                  f"measured {measured}")
            wrong += 1
    if wrong:
        print(f"sa-rate-test: FAIL, the figures of {wrong} of {len(searches)} kinds do not stand")
        sys.exit(1)
    print(f"sa-rate-test: PASS, the figures of {len(searches)} kinds stand")


if __name__ == "__main__":
    main()
