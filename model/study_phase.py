#!/usr/bin/env python3
"""ADC phase sweep over one symbol: residual echo, output alignment and error rate."""

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel  # noqa: E402
from eq_model import TRUNCATING, EqChannel  # noqa: E402
from gen_cases import REGISTERS, paired  # noqa: E402
from measure import align, decide_soft, residual_echo_output_db  # noqa: E402

SYMBOLS = 26144
LAG = 8


def run(job):
    phase, reflection, phase_b, taps, seed, rounding, exact, search, counts, rotation = job
    rng = np.random.default_rng(seed)
    stream = rng.integers(0, 256, size=SYMBOLS, dtype=np.int64) | 256
    entries = paired(stream, SYMBOLS, LAG)
    channel = Channel(seed=seed, phase=phase, **rotation)
    adc, sent = channel.generate(SYMBOLS, entries)
    registers = dict(REGISTERS, **counts)
    model = EqChannel(taps, registers, exact=exact, reflection=reflection, phase_b=phase_b,
                      rounding=rounding, grid_search=search)
    result = model.run(adc, entries)

    decisions = decide_soft(result["soft"])
    window = slice(SYMBOLS - 4000, SYMBOLS)
    found = [align(decisions[:, o], sent, window) for o in range(2)]
    energy = model.row_energy(model.hm())
    released = [entry for entry in model.update_log if entry[1] == 0][-1]
    return {
        "phase": phase,
        "main": int(np.argmax(energy[0])),
        "slaved_s": released[2],
        "j": model.update_log[-1][3:],
        "grid": model.offset,
        "move": model.move_log[0][1] if model.move_log else 0,
        "found": found,
        "echo_db": residual_echo_output_db(model.h_reg, model.c_reg, channel.echo, offset=model.offset),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--steps", type=int, default=32)
    parser.add_argument("--taps", type=int, default=7)
    parser.add_argument("--reflection", default="delay", choices=("energy", "centre", "delay"))
    parser.add_argument("--phase-b", default="per_output", choices=("per_output", "shared"))
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--truncate", action="store_true",
                        help="floor of the canceller step and the echo estimate instead of rounding")
    parser.add_argument("--float", action="store_true", help="the floating-point model")
    parser.add_argument("--release", type=int, default=REGISTERS["release"])
    parser.add_argument("--dd-start", type=int, default=REGISTERS["dd_start"])
    parser.add_argument("--no-grid-search", action="store_true",
                        help="keep the butterfly on the first sample grid, as before the search")
    parser.add_argument("--theta", type=float, default=0.6, help="polarization rotation in rad")
    parser.add_argument("--phi", type=float, default=0.9, help="retardation in rad")
    parser.add_argument("--common", type=float, default=0.3, help="common phase in rad")
    parser.add_argument("--bound", type=float, default=-30.0,
                        help="residual echo bound in dB against the far-end signal")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    rounding = TRUNCATING if args.truncate else None
    counts = {"release": args.release, "dd_start": args.dd_start}
    rotation = {"theta": args.theta, "phi": args.phi, "common": args.common}
    jobs = [(k / args.steps, args.reflection, args.phase_b, args.taps, args.seed, rounding, not args.float,
             not args.no_grid_search, counts, rotation) for k in range(args.steps)]
    print("phase   grid  main   S   j1 j2  move  out1 (p,d,k,errors)  out2 (p,d,k,errors)  same  echo dB")
    worst = -1e9
    misaligned = 0
    failed = 0
    with Pool(args.jobs) as pool:
        for row in pool.imap(run, jobs):
            (e1, p1, d1, k1), (e2, p2, d2, k2) = row["found"]
            same = p1 != p2 and d1 == d2
            misaligned += not same
            failed += max(e1, e2) > 40
            worst = max(worst, row["echo_db"])
            print("%5.3f  %4d  %4d  %3d  %3d %2d  %4d  %d,%d,%d,%-5d            %d,%d,%d,%-5d            %-4s  %6.1f"
                  % (row["phase"], row["grid"], row["main"], row["slaved_s"], row["j"][0],
                     row["j"][1], row["move"], p1, d1, k1, e1, p2, d2, k2, e2, "yes" if same else "no",
                     row["echo_db"]), flush=True)
    print("worst residual echo %.1f dB (bound %.1f dB), outputs not aligned at %d of %d phases, "
          "more than 1%% symbol errors at %d" % (worst, args.bound, misaligned, len(jobs), failed))
    if worst > args.bound or misaligned or failed:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
