#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs is unchanged since its last good run."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, variables, command):
    hasher = hashlib.sha256()
    for path in sorted(set(inputs)):
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    for name in sorted(set(variables)):
        hasher.update(f"{name}={os.environ.get(name, '')}\0".encode())
    hasher.update("\0".join(command).encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--dir", required=True, help="the level's build folder")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--vars", nargs="*", default=[], help="environment variables that the stage reads")
    if "--" not in sys.argv:
        sys.exit("stage.py: the command follows --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing inputs: {' '.join(missing)}")

    stamp_dir = os.path.join(args.dir, "stamps")
    log_dir = os.path.join(args.dir, "logs")
    os.makedirs(stamp_dir, exist_ok=True)
    os.makedirs(log_dir, exist_ok=True)
    stamp = os.path.join(stamp_dir, args.name + ".sha256")
    log = os.path.join(log_dir, args.name + ".log")

    wanted = digest(args.inputs, args.vars, command)
    outputs_there = all(os.path.isfile(path) for path in args.outputs)
    if outputs_there and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.name}: inputs unchanged, kept")
                return

    if os.path.isfile(stamp):
        os.remove(stamp)
    print(f"{args.name}: running, log in {log}", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.monotonic() - start) / 60
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-25:]
        sys.stderr.write("".join(tail))
        sys.exit(f"{args.name}: failed with exit code {result.returncode} after {minutes:.1f} min")
    absent = [path for path in args.outputs if not os.path.isfile(path)]
    if absent:
        sys.exit(f"{args.name}: finished without {' '.join(absent)}")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.name}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
