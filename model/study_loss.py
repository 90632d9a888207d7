#!/usr/bin/env python3
"""Implementation loss by quantization point: each point in turn made ideal in the integer model."""

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eq_model import POINTS, TRUNCATING  # noqa: E402
from gen_cases import REGISTERS  # noqa: E402
from measure import residual_echo_output_db, simulate, slicer_snr_db  # noqa: E402

SYMBOLS = 20000
PHASES = (0.0, 0.25, 0.75)


def run(job):
    name, phase, taps, seed, model_args = job
    channel = dict(theta=0.6, phi=0.9, common=0.3, phase=phase)
    model, result, chan, _, _, _ = simulate(channel, SYMBOLS, seed, taps, REGISTERS, **model_args)
    tail = slice(SYMBOLS - 4000, SYMBOLS)
    at_y = slicer_snr_db(result["y"][tail], 4000)[0]
    at_soft = slicer_snr_db(4 * result["soft"][tail], 4000)[0]
    echo = residual_echo_output_db(model.h_reg, model.c_reg, chan.echo, offset=model.offset)
    return name, phase, at_y, at_soft, echo


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--seed", type=int, default=51)
    parser.add_argument("--truncate", action="store_true",
                        help="start from floors of the canceller step and the echo estimate instead of the design")
    parser.add_argument("--bound", type=float, default=1.0, help="largest loss in dB")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # rows: the integer model, each point made ideal on top of it, and the other rounding
    base = dict(rounding=TRUNCATING) if args.truncate else {}
    rows = {"integer": base}
    for point in POINTS:
        if point != "soft":
            rows["ideal " + point] = dict(base, ideal=(point,))
    if args.truncate:
        rows["unbiased rounding"] = {}
    rows["floating point"] = dict(exact=False)

    jobs = [(name, phase, args.taps, args.seed, model_args)
            for phase in PHASES for name, model_args in rows.items()]
    snr = {}
    echo = {}
    with Pool(args.jobs) as pool:
        for name, phase, at_y, at_soft, echo_db in pool.imap_unordered(run, jobs):
            snr[(name, phase)] = at_y
            echo[(name, phase)] = echo_db
            if name == "integer":
                snr[("soft output", phase)] = at_soft

    # loss of the worse output at each phase
    print("TAPS = %d, %s" % (args.taps, "truncating" if args.truncate else "data path page"))
    print("%-24s" % "point" + "".join("  %5.3f" % phase for phase in PHASES) + "  worst dB"
          + "  residual echo dB at each phase")
    names = ["integer", "soft output"] + [name for name in rows if name != "integer"]
    loss = {}
    for name in names:
        loss[name] = [float(np.max(snr[("floating point", phase)] - snr[(name, phase)])) for phase in PHASES]
        line = "%-24s" % name + "".join("  %5.2f" % value for value in loss[name]) + "  %8.2f" % max(loss[name])
        if name != "soft output":
            line += "  " + " ".join("%6.1f" % echo[(name, phase)] for phase in PHASES)
        print(line)
    print("reference SNR, outputs 1 and 2:"
          + "".join("  %.1f, %.1f" % tuple(snr[("floating point", phase)]) for phase in PHASES))

    worst = max(loss["integer"])
    print("largest loss %.2f dB (bound %.1f dB)" % (worst, args.bound))
    print("FAIL" if worst > args.bound else "PASS")
    return 1 if worst > args.bound else 0


if __name__ == "__main__":
    sys.exit(main())
