#!/usr/bin/env python3
"""Wall time, peak memory and result of each step of the release run, and their table."""

import argparse
import json
import os
import resource
import signal
import subprocess
import sys
import time
from pathlib import Path

PAGE = os.sysconf("SC_PAGE_SIZE")


def members(session):
    """Process ids of the session."""
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            with open(f"/proc/{entry.name}/stat") as file:
                if int(file.read().rsplit(")", 1)[1].split()[3]) == session:
                    yield int(entry.name)
        except (OSError, IndexError, ValueError):
            continue


def session_memory(session):
    """Resident bytes of the session's processes, summed, and the number of processes."""
    total, count = 0, 0
    for pid in members(session):
        try:
            with open(f"/proc/{pid}/statm") as file:
                total += int(file.read().split()[1]) * PAGE
            count += 1
        except (OSError, IndexError, ValueError):
            continue
    return total, count


def run(args):
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"{args.label}.log"
    record = folder / f"{args.label}.json"
    record.unlink(missing_ok=True)
    start = time.time()
    # The step runs in a session of its own, so that its tools are found by session even after their
    # parents have ended. The terminal's signals no longer reach it, so they are passed on.
    with open(log, "wb") as output:
        child = subprocess.Popen(args.command, stdin=subprocess.DEVNULL, stdout=output, stderr=subprocess.STDOUT,
                                 start_new_session=True)
    stopped = []

    def pass_on(number, frame):
        stopped.append(number)
        for pid in members(child.pid):
            try:
                os.kill(pid, number)
            except OSError:
                pass

    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        if signal.getsignal(number) != signal.SIG_IGN:
            signal.signal(number, pass_on)
    peak, processes = 0, 0
    while child.poll() is None:
        memory, count = session_memory(child.pid)
        if memory > peak:
            peak, processes = memory, count
        try:
            child.wait(min(args.interval, 0.05 + (time.time() - start) / 10))
        except subprocess.TimeoutExpired:
            pass
    end = time.time()
    # A step shorter than the samples still has its largest process, which the kernel keeps in kB.
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    peak = max(peak, usage.ru_maxrss * 1024)
    result = {"step": args.label, "status": child.returncode, "start": start, "end": end,
              "seconds": round(end - start, 1), "peak_bytes": peak, "processes_at_peak": processes,
              "cpu_seconds": round(usage.ru_utime + usage.ru_stime, 1)}
    record.write_text(json.dumps(result) + "\n")
    sys.stdout.write(log.read_text(errors="replace"))
    verdict = "PASS" if child.returncode == 0 else f"FAIL, exit status {child.returncode}"
    print(f"signoff: {args.label}: {verdict}, {clock(result['seconds'])}, {gigabytes(peak)} GB at the peak, "
          f"log {log}", flush=True)
    if stopped:
        return 128 + stopped[0]
    return child.returncode if args.keep_status else 0


def clock(seconds):
    minutes, seconds = divmod(round(seconds), 60)
    return f"{minutes // 60}:{minutes % 60:02d}:{seconds:02d}"


def gigabytes(size):
    return f"{size / 2**30:.1f}"


def table(args):
    folder = Path(args.folder)
    rows, failed, first, last = [], [], None, None
    for step in args.extra + args.steps:
        try:
            result = json.loads((folder / f"{step}.json").read_text())
            status, start, end = int(result["status"]), float(result["start"]), float(result["end"])
            seconds, peak, cpu = float(result["seconds"]), int(result["peak_bytes"]), float(result["cpu_seconds"])
        except (OSError, ValueError, KeyError, TypeError):
            rows.append((step, "NOT RUN", "", "", ""))
            if step in args.steps:
                failed.append(step)
            continue
        if status != 0 and step in args.steps:
            failed.append(step)
        first = min(first or start, start)
        last = max(last or end, end)
        cores = cpu / seconds if seconds else 0
        rows.append((step, "PASS" if status == 0 else "FAIL", clock(seconds), gigabytes(peak), f"{cores:.1f}"))
    width = max(len(row[0]) for row in rows + [("step",)])
    print(f"{'step':<{width}}  result   wall time  peak GB  cores")
    for step, result, wall, peak, cores in rows:
        print(f"{step:<{width}}  {result:<7}  {wall:>9}  {peak:>7}  {cores:>5}")
    if first is not None:
        print(f"{'all':<{width}}  {'':<7}  {clock(last - first):>9}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command_name", required=True)
    step = commands.add_parser("run", help="run a step, keep its output in FOLDER/LABEL.log and its figures in FOLDER/LABEL.json")
    step.add_argument("--interval", type=float, default=1.0, help="seconds between memory samples")
    step.add_argument("--keep-status", action="store_true", help="exit with the step's status rather than 0")
    step.add_argument("label")
    step.add_argument("folder")
    step.add_argument("command", nargs=argparse.REMAINDER)
    summary = commands.add_parser("table", help="the steps' figures, and FAIL for each step that failed or left no figures")
    summary.add_argument("--extra", action="append", default=[], help="a record to show ahead of the steps, not counted as one")
    summary.add_argument("folder")
    summary.add_argument("steps", nargs="+")
    args = parser.parse_args()
    if args.command_name == "run":
        if args.command[:1] == ["--"]:
            args.command = args.command[1:]
        if not args.command:
            parser.error("run needs a command after the folder")
        sys.exit(run(args))
    failed = table(args)
    if failed:
        print(f"signoff: FAIL, {len(failed)} of {len(args.steps)} steps: {' '.join(failed)}")
        sys.exit(1)
    print(f"signoff: PASS, {len(args.steps)} steps")


if __name__ == "__main__":
    main()
