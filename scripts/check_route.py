#!/usr/bin/env python3
"""Fail on router DRC markers, wiring faults, and negative setup or hold slack of a routed
level, and on ports without a buffer, that signoff/pending does not list (keys
LEVEL.route_drc, LEVEL.route_wiring, LEVEL.route_setup, LEVEL.route_hold and
LEVEL.port_buffers), in every mode given."""

import argparse
import json
import re
import sys

from pending import PENDING, pending_keys

MARKER = re.compile(r"^\s*violation type:", re.IGNORECASE)


def markers(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            if MARKER.match(line):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--timing", nargs="+", required=True, help="the routed stage's timing JSON of each mode")
    parser.add_argument("--drc", nargs="+", required=True, help="router DRC reports")
    args = parser.parse_args()

    timings = []
    for path in args.timing:
        with open(path) as handle:
            timings.append(json.load(handle))
    drc = sum(markers(path) for path in args.drc)
    figures = {
        "route_setup": min(timing["setup_wns_ss_ps"] for timing in timings),
        "route_hold": min(min(timing["hold_wns_ss_ps"], timing["hold_wns_ff_ps"]) for timing in timings),
        "route_drc": drc,
        "route_wiring": max(timing["wiring_faults"] for timing in timings),
        "port_buffers": max(timing["unbuffered_ports"] for timing in timings),
    }
    for timing in timings:
        print(f"{args.level} routed, {timing['mode']} mode: setup WNS {timing['setup_wns_ss_ps']:.1f} ps at SS, "
              f"hold WNS {timing['hold_wns_ss_ps']:.1f} ps at SS and {timing['hold_wns_ff_ps']:.1f} ps at FF")
    print(f"{args.level} routed: {drc} router DRC markers, {figures['route_wiring']} wiring faults, "
          f"{figures['port_buffers']} ports without a buffer")

    missed = {
        "route_setup": figures["route_setup"] < 0,
        "route_hold": figures["route_hold"] < 0,
        "route_drc": drc > 0,
        "route_wiring": figures["route_wiring"] > 0,
        "port_buffers": figures["port_buffers"] > 0,
    }
    listed = pending_keys()
    failures = []
    for check, miss in missed.items():
        key = f"{args.level}.{check}"
        if miss and key not in listed:
            failures.append(f"{key} not in {PENDING}: {figures[check]}")
        if not miss and key in listed:
            failures.append(f"{key} is listed in {PENDING} but nothing fails under it")
    for failure in failures:
        print("FAIL", failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
