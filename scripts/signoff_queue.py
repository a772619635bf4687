#!/usr/bin/env python3
"""Start sign-off runs side by side, no more at once than the machine's memory holds.

Each job is a name, a log file and a command line. A job starts when the measured peaks of the
jobs that run, with its own, fit the budget; jobs start in the order given. While they run, the
script samples each job's process tree (the sum of its processes' resident memory) and the
machine's used memory and swap, and at the end writes a summary: each job's exit code, start,
end, time and peak, and the machine's peak.

    signoff_queue.py --peaks runs/signoff_memory.csv --summary S.txt \
        --job dsib build/logs/base.log 'signoff run signoff/dsib.toml -j 4' ...

With --measure the jobs run one at a time and their peaks are written to --peaks (a CSV of
name, peak_gib, seconds), which later runs read.

It fails (exit 1) if a job fails, if a job has no measured peak, if a single peak exceeds the
budget, or if the peaks file can't be read. Exit 2 for a bad command line.
"""
import argparse
import csv
import os
import shlex
import subprocess
import sys
import time

GIB = 1024 ** 3


def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0]) * 1024
    return values


def process_table():
    """Parent and resident bytes of every process."""
    parents, resident = {}, {}
    page = os.sysconf("SC_PAGE_SIZE")
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{entry}/statm") as handle:
                statm = handle.read().split()
        except OSError:
            continue
        # the command name may hold spaces and parentheses: the fields start after the last ')'
        fields = stat[stat.rindex(")") + 2:].split()
        pid = int(entry)
        parents[pid] = int(fields[1])
        resident[pid] = int(statm[1]) * page
    return parents, resident


def tree_bytes(root, parents, resident):
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += resident.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def read_peaks(path):
    peaks = {}
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            peaks[row["name"]] = float(row["peak_gib"])
    return peaks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--job", nargs=3, action="append", metavar=("NAME", "LOG", "COMMAND"), required=True)
    parser.add_argument("--peaks", required=True, help="CSV of measured peaks (read, or written with --measure)")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--budget-gib", type=float, default=None,
                        help="default: the machine's memory less --reserve-gib")
    parser.add_argument("--reserve-gib", type=float, default=4.0,
                        help="held back for the system and the make steps beside the runs")
    parser.add_argument("--measure", action="store_true", help="run the jobs one at a time and write their peaks")
    parser.add_argument("--interval", type=float, default=2.0)
    args = parser.parse_args()

    info = meminfo()
    budget = args.budget_gib if args.budget_gib is not None else info["MemTotal"] / GIB - args.reserve_gib
    jobs = [{"name": n, "log": l, "command": c} for n, l, c in args.job]
    names = [job["name"] for job in jobs]
    if len(set(names)) != len(names):
        print("signoff_queue: a job name is given twice", file=sys.stderr)
        return 2

    if args.measure:
        peaks = {}
    else:
        try:
            peaks = read_peaks(args.peaks)
        except (OSError, KeyError, ValueError) as error:
            print(f"signoff_queue: FAIL: can't read the peaks in {args.peaks}: {error}")
            return 1
        missing = [name for name in names if name not in peaks]
        if missing:
            print(f"signoff_queue: FAIL: no measured peak for {', '.join(missing)} in {args.peaks}")
            return 1
        over = [name for name in names if peaks[name] > budget]
        if over:
            print(f"signoff_queue: FAIL: the peak of {', '.join(over)} exceeds the budget of {budget:.1f} GiB")
            return 1

    print(f"signoff_queue: budget {budget:.1f} GiB of {info['MemTotal'] / GIB:.1f} GiB; "
          f"swap {info['SwapTotal'] / GIB:.1f} GiB", flush=True)
    waiting = list(jobs)
    running = []
    machine_peak = 0
    swap_peak = 0
    started_all = time.time()
    while waiting or running:
        # start what fits
        while waiting:
            job = waiting[0]
            if args.measure:
                fits = not running
            else:
                load = sum(peaks[j["name"]] for j in running)
                fits = not running or load + peaks[job["name"]] <= budget
            if not fits:
                break
            waiting.pop(0)
            os.makedirs(os.path.dirname(job["log"]) or ".", exist_ok=True)
            job["handle"] = open(job["log"], "w")
            job["process"] = subprocess.Popen(shlex.split(job["command"]), stdout=job["handle"],
                                              stderr=subprocess.STDOUT)
            job["start"] = time.time()
            job["peak"] = 0
            running.append(job)
            print(f"signoff_queue: {time.strftime('%H:%M:%S')} started {job['name']} "
                  f"(pid {job['process'].pid}): {job['command']}", flush=True)
        time.sleep(args.interval)
        parents, resident = process_table()
        for job in running:
            job["peak"] = max(job["peak"], tree_bytes(job["process"].pid, parents, resident))
        info = meminfo()
        machine_peak = max(machine_peak, info["MemTotal"] - info["MemAvailable"])
        swap_peak = max(swap_peak, info["SwapTotal"] - info["SwapFree"])
        for job in list(running):
            code = job["process"].poll()
            if code is None:
                continue
            job["code"] = code
            job["end"] = time.time()
            job["handle"].close()
            running.remove(job)
            print(f"signoff_queue: {time.strftime('%H:%M:%S')} {job['name']} ended with {code} after "
                  f"{(job['end'] - job['start']) / 60:.1f} min, peak {job['peak'] / GIB:.2f} GiB", flush=True)

    lines = [f"# written by scripts/signoff_queue.py; budget {budget:.1f} GiB, "
             f"{'one at a time' if args.measure else 'side by side within the budget'}",
             "name,exit,start,end,minutes,peak_gib"]
    for job in jobs:
        lines.append(f"{job['name']},{job['code']},{time.strftime('%H:%M:%S', time.localtime(job['start']))},"
                     f"{time.strftime('%H:%M:%S', time.localtime(job['end']))},"
                     f"{(job['end'] - job['start']) / 60:.1f},{job['peak'] / GIB:.2f}")
    lines.append(f"# machine: peak used {machine_peak / GIB:.2f} GiB, peak swap used {swap_peak / GIB:.2f} GiB, "
                 f"swap size {info['SwapTotal'] / GIB:.1f} GiB, {(time.time() - started_all) / 60:.1f} min in all")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.measure:
        with open(args.peaks, "w") as handle:
            handle.write("# written by scripts/signoff_queue.py --measure: each run alone, "
                         "peak of its process tree's resident memory\n")
            handle.write("name,peak_gib,seconds\n")
            for job in jobs:
                handle.write(f"{job['name']},{job['peak'] / GIB:.2f},{job['end'] - job['start']:.0f}\n")
    failed = [job["name"] for job in jobs if job["code"] != 0]
    if failed:
        print(f"signoff_queue: FAIL: {', '.join(failed)} exited non-zero")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
