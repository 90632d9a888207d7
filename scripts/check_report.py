#!/usr/bin/env python3
"""Fail on unconstrained endpoints, on constraints that match nothing, and on negative
setup slack, electrical misses or an SLVT share over SLVT_MAX_PCT of a placed level that
signoff/pending does not list (keys LEVEL.placement_setup, LEVEL.placement_electrical
and LEVEL.slvt_share)."""

import argparse
import json
import os
import re
import sys

from pending import PENDING, pending_keys


UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--reports", nargs="+", required=True)
    parser.add_argument("--logs", nargs="+", required=True, help="logs of the sessions that read the constraints")
    args = parser.parse_args()
    level = args.level
    reports = []
    for path in args.reports:
        with open(path) as handle:
            reports.append(json.load(handle))
    listed = pending_keys()
    failures = []

    for path in args.logs:
        with open(path) as handle:
            for line in handle:
                if UNMATCHED.search(line):
                    failures.append(f"{path}: {line.strip()}")
    misses = {"placement_setup": [], "placement_electrical": [], "slvt_share": []}
    slvt_limit = float(os.environ["SLVT_MAX_PCT"])

    for report in reports:
        mode = report["mode"]
        print(f"{level} {report['stage']} {mode}: setup WNS {report['setup_wns_ps']:.1f} ps, "
              f"TNS {report['setup_tns_ps']:.0f} ps, {report['constraint_warnings']} constraint warnings, "
              f"{report['electrical_violations']} electrical violations, {report['cells']} cells, "
              f"{report['utilization_pct']:.1f}% utilization, {report['slvt_pct']:.1f}% SLVT cells")
        if report["constraint_warnings"]:
            failures.append(f"{mode}: {report['constraint_warnings']} unconstrained or unclocked points")
        if report["setup_wns_ps"] < 0:
            misses["placement_setup"].append(f"{mode} {report['setup_wns_ps']:.1f} ps")
        if report["electrical_violations"]:
            misses["placement_electrical"].append(f"{mode} {report['electrical_violations']}")
        if report["slvt_pct"] > slvt_limit:
            misses["slvt_share"].append(f"{report['slvt_pct']:.1f}% over {slvt_limit}%")

    for check, found in misses.items():
        key = f"{level}.{check}"
        if found and key not in listed:
            failures.append(f"{key} not in {PENDING}: {', '.join(found)}")
        if not found and key in listed:
            failures.append(f"{key} is listed in {PENDING} but nothing fails under it")

    for failure in failures:
        print("FAIL", failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
