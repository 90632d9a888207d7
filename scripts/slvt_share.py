#!/usr/bin/env python3
"""SLVT share of the standard cells of each level and of the whole die, from the levels' DEF
files, against SLVT_MAX_PCT (signoff/pending key slvt_share)."""

import argparse
import json
import os
import re
import sys

from pending import PENDING, pending_keys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# LEF classes of cells that carry no logic
PHYSICAL = {"CORE SPACER": "fillers and decaps", "CORE WELLTAP": "taps", "CORE ANTENNACELL": "antenna diodes"}


def lef_classes(paths):
    """CLASS of each MACRO, as 'CORE', 'CORE SPACER', 'BLOCK' and so on."""
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" or (words[0] == "END" and words[1:2] == [macro]):
                    macro = None
                elif words[0] == "CLASS" and macro and macro not in classes:
                    classes[macro] = " ".join(words[1:])
    return classes


def def_components(path):
    """Instance count of each master in the COMPONENTS section."""
    counts = {}
    declared = None
    found = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if found != declared:
                    sys.exit(f"{path}: COMPONENTS declares {declared} instances, {found} found")
                return counts
            if words[:1] == ["-"]:
                counts[words[2]] = counts.get(words[2], 0) + 1
                found += 1
    sys.exit(f"{path}: no complete COMPONENTS section")


def level_figures(name, path, classes, blocks):
    figures = {"level": name, "def": path, "vt": {"LVT": 0, "RVT": 0, "SLVT": 0},
               "left_out": {}, "blocks": {}, "cells": 0}
    for master, count in sorted(def_components(path).items()):
        if master in blocks:
            figures["blocks"][master] = count
            continue
        kind = classes.get(master)
        if kind is None:
            sys.exit(f"{path}: master {master} is in no LEF given")
        if kind in PHYSICAL:
            figures["left_out"][PHYSICAL[kind]] = figures["left_out"].get(PHYSICAL[kind], 0) + count
        elif kind.split()[0] != "CORE":
            figures["left_out"][f"macros ({master})"] = count
        else:
            vt = VT_SUFFIX.search(master)
            if not vt:
                sys.exit(f"{path}: standard cell {master} has no threshold voltage in its name")
            figures["vt"][VT_NAMES[vt.group(1)]] += count
            figures["cells"] += count
    return figures


def share(vt):
    total = sum(vt.values())
    return 100.0 * vt["SLVT"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, metavar="NAME=DEF", help="the top level and its DEF")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF",
                        help="a hardened block that the top holds, and its own DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the DEF files")
    parser.add_argument("--limit", type=float, default=float(os.environ.get("SLVT_MAX_PCT", "nan")),
                        help="largest SLVT share in percent of cells (default SLVT_MAX_PCT)")
    parser.add_argument("--json")
    args = parser.parse_args()
    if args.limit != args.limit:
        sys.exit("no limit: give --limit or set SLVT_MAX_PCT")

    blocks = dict(item.split("=", 1) for item in args.block)
    top_name, top_def = args.top.split("=", 1)
    for path in [*args.lef, top_def, *blocks.values()]:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")
    classes = lef_classes(args.lef)
    top = level_figures(top_name, top_def, classes, blocks)
    levels = [top] + [level_figures(name, path, classes, {}) for name, path in blocks.items()]

    die = dict(top["vt"])
    for level in levels[1:]:
        copies = top["blocks"].get(level["level"], 0)
        if not copies:
            sys.exit(f"{top_def} holds no instance of {level['level']}")
        level["copies"] = copies
        for vt, count in level["vt"].items():
            die[vt] += copies * count
    unused = set(top["blocks"]) - {level["level"] for level in levels[1:]}
    if unused:
        sys.exit(f"{top_def} holds {', '.join(sorted(unused))}, whose DEF is not given")

    print("Counted: standard cells (LEF class CORE, tie cells included) by the suffix of their name "
          "(_L LVT, _R RVT, _SL SLVT). Left out: cells of LEF class CORE SPACER, CORE WELLTAP and "
          "CORE ANTENNACELL, macros, and the hardened blocks themselves.")
    print(f"{'level':<12} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'cells':>8} {'SLVT %':>7}  left out")
    for level in levels:
        left = [f"{count} {kind}" for kind, count in level["left_out"].items()]
        left += [f"{count} x {name}" for name, count in level["blocks"].items()]
        vt = level["vt"]
        print(f"{level['level']:<12} {vt['LVT']:>8} {vt['RVT']:>8} {vt['SLVT']:>8} {level['cells']:>8} "
              f"{share(vt):>7.1f}  {', '.join(left) or 'nothing'}")
    parts = " + ".join(f"{level['copies']} x {level['level']}" for level in levels[1:])
    print(f"{'die':<12} {die['LVT']:>8} {die['RVT']:>8} {die['SLVT']:>8} {sum(die.values()):>8} "
          f"{share(die):>7.1f}  ({top_name}'s own cells{' + ' + parts if parts else ''})")

    over = [f"{level['level']} {share(level['vt']):.1f}%" for level in levels if share(level["vt"]) > args.limit]
    if share(die) > args.limit:
        over.append(f"die {share(die):.1f}%")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"limit_pct": args.limit, "levels": levels, "die": die, "die_slvt_pct": share(die),
                       "over": over}, handle, indent=1)

    listed = "slvt_share" in pending_keys()
    if over and not listed:
        print(f"FAIL slvt_share not in {PENDING}: {', '.join(over)} over {args.limit:g}%")
        sys.exit(1)
    if not over and listed:
        print(f"FAIL slvt_share is listed in {PENDING} but every share is within {args.limit:g}%")
        sys.exit(1)
    print(f"pending slvt_share: {', '.join(over)} over {args.limit:g}%" if over else
          f"PASS: every share is within {args.limit:g}%")


if __name__ == "__main__":
    main()
