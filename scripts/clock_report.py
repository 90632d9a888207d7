#!/usr/bin/env python3
"""Clock report of a partition layout: insertion, skew, gated share and gate enables, against the targets."""

import argparse
import json
import sys

# The specification's clock budgets, in ps from the clock's partition pin
INSERTION_MAX_PS = {"clk_rx": 380.0, "clk_tx": 650.0}
SKEW_MAX_PS = {"clk_rx": 60.0, "clk_tx": 120.0}
GATE_ARRIVAL_MAX_PS = 150.0
GATED_SHARE_MIN_PCT = 45.0


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"clock report: cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="JSON of clock_report.tcl, one for each corner")
    parser.add_argument("--out", help="text report to write as well")
    args = parser.parse_args()

    lines = []
    misses = []

    def check(ok, text):
        if not ok:
            misses.append(text)

    for path in args.reports:
        report = load(path)
        try:
            corner = report["corner"]
            clocks = report["clocks"]
            gates = report["gates"]
            lines.append(f"Corner {corner}, {report['layout']}, parasitics {report['parasitics']}")
            lines.append("")
            lines.append(f"{'clock':<8} {'flops':>6} {'gated':>6} {'share %':>8} "
                         f"{'min ps':>8} {'max ps':>8} {'limit':>6} {'skew ps':>8} {'limit':>6}")
            check("clk_rx" in clocks, f"{corner}: no clk_rx registers found")
            total_flops = 0
            total_gated = 0
            for name, clock in sorted(clocks.items()):
                share = 100.0 * clock["gated_flops"] / clock["flops"]
                total_flops += clock["flops"]
                total_gated += clock["gated_flops"]
                insertion_limit = INSERTION_MAX_PS.get(name)
                skew_limit = SKEW_MAX_PS.get(name)
                check(insertion_limit is not None, f"{corner}: {name} has no insertion target")
                check(insertion_limit is None or clock["insertion_max_ps"] <= insertion_limit,
                      f"{corner}: {name} insertion {clock['insertion_max_ps']:.1f} ps over {insertion_limit} ps")
                check(skew_limit is None or clock["skew_ps"] <= skew_limit,
                      f"{corner}: {name} skew {clock['skew_ps']:.1f} ps over {skew_limit} ps")
                lines.append(f"{name:<8} {clock['flops']:>6} {clock['gated_flops']:>6} {share:>8.1f} "
                             f"{clock['insertion_min_ps']:>8.1f} {clock['insertion_max_ps']:>8.1f} "
                             f"{insertion_limit or 0:>6.0f} {clock['skew_ps']:>8.1f} {skew_limit or 0:>6.0f}")
            share = 100.0 * total_gated / total_flops if total_flops else 0.0
            lines.append(f"{'all':<8} {total_flops:>6} {total_gated:>6} {share:>8.1f}")
            check(share >= GATED_SHARE_MIN_PCT,
                  f"{corner}: {share:.1f}% of flops gated, under {GATED_SHARE_MIN_PCT}%")
            lines.append("")

            lines.append(f"{'gate':<24} {'clock':<7} {'flops':>6} {'min ps':>8} {'max ps':>8} "
                         f"{'enable setup ps':>16} {'enable hold ps':>15}")
            check(len(gates) > 0, f"{corner}: no clock gates found")
            for name, gate in sorted(gates.items()):
                check(gate["arrival_max_ps"] <= GATE_ARRIVAL_MAX_PS,
                      f"{corner}: {name} clock pin at {gate['arrival_max_ps']:.1f} ps, over {GATE_ARRIVAL_MAX_PS} ps")
                check(gate["enable_setup_slack_ps"] >= 0,
                      f"{corner}: {name} enable setup slack {gate['enable_setup_slack_ps']:.1f} ps")
                check(gate["enable_hold_slack_ps"] >= 0,
                      f"{corner}: {name} enable hold slack {gate['enable_hold_slack_ps']:.1f} ps")
                lines.append(f"{name:<24} {gate['clock']:<7} {gate['flops']:>6} {gate['arrival_min_ps']:>8.1f} "
                             f"{gate['arrival_max_ps']:>8.1f} {gate['enable_setup_slack_ps']:>16.1f} "
                             f"{gate['enable_hold_slack_ps']:>15.1f}")
            lines.append("")
        except (KeyError, TypeError, ZeroDivisionError) as error:
            sys.exit(f"clock report: {path} lacks a figure ({error!r})")

    lines.append(f"gate clock pins at most {GATE_ARRIVAL_MAX_PS:.0f} ps, at least {GATED_SHARE_MIN_PCT:.0f}% "
                 "of flops gated, every enable with positive slack")
    if misses:
        lines.append(f"FAIL: {len(misses)} targets missed")
        lines.extend("  " + miss for miss in misses)
    else:
        lines.append("PASS: every target met")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
