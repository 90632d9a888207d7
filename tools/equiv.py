#!/usr/bin/env python3
"""Equivalence of a level's last flow netlist with its RTL, by eqcheck against gatesyn's reference."""

import argparse
import os
import re
import shutil
import subprocess
import sys

SCAN_OUTPUTS = "scan_out"


def drop_output(netlist, port):
    """The netlist with an output port turned into an inner wire."""
    header = re.compile(r"^(module\s+\w+\s*\()(.*?)(\);)", re.S | re.M)
    match = header.search(netlist)
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        sys.exit(f"equiv: the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    netlist = netlist[:match.start(2)] + kept + netlist[match.end(2):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    netlist, count = declaration.subn(r"\1wire\2", netlist)
    if count != 1:
        sys.exit(f"equiv: no single output declaration of {port}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # eqcheck refuses paths through a link and inputs in its own folder.
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)
    libraries = [os.path.realpath(path) for path in os.environ["SLOW_LIB_FILES"].split()]
    with open(args.rtl_list) as handle:
        sources = [os.path.realpath(line.strip()) for line in handle if line.strip()]

    # Reference without the scan outputs, which the RTL ties low
    reference = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "ref.findings"), "--remove-port", SCAN_OUTPUTS,
                 "--threads", os.environ.get("NUM_CORES", "8")]
    for library in libraries:
        reference += ["--lib", library]
    if subprocess.run(reference + sources).returncode != 0:
        sys.exit("equiv: gatesyn ref failed")

    with open(args.netlist) as handle:
        netlist = drop_output(handle.read(), SCAN_OUTPUTS)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    clocks = os.environ.get("EQUIV_CLOCKS", "").split()
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{name}'" for name in clocks) + "]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {os.environ.get('NUM_CORES', '8')}",
        f"budget_wall_s: {os.environ.get('EQUIV_BUDGET_S', '1800')}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(out, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or reference refused", 5: "could not run"}
    print(f"equiv {args.level}: {verdict.get(result.returncode, 'unknown exit')} (eqcheck exit {result.returncode})")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
