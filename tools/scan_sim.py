#!/usr/bin/env python3
"""Scan shift simulation of a level's gate netlist in Poppy."""

import argparse
import json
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
MODULE = re.compile(r"^module\s+(\w+)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
RESET = re.compile(r"rst\w*_n")
LOCKUP = "DLL"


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


# Blocks and macros are simulated as stubs whose outputs are all 0, with the ports of
# their Liberty view.
def write_stubs(libs, masters, out):
    ports_json = out / "stub_ports.json"
    script = " ".join(f"read_liberty -lib {lib};" for lib in libs)
    if run(["yosys", "-q", "-p", f"{script} write_json {ports_json}"], out / "stubs.log") != 0:
        fail(f"stub ports not read, see {out / 'stubs.log'}")
    modules = json.loads(ports_json.read_text())["modules"]
    missing = sorted(set(masters) - set(modules))
    if missing:
        fail(f"no Liberty view for the stubs {', '.join(missing)}")
    text = ""
    for master in sorted(masters):
        ports = modules[master]["ports"]
        declarations = []
        for name, port in ports.items():
            width = len(port["bits"])
            bus = f" [{width - 1}:0]" if width > 1 else ""
            declarations.append(f"  {port['direction']} wire{bus} {name}")
        text += f"module {master} (\n" + ",\n".join(declarations) + "\n);\n"
        for name, port in ports.items():
            if port["direction"] == "output":
                text += f"  assign {name} = '0;\n"
        text += "endmodule\n"
    stubs = out / "stubs.v"
    stubs.write_text(text)
    return stubs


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
            if pin in ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"):
                outputs[(name, pin)] = net
            elif net:
                loads[net].append((name, pin))
    for target, source in ASSIGN.findall(text):
        loads[source.strip()].append(("assign", target))
    return masters, loads, outputs


def next_stage(net, masters, loads, outputs):
    """Scan inputs and scan outputs reached from net through buffers, inverters and
    lockup latches, each with its inversion and the number of latches passed."""
    found = []
    pending = [(net, 0, 0)]
    while pending:
        current, invert, latches = pending.pop()
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append((None, current, invert, latches))
            continue
        for name, pin in loads.get(current, []):
            if name == "assign":
                pending.append((pin, invert, latches))
                continue
            master = masters[name]
            if master.startswith("SDFH") and pin == "SI":
                found.append((name, None, invert, latches))
            elif master.startswith(LOCKUP) and pin == "D" and (name, "Q") in outputs:
                pending.append((outputs[(name, "Q")], invert, latches + 1))
            elif pin == "A" and re.match(r"(BUF|INV|CKINV)", master) and (name, "Y") in outputs:
                pending.append((outputs[(name, "Y")], invert ^ (not master.startswith("BUF")), latches))
    return found


def trace_chain(index, masters, loads, outputs):
    net = f"scan_in[{index}]"
    flops = 0
    invert = 0
    latches = 0
    while True:
        found = next_stage(net, masters, loads, outputs)
        if len(found) != 1:
            where = f"after {flops} flops" if flops else "at its input"
            return flops, invert, latches, f"{len(found)} scan loads {where} (net {net})"
        flop, port, parity, passed = found[0]
        invert ^= parity
        latches += passed
        if port is not None:
            if port != f"scan_out[{index}]":
                return flops, invert, latches, f"reaches {port}"
            return flops, invert, latches, None
        flops += 1
        invert ^= 1
        net = outputs.get((flop, "QN"))
        if not net:
            return flops, invert, latches, f"{flop} drives no net"


def read_report(path):
    lengths = {}
    latches = defaultdict(int)
    for line in path.read_text().splitlines():
        chain = re.match(r"chain (\d+): (\d+) flops", line)
        lockup = re.match(r"lockup \S+: chain (\d+),", line)
        if chain:
            lengths[int(chain.group(1))] = int(chain.group(2))
        elif lockup:
            latches[int(lockup.group(1))] += 1
        else:
            fail(f"unparsed line in {path}: {line}")
    if set(latches) - set(lengths):
        fail(f"{path} lists lockup latches on chains that it does not list")
    return lengths, latches


# The testbench sees the chains under test as bits 0 to N - 1 of scan_dut, which holds
# the level in shift mode with its resets on reset_n and every other input at 0.
def write_wrapper(netlist_text, first, count, out):
    module = MODULE.search(netlist_text)
    if not module:
        fail("no module in the netlist")
    ports = {name: (direction, int(msb) if msb else None) for direction, msb, lsb, name in PORT.findall(netlist_text)}
    for name in ("scan_clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"the netlist's module {module.group(1)} has no port {name}")
    width = (ports["scan_in"][1] or 0) + 1
    if first + count > width:
        fail(f"chains {first} to {first + count - 1} do not fit scan_in[{width - 1}:0]")
    scan_in = []
    if first + count < width:
        scan_in.append(f"{width - first - count}'d0")
    scan_in.append("scan_in")
    if first > 0:
        scan_in.append(f"{first}'d0")
    connections = []
    for name, (direction, msb) in ports.items():
        if name in ("scan_clk", "scan_en", "scan_mode"):
            connections.append(f"    .{name} ({name})")
        elif name == "scan_in":
            connections.append(f"    .scan_in ({{{', '.join(scan_in)}}})")
        elif name == "scan_out":
            connections.append("    .scan_out (level_scan_out)")
        elif direction == "input" and RESET.fullmatch(name):
            connections.append(f"    .{name} ({'reset_n' if msb is None else f'{{{msb + 1}{{reset_n}}}}'})")
        elif direction == "input":
            connections.append(f"    .{name} ('0)")
        else:
            connections.append(f"    .{name} ()")
    wrapper = out / "scan_dut.sv"
    wrapper.write_text(
        "module scan_dut (\n  input logic scan_clk,\n  input logic scan_en,\n  input logic scan_mode,\n"
        f"  input logic reset_n,\n  input logic [{count - 1}:0] scan_in,\n  output logic [{count - 1}:0] scan_out\n);\n\n"
        f"  logic [{width - 1}:0] level_scan_out;\n\n"
        f"  {module.group(1)} u_level (\n" + ",\n".join(connections) + "\n  );\n\n"
        f"  assign scan_out = level_scan_out[{first + count - 1}:{first}];\n\nendmodule\n")
    return wrapper


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="the stitching report")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--libs", required=True, nargs="+", help="Liberty of the cells")
    parser.add_argument("--stub-libs", default=[], nargs="*",
                        help="Liberty of blocks and macros, simulated with every output at 0")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    for path in [args.netlist, args.chains, *map(Path, args.libs), *map(Path, args.stub_libs)]:
        if not path.is_file():
            fail(f"missing input {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    models, modelled = write_models(args.libs, args.out)

    # Fillers and taps have no function and no pins, so they get empty modules.
    netlist_text = args.netlist.read_text()
    masters, loads, outputs = read_netlist(args.netlist)
    missing = sorted(set(masters.values()) - modelled - {"ICGx2_ASAP7_75t_L"})
    physical = [master for master in missing if re.match(r"(FILLER|TAPCELL|DECAP)", master)]
    blocks = sorted(set(missing) - set(physical))
    if blocks and not args.stub_libs:
        fail(f"no model for {', '.join(blocks)}")
    sources = [str(models)]
    if blocks:
        print(f"scan-sim: stubs with outputs at 0 for {', '.join(blocks)}")
        sources.append(str(write_stubs(args.stub_libs, blocks, args.out)))
    physical_cells = args.out / "physical_cells.v"
    physical_cells.write_text("".join(f"module {master};\nendmodule\n" for master in physical))

    reported, reported_latches = read_report(args.chains)
    first = min(reported, default=0)
    if not reported or sorted(reported) != list(range(first, first + len(reported))):
        fail(f"chains in {args.chains} are not numbered without gaps")
    plusargs = [f"+chains={len(reported)}", f"+first={first}"]
    problems = 0
    print(f"{'chain':>5} {'report':>7} {'traced':>7} {'latches':>8} {'traced':>7} {'inverted':>9}")
    for position, index in enumerate(sorted(reported)):
        flops, invert, latches, problem = trace_chain(index, masters, loads, outputs)
        print(f"{index:>5} {reported[index]:>7} {flops:>7} {reported_latches[index]:>8} {latches:>7} {invert:>9}"
              + (f"  {problem}" if problem else ""))
        # A chain that does not trace is still simulated, with the polarity of its flops alone.
        if problem or flops != reported[index] or latches != reported_latches[index]:
            problems += 1
            invert = reported[index] % 2
        plusargs += [f"+length{position}={reported[index]}", f"+invert{position}={invert}"]

    # simulation
    wrapper = write_wrapper(netlist_text, first, len(reported), args.out)
    sources += [str(physical_cells), str(ROOT / "tb/models/ICGx2_ASAP7_75t_L.sv"),
                str(args.netlist.resolve()), str(wrapper), str(ROOT / "tb/scan_shift_tb.sv")]
    log = args.out / "scan_sim.log"
    status = run(["poppy", "sim", *sources, "--top", "scan_shift_tb", f"-GCHAINS={len(reported)}", "-nospecify",
                  "--timescale", "1ns/1ps", "--threads", args.threads, "--cache", str(args.out / "cache"),
                  *plusargs], log)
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
