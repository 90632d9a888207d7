#!/usr/bin/env python3
"""Flat timing of the top with every partition copy, in each mode and corner, judged
against signoff/pending (keys flat_timing.spef and flat_timing.MODE_CORNER_CHECK)."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from pending import PENDING, pending_keys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# Warnings of a constraint that matches nothing, and of a SPEF that does not fit its netlist
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] (\S+) line \d+, [^:]+: (.*(?:not found|does nothing|names nothing|"
                       r"no path can (?:end|start)|matches nothing).*)")
MISFIT = re.compile(r"\[WARNING STA-\d+\] (\S+\.spef)\b.*")


def run(command, env, log):
    """Runs a session and gives its exit code, wall time in seconds and peak memory in MB."""
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
        _, status, usage = os.wait4(process.pid, 0)
    return os.waitstatus_to_exitcode(status), time.monotonic() - start, usage.ru_maxrss / 1024


def constraint_warnings(log, copies):
    """Lines of the log that name a constraint matching nothing, less those that are expected.

    The top's own constraints name the copies' pins as endpoints, which a flat design has
    none of; the flat constraints give those bounds through the pins instead."""
    found = []
    with open(log) as handle:
        for line in handle:
            match = UNMATCHED.search(line)
            if not match:
                continue
            source, text = match.groups()
            top_file = re.search(r"constraints/[^/]+/\.\./eq_top/\w+\.sdc$|constraints/eq_top/\w+\.sdc$", source)
            if top_file and "no path can end" in text and any(f"'{copy}/" in text for copy in copies):
                continue
            found.append(line.strip())
    return found


def misfit_warnings(log):
    with open(log) as handle:
        return [line.strip() for line in handle if MISFIT.search(line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="layout tool command line, without the script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="eq_top")
    parser.add_argument("--partition", default="eq_channel")
    parser.add_argument("--top-netlist", required=True)
    parasitics = parser.add_mutually_exclusive_group(required=True)
    parasitics.add_argument("--top-spef", help="the routed top's extracted parasitics")
    parasitics.add_argument("--top-estimate", metavar="DB",
                            help="placed top database whose wires are estimated instead (development only)")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="+", default=[])
    parser.add_argument("--timer-setup", required=True, help="timer settings that each session sources after linking")
    parser.add_argument("--sdc-dir", default="constraints/flat")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    estimate = args.top_estimate is not None
    listed = pending_keys()
    failures = []
    misses = {}

    # Inputs
    inputs = [args.top_netlist, args.partition_netlist, args.timer_setup, *args.slow_libs, *args.fast_libs, *args.macro_libs]
    inputs += [os.path.join(args.sdc_dir, f"{mode}.sdc") for mode in args.modes]
    if estimate:
        inputs.append(args.top_estimate)
    for path in inputs:
        if not os.path.isfile(path):
            failures.append(f"missing input {path}")
    # A missing SPEF stops every run. Until the top is routed, signoff/pending may list it.
    spefs = [args.partition_spef] + ([] if estimate else [args.top_spef])
    missing_spefs = [path for path in spefs if not os.path.isfile(path)]
    if missing_spefs:
        figure = f"missing {', '.join(missing_spefs)}"
        if "flat_timing.spef" in listed and not estimate and not failures:
            print(f"NOT RUN, pending flat_timing.spef: {figure}")
            return
        failures.append(f"flat_timing.spef: {figure}")

    command = shlex.split(args.pnr)
    # The top's pre-tree latency on the partition's clock pins stands for the insertion inside
    # its timing view, which the flat design times for itself.
    base_env = dict(os.environ)
    base_env.update(FLAT_TOP=args.top, FLAT_PARTITION=args.partition,
                    FLAT_TOP_NETLIST=args.top_netlist, FLAT_PARTITION_NETLIST=args.partition_netlist,
                    FLAT_PARTITION_SPEF=args.partition_spef, FLAT_MACRO_LIB_FILES=" ".join(args.macro_libs),
                    FLAT_TIMER_SETUP=args.timer_setup,
                    FLAT_OUT=args.out, FLAT_TOP_PARASITICS="estimate" if estimate else "extracted")
    runs = []

    if not failures:
        top_spef = args.top_spef
        if estimate:
            top_spef = os.path.join(args.out, "top_estimate.spef")
            if os.path.exists(top_spef):
                os.remove(top_spef)
            env = dict(base_env, FLAT_TOP_DB=args.top_estimate, FLAT_TOP_SPEF=top_spef,
                       FLAT_LIB_FILES=" ".join(args.slow_libs))
            log = os.path.join(args.out, "top_estimate.log")
            code, _, _ = run(command + [os.path.join(SCRIPTS, "flat_top_estimate.tcl")], env, log)
            if code != 0 or not os.path.isfile(top_spef):
                failures.append(f"the top's estimate did not run (exit {code}, see {log})")

        libraries = {"slow": args.slow_libs, "fast": args.fast_libs}
        for mode in args.modes if not failures else []:
            for corner in args.corners:
                name = f"{mode}_{corner}"
                result = os.path.join(args.out, f"{name}.json")
                if os.path.exists(result):
                    os.remove(result)
                env = dict(base_env, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP_SPEF=top_spef,
                           FLAT_LIB_FILES=" ".join(libraries[corner]),
                           FLAT_SDC=os.path.join(args.sdc_dir, f"{mode}.sdc"))
                log = os.path.join(args.out, f"{name}.log")
                code, seconds, megabytes = run(command + [os.path.join(SCRIPTS, "flat_timing.tcl")], env, log)
                if code != 0 or not os.path.isfile(result):
                    failures.append(f"{name} did not run (exit {code}, see {log})")
                    continue
                with open(result) as handle:
                    figures = json.load(handle)
                figures.update(seconds=round(seconds, 1), peak_mb=round(megabytes))
                runs.append(figures)

                prefix = f"flat_timing.{name}"
                if figures["unknown_cells"]:
                    failures.append(f"{name}: cells without a library: {', '.join(figures['unknown_cells'])}")
                parsed = len(figures["unconstrained_endpoints"]) + len(figures["unused_inputs"])
                if parsed != figures["unconstrained_count"]:
                    failures.append(f"{name}: {figures['unconstrained_count']} unconstrained endpoints counted, "
                                    f"{parsed} read from the report")
                parsed = len(figures["unannotated_drivers"]) + figures["unloaded_drivers_without_parasitics"]
                if parsed != figures["annotation_count"]:
                    failures.append(f"{name}: {figures['annotation_count']} drivers without parasitics counted, "
                                    f"{parsed} read from the report")
                failures += [f"{name}: {line}" for line in constraint_warnings(log, figures["copies"])]

                misfits = misfit_warnings(log)
                if figures["unannotated_drivers"] or misfits:
                    misses[f"{prefix}_parasitics"] = (f"{len(figures['unannotated_drivers'])} loaded drivers "
                                                      f"without parasitics, {len(misfits)} SPEF warnings")
                if figures["unconstrained_endpoints"]:
                    misses[f"{prefix}_unconstrained"] = f"{len(figures['unconstrained_endpoints'])} endpoints"
                if figures["setup_wns_ps"] is not None and figures["setup_wns_ps"] < 0:
                    misses[f"{prefix}_setup"] = (f"WNS {figures['setup_wns_ps']:.1f} ps, TNS {figures['setup_tns_ps']:.0f} ps, "
                                                 f"{figures['setup_failing_endpoints']} endpoints")
                if figures["hold_wns_ps"] < 0:
                    misses[f"{prefix}_hold"] = (f"WNS {figures['hold_wns_ps']:.1f} ps, TNS {figures['hold_tns_ps']:.0f} ps, "
                                                f"{figures['hold_failing_endpoints']} endpoints")

    # Summary
    kind = "estimated from the placed top, ideal clocks" if estimate else "extracted"
    print(f"flat timing of {args.top} with its {args.partition} copies; top parasitics {kind}")
    print(f"{'run':<12} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>9} "
          f"{'unconstr.':>9} {'no RC':>6} {'time s':>7} {'peak MB':>8}")
    for figures in runs:
        setup = "-" if figures["setup_wns_ps"] is None else f"{figures['setup_wns_ps']:.1f}"
        setup_total = "-" if figures["setup_tns_ps"] is None else f"{figures['setup_tns_ps']:.0f}"
        print(f"{figures['mode'] + '_' + figures['corner']:<12} {setup:>10} {setup_total:>11} "
              f"{figures['hold_wns_ps']:>9.1f} {figures['hold_tns_ps']:>9.0f} "
              f"{len(figures['unconstrained_endpoints']):>9} {len(figures['unannotated_drivers']):>6} "
              f"{figures['seconds']:>7.1f} {figures['peak_mb']:>8}")
        for copy, sides in figures["boundary"].items():
            text = ", ".join(f"{side} {'-' if worst is None else format(worst['slack_ps'], '.1f')} ps"
                             for side, worst in sides.items())
            print(f"  across {copy}: {text}")

    for key, figure in sorted(misses.items()):
        if key in listed:
            print(f"pending {key}: {figure}")
        else:
            failures.append(f"{key} not in {PENDING}: {figure}")
    if not estimate and not failures:
        checked = {f"flat_timing.{mode}_{corner}_{check}" for mode in args.modes for corner in args.corners
                   for check in ("parasitics", "unconstrained", "setup", "hold")} | {"flat_timing.spef"}
        for key in sorted(checked & listed - set(misses)):
            failures.append(f"{key} is listed in {PENDING} but nothing fails under it")

    with open(os.path.join(args.out, "flat_timing.json"), "w") as handle:
        json.dump({"top_parasitics": "estimate" if estimate else "extracted", "runs": runs,
                   "misses": misses, "failures": failures}, handle, indent=1)
    for failure in failures:
        print("FAIL", failure)
    if estimate:
        print("ESTIMATE: the top's wires are estimated from its placement and its clocks are ideal, "
              "so this run is never a pass")
    if failures:
        sys.exit(1)
    if estimate:
        sys.exit(2)
    print("PASS" if not misses else "PASS, with every miss listed in signoff/pending")


if __name__ == "__main__":
    main()
