#!/usr/bin/env python3
"""Scan shift simulation of a routed partition netlist in Poppy."""

import argparse
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+ |\S+)\s*;", re.M)


def fail(message):
    print(f"scan-sim: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


# cell models
def write_models(libs, out):
    models = out / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libs)
    if run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], out / "models.log") != 0:
        fail(f"cell models not written, see {out / 'models.log'}")
    text = models.read_text()
    if "module ICGx2_ASAP7_75t_L(" in text:
        fail("the Liberty files gave a clock gate model, which would clash with tb/models")
    return models, set(re.findall(r"^module (\w+)\(", text, re.M))


# chain tracing
def read_netlist(path):
    text = path.read_text()
    masters = {}
    loads = defaultdict(list)
    outputs = {}
    for master, name, body in INSTANCE.findall(text):
        if master == "module":
            continue
        masters[name] = master
        for pin, net in PIN.findall(body):
            if pin in ("Y", "QN", "GCLK", "H", "L", "CON", "SN"):
                outputs[(name, pin)] = net
            elif net:
                loads[net].append((name, pin))
    for target, source in ASSIGN.findall(text):
        loads[source.strip()].append(("assign", target))
    return masters, loads, outputs


def next_stage(net, masters, loads, outputs):
    """Scan inputs and scan outputs reached from net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    while pending:
        current, invert = pending.pop()
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append((None, current, invert))
            continue
        for name, pin in loads.get(current, []):
            if name == "assign":
                pending.append((pin, invert))
                continue
            master = masters[name]
            if master.startswith("SDFH") and pin == "SI":
                found.append((name, None, invert))
            elif pin == "A" and re.match(r"(BUF|INV|CKINV)", master) and (name, "Y") in outputs:
                pending.append((outputs[(name, "Y")], invert ^ (not master.startswith("BUF"))))
    return found


def trace_chain(index, masters, loads, outputs):
    net = f"scan_in[{index}]"
    flops = 0
    invert = 0
    while True:
        found = next_stage(net, masters, loads, outputs)
        if len(found) != 1:
            where = f"after {flops} flops" if flops else "at its input"
            return flops, invert, f"{len(found)} scan loads {where} (net {net})"
        flop, port, parity = found[0]
        invert ^= parity
        if port is not None:
            if port != f"scan_out[{index}]":
                return flops, invert, f"reaches {port}"
            return flops, invert, None
        flops += 1
        invert ^= 1
        net = outputs.get((flop, "QN"))
        if not net:
            return flops, invert, f"{flop} drives no net"


def read_report(path):
    lengths = {}
    for line in path.read_text().splitlines():
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="the stitching report")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    for path in [args.netlist, args.chains, *map(Path, args.libs)]:
        if not path.is_file():
            fail(f"missing input {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    models, modelled = write_models(args.libs, args.out)

    # Fillers and taps have no function and no pins, so they get empty modules.
    masters, loads, outputs = read_netlist(args.netlist)
    missing = sorted(set(masters.values()) - modelled - {"ICGx2_ASAP7_75t_L"})
    physical = [master for master in missing if re.match(r"(FILLER|TAPCELL|DECAP)", master)]
    if set(missing) - set(physical):
        fail(f"no model for {', '.join(sorted(set(missing) - set(physical)))}")
    stubs = args.out / "physical_cells.v"
    stubs.write_text("".join(f"module {master};\nendmodule\n" for master in physical))

    reported = read_report(args.chains)
    if sorted(reported) != list(range(len(reported))):
        fail(f"chains in {args.chains} are not numbered from 0 without gaps")
    plusargs = [f"+chains={len(reported)}"]
    problems = 0
    print(f"{'chain':>5} {'report':>7} {'traced':>7} {'inverted':>9}")
    for index in range(len(reported)):
        flops, invert, problem = trace_chain(index, masters, loads, outputs)
        print(f"{index:>5} {reported[index]:>7} {flops:>7} {invert:>9}" + (f"  {problem}" if problem else ""))
        # A chain that does not trace is still simulated, with the polarity of its flops alone.
        if problem or flops != reported[index]:
            problems += 1
            invert = reported[index] % 2
        plusargs += [f"+length{index}={reported[index]}", f"+invert{index}={invert}"]

    # simulation
    sources = [str(models), str(stubs), str(ROOT / "tb/models/ICGx2_ASAP7_75t_L.sv"),
               str(args.netlist.resolve()), str(ROOT / "tb/scan_shift_tb.sv")]
    log = args.out / "scan_sim.log"
    status = run(["poppy", "sim", *sources, "--top", "scan_shift_tb", "-nospecify", "--timescale", "1ns/1ps",
                  "--threads", args.threads, "--cache", str(args.out / "cache"), *plusargs], log)
    text = log.read_text()
    print(text, end="")
    print(f"scan-sim: {time.monotonic() - started:.0f} s, log in {log}")

    errors = []
    if problems:
        errors.append(f"{problems} chains differ from the stitching report or could not be traced")
    if status != 0 or "SCAN SHIFT PASS" not in text:
        errors.append(f"simulation failed (exit {status})")
    for error in errors:
        print(f"scan-sim: {error}", file=sys.stderr)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
