#!/usr/bin/env python3
"""Compare eq_model with a plain scalar rewrite of the data path page on short runs."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel  # noqa: E402
from eq_model import EqChannel, split_adc  # noqa: E402
from gen_cases import paired  # noqa: E402

LEVEL = {0: -3, 1: -1, 2: 1, 3: 3}


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def neg(value, bits):
    return min(-value, (1 << (bits - 1)) - 1)


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a, bits):
    return (a[0], neg(a[1], bits))


def shr(a, bits):
    return (a[0] >> bits, a[1] >> bits)


def round_even(value, bits):
    if bits == 0:
        return value
    floor = value >> bits
    dropped = value - (floor << bits)
    half = 1 << (bits - 1)
    return floor + (1 if dropped > half or (dropped == half and floor % 2 == 1) else 0)


def shr_even(a, bits):
    return (round_even(a[0], bits), round_even(a[1], bits))


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


class Scalar:
    def __init__(self, taps, registers, trial):
        self.taps = taps
        self.c = taps // 2
        self.reg = registers
        self.trial = trial
        self.h = self.start()
        self.cr = [[[(0, 0)] * 12 for _ in range(2)] for _ in range(2)]
        self.offset = 0
        self.cost = [0, 0]
        self.switched = False
        self.switched_back = False
        self.kept = None
        self.changes = 0
        self.bounded = 0
        self.moves = 0
        self.tracking = False

    def start(self):
        h = [[[(0, 0)] * self.taps for _ in range(2)] for _ in range(2)]
        h[0][0][self.c] = (65536, 0)
        h[1][1][self.c] = (65536, 0)
        return h

    def energy(self, o, k):
        total = 0
        for r in range(2):
            a = (self.h[o][r][k][0] >> 6 >> 4, self.h[o][r][k][1] >> 6 >> 4)
            total += a[0] ** 2 + a[1] ** 2
        return total

    def run(self, adc, window, chan_on_from=None, pauses=()):
        count = len(adc)
        samples = split_adc(adc)
        reg = self.reg

        def chan_on(cycle):
            for clear, start in pauses:
                if clear <= cycle < start:
                    return False
            return bool(reg["chan_on"]) if chan_on_from is None else cycle >= chan_on_from

        # oldest sample on grid 1, 2t + 1 - TAPS, is taken in cycle t + 1 - TAPS // 2
        def fresh(t):
            return all(chan_on(c) for c in range(t + 1 - self.taps // 2, t + 8))

        def s(p, u):
            if u < 0 or u >= count or window[u] < 0 or not (window[u] >> 8) & 1 or not reg["canc_on"]:
                return (0, 0)
            code = window[u] & 255
            return (LEVEL[(code >> (4 * p)) & 3], LEVEL[(code >> (4 * p + 2)) & 3])

        x = {}
        soft = []
        pending = []
        jobs = []
        k_count = 0
        dropped_to = -1
        for n in range(-1, count + 18):

            # updates visible at n
            for update in [u for u in pending if u[0] == n]:
                self.apply(update)
            pending = [u for u in pending if u[0] != n]

            t = n + 1
            if 0 <= t < count:
                for ph in range(2):
                    q = 2 * t + ph
                    for r in range(2):
                        acc = (0, 0)
                        for p in range(2):
                            for k in range(6):
                                cm = shr(self.cr[r][p][2 * k + ph], 6)
                                acc = add(acc, mul(cm, s(p, t - k)))
                        echo = shr(add(acc, (32, 32)), 6)
                        raw = (int(samples[r, q, 0]), int(samples[r, q, 1]))
                        x[(r, q)] = csat((2 * raw[0] - echo[0], 2 * raw[1] - echo[1]), 8)

            t = n - 2
            if 0 <= t < count:
                y = []
                offset = self.offset
                for o in range(2):
                    acc = (0, 0)
                    for r in range(2):
                        for k in range(self.taps):
                            hm = shr(self.h[o][r][k], 6)
                            acc = add(acc, mul(hm, x.get((r, 2 * t + 1 - offset - k), (0, 0))))
                    y.append(csat(shr(acc, 8), 10))
                if fresh(t):
                    soft.append([[sat((v + 2) >> 2, 6) for v in yo] for yo in y])
                else:
                    soft.append([[0, 0], [0, 0]])
                if t % 4 == 0 and reg["adapt_on"] and fresh(t):
                    if k_count < reg["release"] + 3 * self.trial:
                        mode = 0
                    elif k_count < reg["dd_start"] + 3 * self.trial:
                        mode = 1
                    else:
                        mode = 2
                    k_count += 1
                    e = []
                    for yo in y:
                        comp = []
                        for v in yo:
                            if mode == 2:
                                d = 96 if v >= 64 else 32 if v >= 0 else -32 if v >= -64 else -96
                                comp.append(sat(v - d, 8))
                            else:
                                comp.append(sat((v * (v * v - reg["r_mma"])) >> 13, 8))
                        e.append(tuple(comp))
                    index = k_count - 1
                    half = self.trial // 2
                    if half <= index % self.trial and self.trial <= index < 3 * self.trial:
                        self.cost[index // self.trial - 1] += e[0][0] ** 2 + e[0][1] ** 2
                    change = None
                    if index == self.trial - 1:
                        self.switched = True
                        change = "switch"
                    elif index == 2 * self.trial - 1 and self.switched and self.offset:
                        self.switched_back = True
                        change = "switch"
                    elif index == 3 * self.trial - 1 and self.switched_back and not self.offset \
                            and self.cost[0] < self.cost[1]:
                        change = "restore"
                    jobs.append((t + 8, t, e, mode, offset, change))

            for job in [j for j in jobs if j[0] == n]:
                if job[1] > dropped_to:
                    if job[5]:
                        dropped_to = job[1] + 12
                    pending.append(self.prepare(*job[1:], x, s))
            jobs = [j for j in jobs if j[0] != n]
        return np.array(soft)

    def prepare(self, t, e, mode, offset, change, x, s):
        c = self.c
        reg = self.reg
        mu = reg["mu_dd"] if mode == 2 else reg["mu_mma"]
        d = [[[shr(mul(e[o], conj(x.get((r, 2 * t + 1 - offset - k), (0, 0)), 8)), mu)
               for k in range(self.taps)] for r in range(2)] for o in range(2)]

        point = self.delay_point(0)
        move = 0
        if self.taps >= 4:
            energies = [self.energy(0, k) for k in range(self.taps)]
            main = energies.index(max(energies))
            bounded = min(max(point, main + 1), main + self.taps - 2)
            self.bounded += mode == 0 and bounded != point
            point = bounded
            if mode == 2 and not self.tracking:
                self.tracking = True
                difference = self.delay_point(1) - self.delay_point(0)
                move = 2 if difference >= 3 else -2 if difference <= -3 else 0
        j = [c + 1 if self.energy(o, c + 1) >= self.energy(o, c - 1) else c - 1 for o in range(2)]

        muc = reg["mu_canc"]
        q_a = 2 * t + 1 - offset - c
        ph_a = q_a % 2
        dc = [[[(0, 0)] * 12 for _ in range(2)] for _ in range(2)]
        for r in range(2):
            acc = (0, 0)
            for o in range(2):
                acc = add(acc, mul(conj(shr(self.h[o][r][c], 6), 12), e[o]))
            e_a = csat(shr(acc, 10), 8)
            e_b = [csat(shr(mul(conj(shr(self.h[o][r][j[o]], 6), 12), e[o]), 10), 8) for o in range(2)]
            for p in range(2):
                for k in range(6):
                    dc[r][p][2 * k + ph_a] = shr_even(mul(e_a, conj(s(p, (q_a >> 1) - k), 3)), muc)
                    acc_b = (0, 0)
                    for o in range(2):
                        u_b = (2 * t + 1 - offset - j[o]) >> 1
                        acc_b = add(acc_b, mul(e_b[o], conj(s(p, u_b - k), 3)))
                    dc[r][p][2 * k + 1 - ph_a] = shr_even(acc_b, muc)
        return (t + 17, d, mode, point, dc, change, move)

    def delay_point(self, o):
        num = 0
        den = 0
        for r in range(2):
            a = [(self.h[o][r][k][0] >> 10, self.h[o][r][k][1] >> 10) for k in range(self.taps)]
            gain = (sum(v[0] for v in a), sum(v[1] for v in a))
            moment = (sum(k * v[0] for k, v in enumerate(a)), sum(k * v[1] for k, v in enumerate(a)))
            num += moment[0] * gain[0] + moment[1] * gain[1]
            den += gain[0] ** 2 + gain[1] ** 2
        if den <= 0:
            return 2 * self.c
        return sum(1 for v in range(1, 2 * self.taps - 1) if 4 * num >= (2 * v - 1) * den)

    def apply(self, update):
        _, d, mode, point, dc, change, move = update
        for r in range(2):
            for k in range(self.taps):
                old = self.h[0][r][k]
                self.h[0][r][k] = csat((old[0] - d[0][r][k][0], old[1] - d[0][r][k][1]), 18)
        for r in range(2):
            for k in range(self.taps):
                if mode == 0:
                    src = point - k
                    if 0 <= src < self.taps:
                        if r == 1:
                            self.h[1][1][k] = conj(self.h[0][0][src], 18)
                        else:
                            value = self.h[0][1][src]
                            self.h[1][0][k] = (neg(value[0], 18), value[1])
                    else:
                        self.h[1][r][k] = (0, 0)
                else:
                    old = self.h[1][r][k]
                    self.h[1][r][k] = csat((old[0] - d[1][r][k][0], old[1] - d[1][r][k][1]), 18)
        if move:
            self.moves += 1
            for r in range(2):
                row = self.h[1][r]
                self.h[1][r] = [row[k + move] if 0 <= k + move < self.taps else (0, 0)
                                for k in range(self.taps)]
        for r in range(2):
            for p in range(2):
                for k in range(12):
                    self.cr[r][p][k] = csat(add(self.cr[r][p][k], dc[r][p][k]), 16)
        if change == "switch":
            self.kept = [list(row) for row in self.h[0]]
            self.h = self.start()
            self.h[0] = [list(row) for row in self.kept]
        elif change == "restore":
            self.h = self.start()
            self.h[0] = self.kept
        if change:
            self.offset ^= 1
            self.changes += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symbols", type=int, default=1600)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one soft bit of the model output, to see the check fail")
    args = parser.parse_args()

    base = dict(chan_on=1, canc_on=1, adapt_on=1, mu_mma=2, mu_dd=3, r_mma=8397, release=120, dd_start=260)

    # A short grid search, so that both grid changes fall inside the run
    trial = 32
    failures = 0
    # The fifth run holds chan_on clear for its first 301 cycles. The last two
    # clear it twice, the second time up to the cycle in which the sample line
    # takes the oldest sample of candidate 1,000. The two after them start
    # tracking 40 updates after release, with output 2 a symbol after and
    # before output 1, so that row 2 moves.
    runs = ((7, 0.3, 1, 0, None, (), {}), (8, 0.6, 2, 2, None, (), {}), (3, 0.1, 3, 2, None, (), {}),
            (4, 0.9, 4, 1, None, (), {}), (3, 0.5, 5, 2, 301, (), {}),
            (8, 0.6, 2, 2, None, ((560, 583), (968, 997)), {}),
            (3, 0.6, 2, 2, None, ((560, 583), (968, 1000)), {}),
            (8, 0.8, 9, 2, None, (), dict(dd_start=160)), (8, 0.5, 8, 2, None, (), dict(dd_start=160)))
    for taps, phase, seed, mu_canc, chan_on_from, gaps, changes in runs:
        registers = dict(base, mu_canc=mu_canc, **changes)
        rng = np.random.default_rng(seed)
        stream = rng.integers(0, 512, size=args.symbols, dtype=np.int64)
        entries = paired(stream, args.symbols, 5)
        channel = Channel(seed=seed, phase=phase, echo_db=-6.0, snr_db=18.0, gain=1.1)
        adc, _ = channel.generate(args.symbols, entries)
        fast_model = EqChannel(taps, registers, grid_trial=trial)
        fast = fast_model.run(adc, entries, chan_on_from=chan_on_from, pauses=gaps)["soft"].astype(np.int64)
        if args.corrupt:
            fast[args.symbols // 2, 1, 0] ^= 1
        scalar = Scalar(taps, registers, trial)
        slow = scalar.run(adc, entries, chan_on_from, gaps)
        mismatch = np.nonzero(np.any(fast != slow, axis=(1, 2)))[0]
        status = "ok" if len(mismatch) == 0 else "MISMATCH from symbol %d" % mismatch[0]
        failures += len(mismatch) > 0
        held = "" if chan_on_from is None else ", chan_on from cycle %d" % chan_on_from
        held += "".join(", chan_on clear in cycles %d to %d" % (clear, start - 1) for clear, start in gaps)
        print("TAPS=%d phase %.1f MU_CANC=%d%s: %d symbols, %d grid changes, %d bounded reflections, "
              "%d row 2 moves, %s" % (taps, phase, mu_canc, held, args.symbols, scalar.changes,
                                      scalar.bounded, scalar.moves, status))
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
