#!/usr/bin/env python3
"""Word widths: the integer data path against the same algorithm in floating point."""

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eq_model import TRUNCATING  # noqa: E402
from gen_cases import REGISTERS  # noqa: E402
from measure import align, decide_y, residual_echo_output_db, slicer_snr_db, simulate  # noqa: E402


def run(job):
    phase, exact, taps, rounding, mu_canc, symbols = job
    channel = dict(theta=0.6, phi=0.9, common=0.3, phase=phase)
    registers = dict(REGISTERS, mu_canc=mu_canc)
    model, result, chan, sent, _, _ = simulate(channel, symbols, 51, taps, registers, exact=exact,
                                               rounding=rounding)
    y = result["y"]
    tail = slice(symbols - 4000, symbols)
    snr = slicer_snr_db(y[tail], 4000)[0]
    errors = [align(decide_y(y[:, o]), sent, tail)[0] for o in range(2)]
    saturated = {}
    if exact:
        x = result["x"]
        e = result["e"]
        saturated = {
            "x": float(np.mean((x == 127) | (x == -128))),
            "y": float(np.mean((y == 511) | (y == -512))),
            "e": float(np.mean((e == 127) | (e == -128))),
            "h_reg": int(np.count_nonzero(np.abs(model.h_reg) >= 131071)),
            "c_reg": int(np.count_nonzero(np.abs(model.c_reg) >= 32767)),
        }
    echo = residual_echo_output_db(model.h_reg, model.c_reg, chan.echo, offset=model.offset)
    return phase, exact, snr, errors, saturated, echo


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=7)
    parser.add_argument("--truncate", action="store_true",
                        help="floor of the canceller step and the echo estimate instead of rounding")
    parser.add_argument("--mu-canc", type=int, default=REGISTERS["mu_canc"])
    parser.add_argument("--symbols", type=int, default=20000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bound", type=float, default=1.0, help="largest loss in dB")
    args = parser.parse_args()

    rounding = TRUNCATING if args.truncate else None
    jobs = [(phase, exact, args.taps, rounding, args.mu_canc, args.symbols)
            for phase in (0.0, 0.25, 0.75) for exact in (True, False)]
    rows = {}
    with Pool(args.jobs) as pool:
        for phase, exact, snr, errors, saturated, echo in pool.imap(run, jobs):
            rows[(phase, exact)] = (snr, errors, saturated, echo)

    print("phase  SNR integer dB  SNR float dB  loss dB  errors integer  errors float  "
          "echo integer, float dB  saturated x, y, e, h_reg, c_reg")
    worst = -1e9
    for phase in sorted({key[0] for key in rows}):
        snr_i, err_i, sat, echo_i = rows[(phase, True)]
        snr_f, err_f, _, echo_f = rows[(phase, False)]
        loss = float(np.max(snr_f - snr_i))
        worst = max(worst, loss)
        print("%5.2f  %7.1f %5.1f  %6.1f %5.1f  %7.2f  %14s  %12s  %12.1f %6.1f  %.1e, %.1e, %.1e, %d, %d"
              % (phase, snr_i[0], snr_i[1], snr_f[0], snr_f[1], loss, err_i, err_f, echo_i, echo_f,
                 sat["x"], sat["y"], sat["e"], sat["h_reg"], sat["c_reg"]))
    print("largest loss %.2f dB (bound %.1f dB)" % (worst, args.bound))
    print("FAIL" if worst > args.bound else "PASS")
    return 1 if worst > args.bound else 0


if __name__ == "__main__":
    sys.exit(main())
