#!/usr/bin/env python3
"""Rotation sweep of the sample grid search: polarization, alignment and errors per channel."""

import argparse
import itertools
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel  # noqa: E402
from eq_model import EqChannel  # noqa: E402
from gen_cases import REGISTERS, paired  # noqa: E402
from measure import align, decide_soft  # noqa: E402

LAG = 8
SEED = 21
PHASES = (0.0, 0.125, 0.9375)
THETAS = (0.7854, 0.7, 0.87)
PHIS = (0.0, 0.9)
COMMONS = (0.0, 0.3)


def run(job):
    phase, theta, phi, common, taps, symbols, search = job
    rng = np.random.default_rng(SEED)
    stream = rng.integers(0, 256, size=symbols, dtype=np.int64) | 256
    entries = paired(stream, symbols, LAG)
    channel = Channel(seed=SEED, theta=theta, phi=phi, common=common, phase=phase)
    adc, sent = channel.generate(symbols, entries)
    model = EqChannel(taps, dict(REGISTERS), grid_search=search)
    result = model.run(adc, entries)

    decisions = decide_soft(result["soft"])
    window = slice(symbols - 4000, symbols)
    found = [align(decisions[:, o], sent, window) for o in range(2)]
    return job, model.offset, model.cost, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--symbols", type=int, default=26144)
    parser.add_argument("--no-grid-search", action="store_true",
                        help="keep the butterfly on the first sample grid")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = [(phase, theta, phi, common, args.taps, args.symbols, not args.no_grid_search)
            for phase, theta, phi, common in itertools.product(PHASES, THETAS, PHIS, COMMONS)]
    print("phase   theta  phi  common  grid  P[0]     P[1]     out1 (p,d,k,errors)  out2 (p,d,k,errors)  result")
    counts = {"same polarization": 0, "misaligned": 0, "over 1%": 0}
    with Pool(args.jobs) as pool:
        for job, grid, cost, found in pool.imap(run, jobs):
            (e1, p1, d1, k1), (e2, p2, d2, k2) = found
            if p1 == p2:
                result = "same polarization"
            elif d1 != d2:
                result = "misaligned"
            elif max(e1, e2) > 40:
                result = "over 1%"
            else:
                result = "ok"
            if result != "ok":
                counts[result] += 1
            print("%6.4f  %5.3f  %3.1f  %6.1f  %4d  %-7d  %-7d  %d,%d,%d,%-5d            %d,%d,%d,%-5d            %s"
                  % (job[0], job[1], job[2], job[3], grid, cost[0], cost[1],
                     p1, d1, k1, e1, p2, d2, k2, e2, result), flush=True)
    failed = sum(counts.values())
    print("%d of %d channels fail: %s" % (failed, len(jobs), ", ".join(
        "%d %s" % (count, name) for name, count in counts.items())))
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
