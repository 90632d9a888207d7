#!/usr/bin/env python3
"""Pure polarization rotation: acquisition with output 2 slaved, and release."""

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eq_model import TRUNCATING  # noqa: E402
from gen_cases import REGISTERS  # noqa: E402
from measure import align, decide_soft, error_rate_by_block, simulate  # noqa: E402

SYMBOLS = 16000


def run(job):
    taps, theta, phi, common, seed, rounding = job
    channel = dict(theta=theta, phi=phi, common=common, phase=0.0, isi=(1.0,),
                   echo_db=None, snr_db=30.0)
    model, result, _, sent, _, _ = simulate(channel, SYMBOLS, seed, taps, REGISTERS, rounding=rounding)
    decisions = decide_soft(result["soft"])
    release = 4 * REGISTERS["release"]
    tail = slice(SYMBOLS - 4000, SYMBOLS)
    found = [align(decisions[:, o], sent, tail) for o in range(2)]
    (_, p1, d1, k1), (_, p2, d2, k2) = found

    # output 2 during the second half of acquisition, against its final mapping
    slaved = error_rate_by_block(decisions[:, 1], sent, p2, d2, k2, release // 2)[1]
    after = error_rate_by_block(decisions[:, 1], sent, p2, d2, k2, 1000)
    first_free = after[release // 1000:release // 1000 + 2].max()
    return dict(taps=taps, theta=theta, phi=phi, common=common, slaved=slaved,
                first_free=first_free, found=found, singular=(p1 == p2) or (d1 != d2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, nargs="+", default=[7, 8])
    parser.add_argument("--truncate", action="store_true",
                        help="floor of the canceller step and the echo estimate instead of rounding")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    rounding = TRUNCATING if args.truncate else None
    jobs = []
    for taps in args.taps:
        for theta in (0.0, np.pi / 8, np.pi / 4, 3 * np.pi / 8, 0.49 * np.pi):
            jobs.append((taps, theta, 0.7, 0.0, 31, rounding))
        for common in (0.2, 0.39):
            jobs.append((taps, np.pi / 4, 0.7, common, 31, rounding))

    print("TAPS  theta  phi  common  out2 SER slaved  out2 SER after release  out1 (p,d,k,err)  out2 (p,d,k,err)  singular")
    singular = 0
    with Pool(args.jobs) as pool:
        for row in pool.imap(run, jobs):
            singular += row["singular"]
            (e1, p1, d1, k1), (e2, p2, d2, k2) = row["found"]
            print("%4d  %5.3f  %3.1f  %6.2f  %15.4f  %22.4f  %d,%d,%d,%-8d  %d,%d,%d,%-8d  %s"
                  % (row["taps"], row["theta"], row["phi"], row["common"], row["slaved"],
                     row["first_free"], p1, d1, k1, e1, p2, d2, k2, e2,
                     "yes" if row["singular"] else "no"), flush=True)
    print("singular or misaligned outputs in %d of %d runs" % (singular, len(jobs)))
    print("FAIL" if singular else "PASS")
    return 1 if singular else 0


if __name__ == "__main__":
    sys.exit(main())
