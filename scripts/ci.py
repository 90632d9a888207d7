#!/usr/bin/env python3
"""Run make ci's parts in two streams of half the pinned thread count each."""

import argparse
import os
import subprocess
import sys
import threading
import time
from pathlib import Path


class Part:
    def __init__(self, level, target, after=None, settings=()):
        self.level = level
        self.target = target
        self.after = after
        self.settings = settings
        self.name = f"{level} {target}"
        self.done = threading.Event()


class Schedule:
    def __init__(self, make, out, threads):
        self.make = make
        self.out = out
        self.threads = threads
        self.start = time.monotonic()
        self.lock = threading.Lock()
        self.changed = threading.Condition(self.lock)
        self.times = []
        self.failed = {}

    def minutes(self, since=None):
        return (time.monotonic() - (since or self.start)) / 60

    def run(self, part):
        begun = time.monotonic()
        with self.lock:
            print(f"ci: {part.name} started at {self.minutes():.1f} min", flush=True)
        log = self.out / f"{part.level}.{part.target}.log"
        command = [*self.make.split(), "--no-print-directory", "-k", f"LEVEL={part.level}",
                   f"NUM_CORES={self.threads}", *part.settings, part.target]
        with open(log, "w") as stream:
            child = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT)
            _, status, usage = os.wait4(child.pid, 0)
        code = os.waitstatus_to_exitcode(status)
        minutes = self.minutes(begun)
        cpu = (usage.ru_utime + usage.ru_stime) / 60

        # A part's log is printed whole when it ends, so that the two streams don't mix.
        with self.lock:
            sys.stdout.write(log.read_text(errors="replace"))
            verdict = "passed" if code == 0 else f"failed (exit {code})"
            print(f"ci: {part.name} {verdict} in {minutes:.1f} min", flush=True)
            self.times.append((part.name, (begun - self.start) / 60, minutes, cpu, verdict))
            if code != 0:
                self.failed.setdefault(part.level, []).append(part.target)
            part.done.set()
            self.changed.notify_all()

    def stream(self, queue):
        # Take the first waiting part whose predecessor has ended. A part runs even when its
        # predecessor failed, since each check fails by itself on what it lacks.
        while True:
            with self.lock:
                while True:
                    if not queue:
                        return
                    ready = [part for part in queue if part.after is None or part.after.done.is_set()]
                    if ready:
                        part = ready[0]
                        queue.remove(part)
                        break
                    self.changed.wait()
            self.run(part)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", default="make")
    parser.add_argument("--levels", nargs="+", required=True, help="the top last")
    parser.add_argument("--threads", type=int, required=True, help="the pinned thread count")
    parser.add_argument("--out", type=Path, required=True, help="folder for the parts' logs")
    parser.add_argument("--scripts", nargs="*", default=[],
                        help="targets of the project's own checks that need no layout, run once")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    schedule = Schedule(args.make, args.out, args.threads // 2)

    # Parts in order of priority. The top's RTL checks take longest, so they start first,
    # beside the layouts, which every later layout and check waits for.
    top = args.levels[-1]
    checks = ["CHECK_ONLY=1"]
    queue = [Part(top, "design")]
    layouts = {}
    previous = None
    for level in args.levels:
        previous = layouts[level] = Part(level, "ci-layout", previous)
        queue.append(previous)
    queue += [Part(level, "design") for level in args.levels[:-1]]
    queue += [Part(args.levels[0], target) for target in args.scripts]
    queue += [Part(level, "early", layouts[level], checks) for level in args.levels]
    queue += [Part(level, "ci-checks", layouts[level], checks) for level in args.levels]

    streams = [threading.Thread(target=schedule.stream, args=(queue,)) for _ in range(2)]
    for stream in streams:
        stream.start()
        time.sleep(1)
    for stream in streams:
        stream.join()

    # Summary. Processor time counts every process of a part that its parent waited for.
    print(f"{'part':24} {'start':>6} {'minutes':>8} {'cpu min':>8}  verdict")
    for name, begun, minutes, cpu, verdict in schedule.times:
        print(f"{name:24} {begun:6.1f} {minutes:8.1f} {cpu:8.1f}  {verdict}")
    print(f"ci: {schedule.minutes():.1f} min in all, two streams of {schedule.threads} threads")
    for level, targets in schedule.failed.items():
        print(f"ci: {level} failed ({', '.join(targets)})")
    failed = len(schedule.failed)
    print(f"levels: {len(args.levels) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
