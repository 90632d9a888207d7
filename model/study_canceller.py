#!/usr/bin/env python3
"""Canceller error while output 2 is slaved: phase-B tap per output against one shared choice."""

import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eq_model import TRUNCATING  # noqa: E402
from gen_cases import REGISTERS  # noqa: E402
from measure import residual_echo_by_input_db, simulate  # noqa: E402

SYMBOLS = 12000


def run(job):
    phase, phase_b, taps, rounding = job
    # output 2 stays slaved for the whole run
    registers = dict(REGISTERS, release=65535, dd_start=65535)
    channel = dict(theta=0.6, phi=0.9, common=0.0, phase=phase)
    model, _, chan, _, _, _ = simulate(channel, SYMBOLS, 41, taps, registers, phase_b=phase_b,
                                       rounding=rounding)
    js = {(entry[3], entry[4]) for entry in model.update_log[-200:]}
    return phase, phase_b, residual_echo_by_input_db(model.h_reg, model.c_reg, chan.echo, model.offset), sorted(js)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=7)
    parser.add_argument("--truncate", action="store_true",
                        help="floor of the canceller step and the echo estimate instead of rounding")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bound", type=float, default=-20.0)
    args = parser.parse_args()

    rounding = TRUNCATING if args.truncate else None
    jobs = [(phase, choice, args.taps, rounding) for phase in (0.0, 0.25, 0.5, 0.75)
            for choice in ("per_output", "shared")]
    print("phase  phase-B choice  residual echo X dB  residual echo Y dB  (j1, j2) in the last 200 updates")
    misses = 0
    with Pool(args.jobs) as pool:
        for phase, choice, echo, js in pool.imap(run, jobs):
            if choice == "per_output":
                misses += max(echo) > args.bound
            print("%5.2f  %-14s  %18.1f  %18.1f  %s" % (phase, choice, echo[0], echo[1], js), flush=True)
    print("per-output choice above %.1f dB at %d of 4 phases" % (args.bound, misses))
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
