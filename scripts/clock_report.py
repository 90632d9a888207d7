#!/usr/bin/env python3
"""Clock report of a layout: insertion, skew, gated share and gate enables, against the
targets. A miss fails unless signoff/pending lists its key (LEVEL.clock_insertion,
LEVEL.clock_skew, LEVEL.clock_gate_arrival, LEVEL.clock_gate_enable and
LEVEL.clock_gated_share)."""

import argparse
import json
import sys

from pending import PENDING, pending_keys

CORNERS = ("slow", "fast")

# The specification's clock budgets, in ps from the level's clock pin. At the top,
# insertion and skew count the registers of both levels, and every clock listed under
# block_clocks must reach the partition copies.
TARGETS = {
    "eq_channel": {
        "insertion_max_ps": {"clk_rx": 380.0, "clk_tx": 650.0},
        "skew_max_ps": {"clk_rx": 60.0, "clk_tx": 120.0},
        "gated_share_min_pct": 45.0,
        "block_clocks": (),
    },
    "eq_top": {
        "insertion_max_ps": {"clk_tx": 650.0, "clk_cfg": 450.0, "clk_rx0": 650.0, "clk_rx1": 650.0,
                             "clk_rx2": 650.0, "clk_rx3": 650.0},
        "skew_max_ps": {"clk_tx": 120.0},
        "gated_share_min_pct": None,
        "block_clocks": ("clk_tx", "clk_rx0", "clk_rx1", "clk_rx2", "clk_rx3"),
    },
}
GATE_ARRIVAL_MAX_PS = 150.0


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"clock report: cannot read {path}: {error}")


def limit_text(limit):
    return f"{limit:>6.0f}" if limit is not None else f"{'':>6}"


def partition_tables(report, targets, miss):
    """The registers and gates of a level without hardened blocks."""
    corner = report["corner"]
    clocks = report["clocks"]
    lines = [f"{'clock':<8} {'flops':>6} {'gated':>6} {'share %':>8} "
             f"{'min ps':>8} {'max ps':>8} {'limit':>6} {'skew ps':>8} {'limit':>6}"]
    total_flops = 0
    total_gated = 0
    for name, clock in sorted(clocks.items()):
        share = 100.0 * clock["gated_flops"] / clock["flops"]
        total_flops += clock["flops"]
        total_gated += clock["gated_flops"]
        insertion_limit = targets["insertion_max_ps"].get(name)
        skew_limit = targets["skew_max_ps"].get(name)
        if insertion_limit is not None and clock["insertion_max_ps"] > insertion_limit:
            miss("clock_insertion", f"{corner}: {name} insertion {clock['insertion_max_ps']:.1f} ps over {insertion_limit} ps")
        if skew_limit is not None and clock["skew_ps"] > skew_limit:
            miss("clock_skew", f"{corner}: {name} skew {clock['skew_ps']:.1f} ps over {skew_limit} ps")
        lines.append(f"{name:<8} {clock['flops']:>6} {clock['gated_flops']:>6} {share:>8.1f} "
                     f"{clock['insertion_min_ps']:>8.1f} {clock['insertion_max_ps']:>8.1f} "
                     f"{insertion_limit or 0:>6.0f} {clock['skew_ps']:>8.1f} {skew_limit or 0:>6.0f}")
    share = 100.0 * total_gated / total_flops if total_flops else 0.0
    lines.append(f"{'all':<8} {total_flops:>6} {total_gated:>6} {share:>8.1f}")
    share_limit = targets["gated_share_min_pct"]
    if share < share_limit:
        miss("clock_gated_share", f"{corner}: {share:.1f}% of flops gated, under {share_limit}%")
    lines.append("")
    return lines


