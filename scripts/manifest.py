#!/usr/bin/env python3
"""Writes MANIFEST.txt into a hand-off folder: every file with its size, its SHA-256, the
commit of the checkout that built it and the run it belongs to. A checkout with changes
that are not committed is refused, since its views would name a commit that did not make
them; the run records under runs/, which sign-off itself writes, are the exception."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changed = "\n".join(line for line in git("status", "--porcelain", "--untracked-files=no").splitlines()
                         if not line[3:].startswith("runs/"))
    if changed:
        sys.exit("manifest: the checkout has uncommitted changes:\n" + changed)
    if not args.run:
        sys.exit("manifest: name the run that made these views (HANDOFF_RUN=...)")

    names = sorted(name for name in os.listdir(args.dir) if name != "MANIFEST.txt")
    if not names:
        sys.exit(f"manifest: {args.dir} holds no views")
    lines = [
        f"# Hand-off views of {args.level}",
        f"# run {args.run}, commit {commit}, written {datetime.date.today().isoformat()} by scripts/manifest.py",
        "# file, bytes, sha256",
    ]
    for name in names:
        path = os.path.join(args.dir, name)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{name}  {os.path.getsize(path)}  {digest.hexdigest()}")
    with open(os.path.join(args.dir, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(names)} files of {args.level}, run {args.run}, commit {commit[:10]}")


if __name__ == "__main__":
    main()
