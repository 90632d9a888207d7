#!/usr/bin/env python3
"""Clock report of a layout: insertion, skew, gated share and gate enables at SS, TT and
FF, against the targets, and scan_clk in shift mode for information. A miss fails unless
signoff/pending lists its key (LEVEL.clock_insertion, LEVEL.clock_skew,
LEVEL.clock_gate_arrival, LEVEL.clock_gate_enable and LEVEL.clock_gated_share)."""

import argparse
import json
import sys

from pending import PENDING, pending_keys

CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")

# The specification's clock budgets, in ps from the level's clock pin. At the top,
# insertion and skew count the registers of both levels, and every clock listed under
# block_clocks must reach the partition copies. scan_clk has no budget, so its figures
# are given for information only.
TARGETS = {
    "eq_channel": {
        "func": {
            "insertion_max_ps": {"clk_rx": 380.0, "clk_tx": 650.0},
            "skew_max_ps": {"clk_rx": 60.0, "clk_tx": 120.0},
            "gated_share_min_pct": 45.0,
            "block_clocks": (),
        },
        "shift": {
            "insertion_max_ps": {"scan_clk": None},
            "skew_max_ps": {},
            "gated_share_min_pct": None,
            "block_clocks": (),
        },
    },
    "eq_top": {
        "func": {
            "insertion_max_ps": {"clk_tx": 650.0, "clk_cfg": 450.0, "clk_rx0": 650.0, "clk_rx1": 650.0,
                                 "clk_rx2": 650.0, "clk_rx3": 650.0},
            "skew_max_ps": {"clk_tx": 120.0},
            "gated_share_min_pct": None,
            "block_clocks": ("clk_tx", "clk_rx0", "clk_rx1", "clk_rx2", "clk_rx3"),
        },
        "shift": {
            "insertion_max_ps": {"scan_clk": None},
            "skew_max_ps": {},
            "gated_share_min_pct": None,
            "block_clocks": ("scan_clk",),
        },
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
                     f"{limit_text(insertion_limit)} {clock['skew_ps']:>8.1f} {limit_text(skew_limit)}")
    share = 100.0 * total_gated / total_flops if total_flops else 0.0
    lines.append(f"{'all':<8} {total_flops:>6} {total_gated:>6} {share:>8.1f}")
    share_limit = targets["gated_share_min_pct"]
    if share_limit is not None and share < share_limit:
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
    if "clk_tx" in targets["block_clocks"]:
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


def gate_lines(report, miss, failures):
    """Every clock gate of one report, judged in the functional mode only."""
    corner = report["corner"]
    judged = report["mode"] == "func"
    gates = report["gates"]
    width = max([24] + [len(name) for name in gates])
    header = f"{'gate':<{width}} {'clock':<8} {'flops':>6} {'min ps':>8} {'max ps':>8}"
    lines = [header + (f" {'enable setup ps':>16} {'enable hold ps':>15}" if judged else "")]
    if judged and not gates:
        failures.append(f"{corner}: no clock gates found")
    for name, gate in sorted(gates.items()):
        line = (f"{name:<{width}} {gate['clock']:<8} {gate['flops']:>6} {gate['arrival_min_ps']:>8.1f} "
                f"{gate['arrival_max_ps']:>8.1f}")
        if judged:
            if gate["arrival_max_ps"] > GATE_ARRIVAL_MAX_PS:
                miss("clock_gate_arrival",
                     f"{corner}: {name} clock pin at {gate['arrival_max_ps']:.1f} ps, over {GATE_ARRIVAL_MAX_PS} ps")
            if gate["enable_setup_slack_ps"] < 0:
                miss("clock_gate_enable", f"{corner}: {name} enable setup slack {gate['enable_setup_slack_ps']:.1f} ps")
            if gate["enable_hold_slack_ps"] < 0:
                miss("clock_gate_enable", f"{corner}: {name} enable hold slack {gate['enable_hold_slack_ps']:.1f} ps")
            line += f" {gate['enable_setup_slack_ps']:>16.1f} {gate['enable_hold_slack_ps']:>15.1f}"
        lines.append(line)
    lines.append("")
    return lines


def by_mode_and_corner(paths, design=None):
    """Reports keyed by mode and corner, with the faults of a missing or repeated one."""
    reports = {}
    faults = []
    for path in paths:
        report = load(path)
        try:
            key = (report["mode"], report["corner"])
            if design is not None and report["design"] != design:
                faults.append(f"{path} is of {report['design']}, not {design}")
        except (KeyError, TypeError) as error:
            sys.exit(f"clock report: {path} lacks a figure ({error!r})")
        if key in reports:
            faults.append(f"two reports of {key[0]} at {key[1]}")
        reports[key] = report
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in reports:
                faults.append(f"no report of {mode} mode at {corner}")
    return reports, faults


def table(header, rows):
    """A simple RST table."""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def section(title, mark="-"):
    return [title, mark * len(title), ""]


def span(low, high):
    return f"{low:.1f} to {high:.1f}"


def judged(values, limit, larger_is_worse, key, listed):
    """The result column: met, or the corners that miss and whether pending lists them."""
    missed = [CORNER_NAMES[corner] for corner, value in values.items()
              if (value > limit if larger_is_worse else value < limit)]
    if not missed:
        return "met"
    return f"missed at {', '.join(missed)}" + (", listed" if key in listed else "")


def share_of(fields):
    flops = sum(clock["flops"] for clock in fields)
    gated = sum(clock["gated_flops"] for clock in fields)
    return flops, gated, 100.0 * gated / flops


def hand_off_document(design, reports, blocks, run, block_run, verdict, listed):
    """The clock report as an RST document for chip integration."""
    functional = {corner: reports[("func", corner)] for corner in CORNERS}
    shift = {corner: reports[("shift", corner)] for corner in CORNERS}
    targets = TARGETS[design]["func"]
    first = functional["slow"]
    partition = None
    if blocks:
        partition = {corner: blocks[("func", corner)] for corner in CORNERS}
        partition_shift = {corner: blocks[("shift", corner)] for corner in CORNERS}
    elif not targets["block_clocks"]:
        partition = functional
        partition_shift = shift
    partition_name = partition["slow"]["design"] if partition else None
    corner_header = [CORNER_NAMES[corner] for corner in CORNERS]

    title = f"Clock report of {design}"
    lines = [title, "=" * len(title), ""]
    source = (f"This report is generated by ``scripts/clock_report.py`` (``make LEVEL={design} clock-report``) "
              f"from the routed layout of ``{design}`` (``{first['layout']}`` with the parasitics of "
              f"``{first['spef'] or 'estimated from the placement'}``"
              + (f", run ``{run}``" if run else "") + ").")
    if blocks:
        block_first = partition["slow"]
        source += (f" The figures inside the partition come from the report of ``{partition_name}`` on its own "
                   f"routed layout (``{block_first['layout']}`` with ``{block_first['spef']}``"
                   + (f", run ``{block_run}``" if block_run else "") + ").")
    lines += [source + " Each mode and corner was timed in a session of its own with the ASAP7 SS, TT or FF "
              f"libraries, the functional mode with ``{first['constraints']}`` and scan shift with "
              f"``{shift['slow']['constraints']}``. The command writes this file again from the layout, "
              "so it is not edited by hand.", ""]
    lines += ["Every time counts from the clock's block pin, that is from the arrival at the first cell on the "
              "pin's net, so the input driver's own delay is left out. Insertion runs from the earliest early "
              "to the latest late arrival at a register's clock pin, with the 5% derates of the constraints. "
              "Skew is the spread of the registers' arrivals taken midway between early and late. A register "
              "is gated when its clock passes a clock gate through buffers and inverters only, and a gate "
              "enable's slack is that of the gate's clock gating check. Times are in ps.", ""]
    if targets["block_clocks"]:
        lines += ["At the top, the registers of each partition copy are placed at the arrival at the copy's "
                  "clock pin plus the partition's own figures at the same corner, so insertion and skew count "
                  "the registers of both levels. clk_cfg counts from the clk_tx pin.", ""]

    # Result
    lines += section("Result")
    lines += ["::", ""] + [f"  {line.strip()}" for line in verdict] + [""]

    # Targets
    rows = []
    if targets["block_clocks"]:
        for name, limit in targets["insertion_max_ps"].items():
            values = {corner: (functional[corner]["clocks"][name].get("levels") or functional[corner]["clocks"][name])
                      ["insertion_max_ps"] for corner in CORNERS}
            scope = "both levels" if functional["slow"]["clocks"][name]["copies"] else design
            origin = "clk_tx" if "master" in functional["slow"]["clocks"][name] else name
            rows.append([f"{name} insertion from the {origin} pin, {scope}", f"{limit:.0f} at most",
                         *[f"{values[corner]:.1f}" for corner in CORNERS],
                         judged(values, limit, True, f"{design}.clock_insertion", listed)])
        for name, limit in targets["skew_max_ps"].items():
            values = {corner: functional[corner]["clocks"][name]["levels"]["skew_ps"] for corner in CORNERS}
            rows.append([f"{name} skew across both levels", f"{limit:.0f} at most",
                         *[f"{values[corner]:.1f}" for corner in CORNERS],
                         judged(values, limit, True, f"{design}.clock_skew", listed)])
        for gate in sorted(first["gates"]):
            values = {corner: functional[corner]["gates"][gate]["arrival_max_ps"] for corner in CORNERS}
            rows.append([f"{gate} clock pin after the {first['gates'][gate]['clock']} pin",
                         f"{GATE_ARRIVAL_MAX_PS:.0f} at most", *[f"{values[corner]:.1f}" for corner in CORNERS],
                         judged(values, GATE_ARRIVAL_MAX_PS, True, f"{design}.clock_gate_arrival", listed)])
    if partition:
        prefix = f"{partition_name}: " if blocks else ""
        partition_targets = TARGETS[partition_name]["func"]
        for name, limit in partition_targets["insertion_max_ps"].items():
            values = {corner: partition[corner]["clocks"][name]["insertion_max_ps"] for corner in CORNERS}
            rows.append([f"{prefix}{name} insertion from the partition pin", f"{limit:.0f} at most",
                         *[f"{values[corner]:.1f}" for corner in CORNERS],
                         judged(values, limit, True, f"{partition_name}.clock_insertion", listed)])
        for name, limit in partition_targets["skew_max_ps"].items():
            values = {corner: partition[corner]["clocks"][name]["skew_ps"] for corner in CORNERS}
            rows.append([f"{prefix}{name} skew in the partition", f"{limit:.0f} at most",
                         *[f"{values[corner]:.1f}" for corner in CORNERS],
                         judged(values, limit, True, f"{partition_name}.clock_skew", listed)])
        for gate in sorted(partition["slow"]["gates"]):
            values = {corner: partition[corner]["gates"][gate]["arrival_max_ps"] for corner in CORNERS}
            rows.append([f"{prefix}{gate} clock pin after the {partition['slow']['gates'][gate]['clock']} pin",
                         f"{GATE_ARRIVAL_MAX_PS:.0f} at most", *[f"{values[corner]:.1f}" for corner in CORNERS],
                         judged(values, GATE_ARRIVAL_MAX_PS, True, f"{partition_name}.clock_gate_arrival", listed)])
        limit = partition_targets["gated_share_min_pct"]
        values = {corner: share_of(partition[corner]["clocks"].values())[2] for corner in CORNERS}
        rows.append([f"{prefix}gated flops, % of the partition's flops", f"{limit:.0f} at least",
                     *[f"{values[corner]:.1f}" for corner in CORNERS],
                     judged(values, limit, False, f"{partition_name}.clock_gated_share", listed)])
    gate_sets = [(design, functional)] + ([(partition_name, partition)] if blocks else [])
    for kind, field in (("setup", "enable_setup_slack_ps"), ("hold", "enable_hold_slack_ps")):
        values = {corner: min(gate[field] for _, level in gate_sets for gate in level[corner]["gates"].values())
                  for corner in CORNERS}
        keys = [f"{level}.clock_gate_enable" for level, _ in gate_sets]
        key = next((key for key in keys if key in listed), keys[0])
        rows.append([f"gate enable {kind} slack, worst gate", "0 at least", *[f"{values[corner]:.1f}" for corner in CORNERS],
                     judged(values, 0.0, False, key, listed)])
    lines += section("Targets and results")
    lines += table(["Figure", "Target", *corner_header, "Result"], rows)
    lines += ["A result marked listed is a miss that ``signoff/pending`` holds with its cause.", ""]

    # Insertion and skew by domain
    rows = []
    skew_rows = []
    for level_name, level in [(design, functional)] + ([(partition_name, partition)] if blocks else []):
        for name in sorted(level["slow"]["clocks"]):
            clocks = {corner: level[corner]["clocks"][name] for corner in CORNERS}
            own = clocks["slow"]
            origin = "clk_tx" if "master" in own else name
            rows.append([name, f"{level_name} registers", own["flops"],
                         *[span(clocks[corner]["insertion_min_ps"], clocks[corner]["insertion_max_ps"]) for corner in CORNERS]])
            skew_rows.append([name, f"{level_name} registers", *[f"{clocks[corner]['skew_ps']:.1f}" for corner in CORNERS],
                              limit_of(TARGETS[level_name]["func"], name, own)])
            for copy in sorted(own["copies"]):
                fields = {corner: clocks[corner]["copies"][copy] for corner in CORNERS}
                rows.append([name, f"{copy} pin", "", *[pin_text(fields[corner]) for corner in CORNERS]])
                rows.append([name, f"{copy} registers", fields["slow"]["flops"],
                             *[span(fields[corner]["insertion_min_ps"], fields[corner]["insertion_max_ps"])
                               for corner in CORNERS]])
            if own["copies"]:
                whole = {corner: clocks[corner]["levels"] for corner in CORNERS}
                rows.append([name, "both levels", whole["slow"]["flops"],
                             *[span(whole[corner]["insertion_min_ps"], whole[corner]["insertion_max_ps"]) for corner in CORNERS]])
                skew_rows.append([name, "both levels", *[f"{whole[corner]['skew_ps']:.1f}" for corner in CORNERS],
                                  f"{targets['skew_max_ps'][name]:.0f}" if name in targets["skew_max_ps"] else "none"])
            if origin != name:
                rows[-1][1] += f" (from the {origin} pin)"
    lines += section("Insertion by domain")
    lines += ["Each row gives the earliest and the latest arrival after the clock's block pin."
              + (" A copy's pin row is the arrival and the slew at the partition's clock pin, and the rows of the "
                 f"``{partition_name}`` registers count from the partition's own pin. "
                 + pin_slews(partition) if blocks else ""), ""]
    lines += table(["Clock", "Sinks", "Flops", *corner_header], rows)
    lines += section("Skew")
    lines += table(["Clock", "Sinks", *corner_header, "Target"], skew_rows)
    if any(row[-1] == "none" for row in skew_rows):
        lines += ["A target of none means that the specification sets no skew budget for that group, and the "
                  "figure is given for information.", ""]

    # Clock gates
    rows = []
    enable_rows = []
    for level_name, level in gate_sets:
        for gate in sorted(level["slow"]["gates"]):
            fields = {corner: level[corner]["gates"][gate] for corner in CORNERS}
            rows.append([gate, level_name, fields["slow"]["clock"], fields["slow"]["flops"],
                         *[f"{fields[corner]['arrival_max_ps']:.1f}" for corner in CORNERS]])
            enable_rows.append([gate, level_name, *[f"{fields[corner]['enable_setup_slack_ps']:.1f}" for corner in CORNERS],
                                *[f"{fields[corner]['enable_hold_slack_ps']:.1f}" for corner in CORNERS]])
    lines += section("Clock gates")
    lines += [f"The latest arrival at each gate's clock pin after its domain's block pin, against "
              f"{GATE_ARRIVAL_MAX_PS:.0f} ps at most.", ""]
    lines += table(["Gate", "Level", "Clock", "Flops", *corner_header], rows)
    lines += section("Gate enables")
    lines += ["Setup and hold slack of each gate's enable at its clock gating check, against 0 ps at least.", ""]
    lines += table(["Gate", "Level", *[f"setup {name}" for name in corner_header],
                    *[f"hold {name}" for name in corner_header]], enable_rows)

    # Gated flops
    rows = []
    if partition:
        limit = TARGETS[partition_name]["func"]["gated_share_min_pct"]
        if blocks:
            copies = sorted({copy for clock in first["clocks"].values() for copy in clock["copies"]})
            for copy in copies:
                fields = [clock["copies"][copy] for clock in first["clocks"].values() if copy in clock["copies"]]
                flops, gated, share = share_of(fields)
                rows.append([copy, flops, gated, f"{share:.1f}", f"{limit:.0f}"])
        else:
            flops, gated, share = share_of(partition["slow"]["clocks"].values())
            rows.append([partition_name, flops, gated, f"{share:.1f}", f"{limit:.0f}"])
        lines += section("Gated flops")
        lines += ["The share of each partition's flops behind a regional gate, over its clk_rx and clk_tx "
                  "registers. The count is the same at every corner.", ""]
        lines += table(["Partition", "Flops", "Gated", "Share %", "Target %"], rows)

    # Scan clock
    rows = []
    for level_name, level in [(design, shift)] + ([(partition_name, partition_shift)] if blocks else []):
        for name in sorted(level["slow"]["clocks"]):
            clocks = {corner: level[corner]["clocks"][name] for corner in CORNERS}
            own = clocks["slow"]
            rows.append([name, f"{level_name} registers", own["flops"],
                         *[f"{span(clocks[corner]['insertion_min_ps'], clocks[corner]['insertion_max_ps'])}, "
                           f"skew {clocks[corner]['skew_ps']:.1f}" for corner in CORNERS]])
            for copy in sorted(own["copies"]):
                fields = {corner: clocks[corner]["copies"][copy] for corner in CORNERS}
                rows.append([name, f"{copy} pin", "", *[pin_text(fields[corner]) for corner in CORNERS]])
            if own["copies"]:
                whole = {corner: clocks[corner]["levels"] for corner in CORNERS}
                rows.append([name, "both levels", whole["slow"]["flops"],
                             *[f"{span(whole[corner]['insertion_min_ps'], whole[corner]['insertion_max_ps'])}, "
                               f"skew {whole[corner]['skew_ps']:.1f}" for corner in CORNERS]])
    lines += section("Scan clock in shift mode")
    lines += ["scan_clk reaches every register through the clock muxes in shift mode. The specification sets "
              "no insertion or skew budget for it, so these figures are for information, and sign-off judges "
              "shift timing itself. scan_en holds every clock gate open in shift mode, so no enable is timed "
              "there."
              + (" At the top the figures span every tree that scan_clk drives through the clock muxes, and the "
                 "chains pass from one tree to the next through lockup latches. " + pin_slews(partition_shift)
                 if blocks else ""), ""]
    lines += table(["Clock", "Sinks", "Flops", *corner_header], rows)

    # Domains
    expected = list(TARGETS[design]["func"]["insertion_max_ps"]) + list(TARGETS[design]["shift"]["insertion_max_ps"])
    found = set(first["clocks"]) | set(shift["slow"]["clocks"])
    missing = [name for name in expected if name not in found]
    lines += section("Domains")
    if missing:
        lines += [f"Not reported: {', '.join(missing)}. No registers of these clocks were found.", ""]
    else:
        lines += [f"Every clock of ``{design}`` is reported: {', '.join(expected)}"
                  + (f", and inside the partition {', '.join(TARGETS[partition_name]['func']['insertion_max_ps'])} "
                     f"and {', '.join(TARGETS[partition_name]['shift']['insertion_max_ps'])}" if blocks else "")
                  + ".", ""]
    return "\n".join(lines)


def pin_text(fields):
    return f"{span(fields['pin_min_ps'], fields['pin_max_ps'])}, slew {fields['pin_slew_ps']:.1f}"


def pin_slews(partition):
    """The slews at the partition's pins with which its own report was measured."""
    clocks = sorted(partition["slow"]["clocks"])
    measured = ", ".join(name + " " + " ".join(f"{partition[corner]['clocks'][name]['pin_slew_ps']:.1f}" for corner in CORNERS)
                         for name in clocks)
    return (f"The partition's own report was measured with a slew at its pins of {measured} ps "
            f"({', '.join(CORNER_NAMES[corner] for corner in CORNERS)}), so a copy whose pin sees a slower slew "
            "has later registers than its rows show.")


def limit_of(targets, name, clock):
    limit = targets["skew_max_ps"].get(name)
    if clock["copies"] or limit is None:
        return "none"
    return f"{limit:.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="JSON of clock_report.tcl, one for each mode and corner")
    parser.add_argument("--out", help="text report to write as well")
    parser.add_argument("--rst", help="RST document to write for the hand-off")
    parser.add_argument("--run", default="", help="run that made the layout")
    parser.add_argument("--block-reports", nargs="*", default=[], help="the partition's own JSON reports")
    parser.add_argument("--block-run", default="", help="run that made the partition's layout")
    args = parser.parse_args()

    lines = []
    misses = {}
    failures = []
    designs = {load(path).get("design") for path in args.reports}
    if len(designs) != 1:
        sys.exit(f"clock report: reports of more than one level: {', '.join(sorted(map(str, designs)))}")
    design = designs.pop()
    if design not in TARGETS:
        sys.exit(f"clock report: {design} has no targets")
    reports, faults = by_mode_and_corner(args.reports, design)
    failures.extend(faults)

    def miss(check, text):
        misses.setdefault(check, []).append(text)

    for mode in MODES:
        targets = TARGETS[design][mode]
        for corner in CORNERS:
            report = reports.get((mode, corner))
            if report is None:
                continue
            try:
                clocks = report["clocks"]
                lines.append(f"Corner {corner}, {mode} mode, {report['layout']}, parasitics {report['parasitics']}")
                lines.append("")
                for name in targets["insertion_max_ps"]:
                    if name not in clocks:
                        failures.append(f"{mode} {corner}: no {name} registers found")
                for name, clock in clocks.items():
                    if name not in targets["insertion_max_ps"]:
                        failures.append(f"{mode} {corner}: {name} has no insertion target")
                    if clock["unclocked"]:
                        failures.append(f"{mode} {corner}: {clock['unclocked']} {name} registers have no clock arrival")
                if any(clock["copies"] for clock in clocks.values()) or targets["block_clocks"]:
                    lines.extend(level_tables(report, targets, miss, failures.append))
                else:
                    lines.extend(partition_tables(report, targets, miss))
                lines.extend(gate_lines(report, miss, failures))
            except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
                sys.exit(f"clock report: the {mode} report at {corner} lacks a figure ({error!r})")

    # Misses against signoff/pending
    targets = TARGETS[design]["func"]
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

    verdict = []
    if targets["gated_share_min_pct"] is not None:
        verdict.append(f"gate clock pins at most {GATE_ARRIVAL_MAX_PS:.0f} ps, at least "
                       f"{targets['gated_share_min_pct']:.0f}% of flops gated, every enable with positive slack")
    else:
        verdict.append(f"gate clock pins at most {GATE_ARRIVAL_MAX_PS:.0f} ps, every enable with positive slack")
    if pending:
        verdict.append(f"PENDING: {len(pending)} targets missed under keys that {PENDING} lists")
        verdict.extend(pending)
    if unlisted or failures:
        verdict.append(f"FAIL: {len(unlisted)} targets missed, {len(failures)} other faults")
        verdict.extend(unlisted)
        verdict.extend("  " + failure for failure in failures)
    elif not pending:
        verdict.append("PASS: every target met")
    lines.extend(verdict)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)

    if args.rst:
        blocks = {}
        if args.block_reports:
            blocks, faults = by_mode_and_corner(args.block_reports)
            if faults:
                sys.exit("clock report: " + "; ".join(faults))
        try:
            document = hand_off_document(design, reports, blocks, args.run, args.block_run, verdict[1:], listed)
        except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
            sys.exit(f"clock report: a figure for the document is missing ({error!r})")
        with open(args.rst, "w") as handle:
            handle.write(document)
    sys.exit(1 if unlisted or failures else 0)


if __name__ == "__main__":
    main()