def level_tables(report, targets, miss, fail):
    """The registers of a level and of the hardened block copies that it holds."""
    corner = report["corner"]
    design = report["design"]
    clocks = report["clocks"]
    lines = [f"{'clock':<8} {'sinks':<12} {'flops':>6} {'gated':>6} {'pin min':>8} {'pin max':>8} {'slew':>6} "
             f"{'min ps':>8} {'max ps':>8} {'limit':>6} {'skew ps':>8} {'limit':>6}"]
    block_slews = {}
    copies_of = {}
    for name, clock in sorted(clocks.items()):
        insertion_limit = targets["insertion_max_ps"].get(name)
        skew_limit = targets["skew_max_ps"].get(name)
        copies = clock["copies"]
        copies_of[name] = set(copies)
        if name in targets["block_clocks"] and not copies:
            fail(f"{corner}: {name} reaches no copy of a hardened block")
        whole = clock["levels"] if copies else clock
        own_limits = (None, None) if copies else (insertion_limit, skew_limit)
        lines.append(f"{name:<8} {design:<12} {clock['flops']:>6} {clock['gated_flops']:>6} {'':>8} {'':>8} {'':>6} "
                     f"{clock['insertion_min_ps']:>8.1f} {clock['insertion_max_ps']:>8.1f} {limit_text(own_limits[0])} "
                     f"{clock['skew_ps']:>8.1f} {limit_text(own_limits[1])}")
        for copy, fields in sorted(copies.items()):
            block_slews[f"{fields['design']} {fields['block_clock']}"] = fields["block_pin_slew_ps"]
            lines.append(f"{name:<8} {copy:<12} {fields['flops']:>6} {fields['gated_flops']:>6} "
                         f"{fields['pin_min_ps']:>8.1f} {fields['pin_max_ps']:>8.1f} {fields['pin_slew_ps']:>6.1f} "
                         f"{fields['insertion_min_ps']:>8.1f} {fields['insertion_max_ps']:>8.1f} {'':>6} "
                         f"{fields['skew_ps']:>8.1f} {'':>6}")
        if copies:
            lines.append(f"{name:<8} {'both levels':<12} {whole['flops']:>6} {'':>6} {'':>8} {'':>8} {'':>6} "
                         f"{whole['insertion_min_ps']:>8.1f} {whole['insertion_max_ps']:>8.1f} "
                         f"{limit_text(insertion_limit)} {whole['skew_ps']:>8.1f} {limit_text(skew_limit)}")
        if insertion_limit is not None and whole["insertion_max_ps"] > insertion_limit:
            miss("clock_insertion", f"{corner}: {name} insertion {whole['insertion_max_ps']:.1f} ps over {insertion_limit} ps")
        if skew_limit is not None and whole["skew_ps"] > skew_limit:
            miss("clock_skew", f"{corner}: {name} skew {whole['skew_ps']:.1f} ps over {skew_limit} ps")
    if block_slews:
        measured = ", ".join(f"{slew:.1f} ps at {pin}" for pin, slew in sorted(block_slews.items()))
        lines.append("A copy's figures add its block's own report to the arrival at its pin. That report "
                     f"was measured with a pin slew of {measured}.")
    tx_copies = copies_of.get("clk_tx", set())
    rx_copies = set().union(*(copies_of.get(name, set()) for name in targets["block_clocks"] if name != "clk_tx"))
    if tx_copies != rx_copies:
        fail(f"{corner}: clk_tx reaches copies {sorted(tx_copies)}, the clk_rx clocks {sorted(rx_copies)}")
    lines.append("")

    # Generated clocks and their source registers
    generated = [(name, clock) for name, clock in sorted(clocks.items()) if "master" in clock]
    if generated:
        lines.append(f"{'clock':<8} {'from':<8} {'source register':<40} {'min ps':>8} {'max ps':>8}")
        for name, clock in generated:
            for source_clock in clocks.values():
                for register, fields in sorted(source_clock["sources"].items()):
                    if fields["generates"] == name:
                        lines.append(f"{name:<8} {clock['master']:<8} {register:<40} "
                                     f"{fields['arrival_min_ps']:>8.1f} {fields['arrival_max_ps']:>8.1f}")
        lines.append("Generated clocks count from their master's pin, and their source registers are left "
                     "out of the master's figures.")
        lines.append("")

    # Top registers against the partition registers, by mean arrival
    lines.append(f"{'clock':<8} {'flops':>6} {'min ps':>8} {'max ps':>8} {'mean ps':>8} {'south':>8} {'north':>8} "
                 f"{'copies':>8} {'difference':>11}")
    for name, clock in sorted(clocks.items()):
        copies = clock["copies"]
        if not copies:
            continue
        copy_flops = sum(fields["flops"] for fields in copies.values())
        copy_mean = sum(fields["mean_ps"] * fields["flops"] for fields in copies.values()) / copy_flops
        sides = {side: f"{clock['sides'][side]['mean_ps']:>8.1f}" if side in clock["sides"] else f"{'':>8}"
                 for side in ("south", "north")}
        lines.append(f"{name:<8} {clock['flops']:>6} {clock['insertion_min_ps']:>8.1f} {clock['insertion_max_ps']:>8.1f} "
                     f"{clock['mean_ps']:>8.1f} {sides['south']} {sides['north']} {copy_mean:>8.1f} "
                     f"{clock['mean_ps'] - copy_mean:>11.1f}")
    lines.append(f"Mean arrival of {design}'s own registers (also south and north of the die's middle) against "
                 "the copies' registers, for information.")
    lines.append("")

    # Macro clock pins against the flops of their branch
    macros = [(name, sink, fields) for name, clock in sorted(clocks.items())
              for sink, fields in sorted(clock["macros"].items())]
    if macros:
        gates = report["gates"]
        lines.append(f"{'macro':<48} {'min ps':>8} {'max ps':>8} {'branch flops':>13} {'branch min':>11} "
                     f"{'branch max':>11} {'difference':>11}")
        for name, sink, fields in macros:
            branch = gates.get(fields["gate"]) if fields["gate"] else clocks[name]
            if branch is None or "mean_ps" not in branch:
                fail(f"{corner}: {sink} has no flops on its branch ({fields['gate'] or name})")
                continue
            middle = (fields["arrival_min_ps"] + fields["arrival_max_ps"]) / 2
            lines.append(f"{sink:<48} {fields['arrival_min_ps']:>8.1f} {fields['arrival_max_ps']:>8.1f} "
                         f"{branch['flops']:>13} {branch['middle_min_ps']:>11.1f} {branch['middle_max_ps']:>11.1f} "
                         f"{middle - branch['mean_ps']:>11.1f}")
        lines.append("A macro's branch is the flops behind its clock gate, at their mean arrival. The difference "
                     "is the macro's mean arrival less theirs, for information.")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="JSON of clock_report.tcl, one for each corner")
    parser.add_argument("--out", help="text report to write as well")
    args = parser.parse_args()

    lines = []
    misses = {}
    failures = []
    corners = []
    designs = set()

    def miss(check, text):
        misses.setdefault(check, []).append(text)

    for path in args.reports:
        report = load(path)
        try:
            corner = report["corner"]
            design = report["design"]
            clocks = report["clocks"]
            gates = report["gates"]
            corners.append(corner)
            designs.add(design)
            targets = TARGETS.get(design)
            if targets is None:
                sys.exit(f"clock report: {path} is of {design}, which has no targets")
            lines.append(f"Corner {corner}, {report['layout']}, parasitics {report['parasitics']}")
            lines.append("")
            for name in targets["insertion_max_ps"]:
                if name not in clocks:
                    failures.append(f"{corner}: no {name} registers found")
            for name, clock in clocks.items():
                if name not in targets["insertion_max_ps"]:
                    failures.append(f"{corner}: {name} has no insertion target")
                if clock["unclocked"]:
                    failures.append(f"{corner}: {clock['unclocked']} {name} registers have no clock arrival")
            if any(clock["copies"] for clock in clocks.values()) or targets["block_clocks"]:
                lines.extend(level_tables(report, targets, miss, failures.append))
            else:
                lines.extend(partition_tables(report, targets, miss))

            width = max([24] + [len(name) for name in gates])
            lines.append(f"{'gate':<{width}} {'clock':<7} {'flops':>6} {'min ps':>8} {'max ps':>8} "
                         f"{'enable setup ps':>16} {'enable hold ps':>15}")
            if not gates:
                failures.append(f"{corner}: no clock gates found")
            for name, gate in sorted(gates.items()):
                if gate["arrival_max_ps"] > GATE_ARRIVAL_MAX_PS:
                    miss("clock_gate_arrival",
                         f"{corner}: {name} clock pin at {gate['arrival_max_ps']:.1f} ps, over {GATE_ARRIVAL_MAX_PS} ps")
                if gate["enable_setup_slack_ps"] < 0:
                    miss("clock_gate_enable", f"{corner}: {name} enable setup slack {gate['enable_setup_slack_ps']:.1f} ps")
                if gate["enable_hold_slack_ps"] < 0:
                    miss("clock_gate_enable", f"{corner}: {name} enable hold slack {gate['enable_hold_slack_ps']:.1f} ps")
                lines.append(f"{name:<{width}} {gate['clock']:<7} {gate['flops']:>6} {gate['arrival_min_ps']:>8.1f} "
                             f"{gate['arrival_max_ps']:>8.1f} {gate['enable_setup_slack_ps']:>16.1f} "
                             f"{gate['enable_hold_slack_ps']:>15.1f}")
            lines.append("")
        except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
            sys.exit(f"clock report: {path} lacks a figure ({error!r})")

    if sorted(corners) != sorted(CORNERS):
        failures.append(f"corners {', '.join(corners)} given, one report each of {', '.join(CORNERS)} needed")
    if len(designs) != 1:
        failures.append(f"reports of more than one level: {', '.join(sorted(designs))}")

    # Misses against signoff/pending
    design = sorted(designs)[0]
    targets = TARGETS[design]
    checks = ["clock_insertion", "clock_skew", "clock_gate_arrival", "clock_gate_enable"]
    if targets["gated_share_min_pct"] is not None:
        checks.append("clock_gated_share")
    listed = pending_keys()
    unlisted = []
    pending = []
    for check in checks:
        key = f"{design}.{check}"
        found = misses.get(check, [])
        if found and key in listed:
            pending.extend(f"  {key}: {text}" for text in found)
        elif found:
            unlisted.extend(f"  {text}" for text in found)
        elif key in listed:
            failures.append(f"{key} is listed in {PENDING} but nothing fails under it")

    if targets["gated_share_min_pct"] is not None:
        lines.append(f"gate clock pins at most {GATE_ARRIVAL_MAX_PS:.0f} ps, at least "
                     f"{targets['gated_share_min_pct']:.0f}% of flops gated, every enable with positive slack")
    else:
        lines.append(f"gate clock pins at most {GATE_ARRIVAL_MAX_PS:.0f} ps, every enable with positive slack")
    if pending:
        lines.append(f"PENDING: {len(pending)} targets missed under keys that {PENDING} lists")
        lines.extend(pending)
    if unlisted or failures:
        lines.append(f"FAIL: {len(unlisted)} targets missed, {len(failures)} other faults")
        lines.extend(unlisted)
        lines.extend("  " + failure for failure in failures)
    elif not pending:
        lines.append("PASS: every target met")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.exit(1 if unlisted or failures else 0)


if __name__ == "__main__":
    main()
