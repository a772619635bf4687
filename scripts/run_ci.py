#!/usr/bin/env python3

import argparse
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

LOG_TAIL_LINES = 30


def parse_pairs(text, option):
    pairs = {}
    for word in text.split():
        name, separator, value = word.partition(":")
        if not separator or not name or not value:
            sys.exit(f"ci: {option} takes step:value words, not '{word}'")
        pairs.setdefault(name, []).append(value)
    return pairs


def tail(path):
    lines = path.read_text(errors="replace").splitlines()
    return "\n".join(lines[-LOG_TAIL_LINES:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("steps", nargs="+")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--cores", type=int, required=True)
    parser.add_argument("--make", default="make")
    parser.add_argument("--after", default="", help="step:prerequisite words")
    parser.add_argument("--threads", default="", help="step:count words, 1 where a step is not named")
    args = parser.parse_args()

    steps = args.steps
    if len(set(steps)) != len(steps):
        sys.exit("ci: a step is listed twice")
    after = {step: set(names) for step, names in parse_pairs(args.after, "--after").items()}
    threads = {}
    for step, counts in parse_pairs(args.threads, "--threads").items():
        if len(counts) != 1 or not counts[0].isdigit() or int(counts[0]) < 1:
            sys.exit(f"ci: --threads gives {step} no single count")
        threads[step] = int(counts[0])

    # Settings of steps that are not listed are left aside, but a listed step must not wait on one,
    # so that a renamed prerequisite cannot drop out
    after = {step: names for step, names in after.items() if step in steps}
    for step, names in after.items():
        for name in names - set(steps):
            sys.exit(f"ci: {step} waits on {name}, which is not a listed step")

    logs = args.out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    times = args.out / "times.txt"
    times.write_text("")

    # SCHEDULE
    # A step starts once its prerequisites have passed and its threads fit in the free cores, in
    # the listed order. A step that wants more than every core gets them all.
    waiting = list(steps)
    running = {}
    result = {}
    start = time.monotonic()

    def stop_all(signum, frame):
        for process, _, _, _ in running.values():
            try:
                os.killpg(process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        sys.exit(f"ci: stopped by signal {signum}")

    signal.signal(signal.SIGTERM, stop_all)
    signal.signal(signal.SIGINT, stop_all)

    while waiting or running:
        changed = False
        for step in list(waiting):
            needs = after.get(step, set())
            if any(result.get(name) not in (None, "passed") for name in needs):
                waiting.remove(step)
                result[step] = "not run"
                changed = True
                print(f"ci: {step} not run, a prerequisite failed", flush=True)
                with times.open("a") as record:
                    record.write(f"{step} not run\n")
                continue
            if any(result.get(name) != "passed" for name in needs):
                continue
            cores = min(threads.get(step, 1), args.cores)
            busy = sum(entry[2] for entry in running.values())
            if busy + cores > args.cores:
                continue
            log = logs / f"{step}.log"
            handle = log.open("w")
            process = subprocess.Popen([args.make, "--no-print-directory", step], stdout=handle,
                                       stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                       start_new_session=True)
            handle.close()
            running[step] = (process, time.monotonic(), cores, log)
            waiting.remove(step)
            print(f"ci: {step} started on {cores} of {args.cores} cores at "
                  f"{time.monotonic() - start:.0f} s", flush=True)

        if waiting and not running and not changed:
            sys.exit(f"ci: {' '.join(waiting)} wait on each other")

        time.sleep(1)

        for step, (process, begin, cores, log) in list(running.items()):
            if process.poll() is None:
                continue
            del running[step]
            seconds = round(time.monotonic() - begin)
            if process.returncode == 0:
                result[step] = "passed"
                status = ""
                print(f"ci: {step} passed in {seconds} s", flush=True)
            else:
                result[step] = "failed"
                status = " FAILED"
                print(f"ci: {step} FAILED in {seconds} s (exit {process.returncode}), "
                      f"end of {log}:\n{tail(log)}", flush=True)
            with times.open("a") as record:
                record.write(f"{step} {seconds} s{status}\n")

    total = round(time.monotonic() - start)
    with times.open("a") as record:
        record.write(f"total {total} s\n")
    print(times.read_text(), end="")

    failed = [step for step in steps if result[step] != "passed"]
    if failed:
        print(f"ci: failed or not run: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
