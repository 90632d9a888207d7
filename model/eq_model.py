"""Bit-accurate, cycle-accurate model of eq_channel.

The model runs one clk_rx cycle per step and keeps the tap registers exactly as
the RTL writes them, so every read of a tap set sees the registers as they are
in the cycle that the data path page names. With ``exact=False`` the same
algorithm runs in floating point without rounding or saturation, which serves
as the reference for the word-width study.
"""

import numpy as np

LEVELS = (-3, -1, 1, 3)

SLAVED = 0
FREE = 1
TRACKING = 2

DEFAULT_REGISTERS = {
    "chan_on": 1,
    "canc_on": 1,
    "adapt_on": 1,
    "mu_mma": 3,
    "mu_dd": 4,
    "mu_canc": 2,
    "r_mma": 8397,
    "release": 1024,
    "dd_start": 3072,
}

CANC_TAPS = 12
CANC_SPAN = CANC_TAPS // 2

# pipeline offsets in clk_rx cycles from the cycle of the input register
CANC_READ = -1
FIR_READ = 2
MAP_READ = 8
UPDATE_VISIBLE = 17
SOFT_OUT = 8

# A candidate and a soft symbol need chan_on in every cycle from the one in
# which the sample line takes their oldest sample (t + 1 - TAPS // 2 on grid 1,
# used on both grids) to the error stage t + 7.
ERROR_STAGE = 7

# sample grid search: updates per trial, and candidates not written after a change
GRID_TRIAL = 512
GRID_TRIALS = 3
GRID_DROP = 3

# output alignment from TAPS 4 on: shortest filter, and the difference of the
# two rows' delay points at which row 2 moves by one symbol as tracking starts
ALIGN_TAPS = 4
MOVE_POINTS = 3


def symbol_levels(code):
    """Split an 8-bit window symbol into two complex levels, (X, Y)."""
    code = np.asarray(code, dtype=np.int64)
    fields = [(code >> shift) & 3 for shift in (0, 2, 4, 6)]
    level = np.array(LEVELS, dtype=np.int64)
    xi, xq, yi, yq = (level[f] for f in fields)
    return np.stack([np.stack([xi, xq], -1), np.stack([yi, yq], -1)], 0)


def split_adc(words):
    """ADC words (N, 4) as {x_i, x_q, y_i, y_q} to samples (2 r, 2N, 2 iq)."""
    words = np.asarray(words, dtype=np.int64)
    count = words.shape[0]
    samples = np.zeros((2, 2 * count, 2), dtype=np.int64)
    for bus in range(4):
        r, iq = divmod(bus, 2)
        for half in range(2):
            raw = (words[:, bus] >> (6 * half)) & 63
            samples[r, half::2, iq] = raw - ((raw & 32) << 1)
    return samples


# quantization points that a study can make ideal one at a time
POINTS = ("canceller_taps", "echo", "x", "butterfly_taps", "y", "soft", "error", "update",
          "h_reg", "energy", "mapped_error", "canceller_update", "c_reg")

# floor is the data path page's arithmetic shift, the others round to nearest
# with ties up, to even or away from zero
ROUNDING = ("floor", "nearest", "even", "away")

# the design: canceller step to nearest with ties to even, echo estimate to nearest
UNBIASED_ROUNDING = {"canceller_update": "even", "echo": "nearest"}

# both shifts as floors, the arithmetic before the rounding fix, for the loss study
TRUNCATING = {"canceller_update": "floor", "echo": "floor"}


class Arithmetic:
    """Integer operators of the data path page, or their real-valued ideal."""

    def __init__(self, exact, ideal=(), rounding=None):
        rounding = dict(UNBIASED_ROUNDING if rounding is None else rounding)
        unknown = (set(ideal) | set(rounding)) - set(POINTS)
        if unknown:
            raise ValueError("unknown quantization points: %s" % sorted(unknown))
        if set(rounding.values()) - set(ROUNDING):
            raise ValueError("rounding must be one of %s" % (ROUNDING,))
        self.exact = exact
        self.ideal = set(ideal) if exact else set(POINTS)
        self.rounding = rounding
        self.dtype = np.int64 if exact and not self.ideal else np.float64

    def shr(self, value, bits, point=None):
        if point in self.ideal:
            return value / float(1 << bits)
        mode = self.rounding.get(point, "floor")
        if mode == "floor":
            if self.dtype == np.float64:
                return np.floor(value / float(1 << bits))
            return value >> bits

        # every value here is exact in float64, so the rounding is exact too
        scaled = np.asarray(value / float(1 << bits), dtype=np.float64)
        if mode == "nearest":
            out = np.floor(scaled + 0.5)
        elif mode == "even":
            out = np.round(scaled)
        else:
            out = np.sign(scaled) * np.floor(np.abs(scaled) + 0.5)
        return out.astype(self.dtype)

    def sat(self, value, bits, point=None):
        if point in self.ideal:
            return value
        top = (1 << (bits - 1)) - 1
        return np.minimum(np.maximum(value, -top - 1), top)

    def neg(self, value, bits, point=None):
        if point in self.ideal:
            return -value
        return np.minimum(-value, (1 << (bits - 1)) - 1)

    def conj(self, value, bits, point=None):
        return np.stack([value[..., 0], self.neg(value[..., 1], bits, point)], -1)


def cmul(a, b):
    """Complex product of (..., 2) arrays, broadcasting."""
    return np.stack([a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1],
                     a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]], -1)


def real_form(coef):
    """Coefficients (..., 2) to blocks (..., 2, 2) that multiply [I, Q] columns."""
    re, im = coef[..., 0], coef[..., 1]
    return np.stack([np.stack([re, -im], -1), np.stack([im, re], -1)], -2)


class EqChannel:
    def __init__(self, taps=7, registers=None, exact=True, reflection="delay", phase_b="per_output",
                 ideal=(), rounding=None, grid_search=True, grid_trial=GRID_TRIAL):
        if not 3 <= taps <= 8:
            raise ValueError("TAPS must be 3 to 8")
        self.taps = taps
        self.centre = taps // 2
        self.registers = dict(DEFAULT_REGISTERS)
        if registers:
            unknown = set(registers) - set(DEFAULT_REGISTERS)
            if unknown:
                raise ValueError("unknown registers: %s" % sorted(unknown))
            self.registers.update(registers)
        self.math = Arithmetic(exact, ideal, rounding)

        # study variants; the RTL has only the defaults
        if reflection not in ("energy", "centre", "delay"):
            raise ValueError("reflection must be energy, centre or delay")
        if phase_b not in ("per_output", "shared"):
            raise ValueError("phase_b must be per_output or shared")
        self.reflection = reflection
        self.phase_b = phase_b
        self.grid_search = grid_search
        self.grid_trial = grid_trial
        self.reset()

    def start_taps(self):
        h = np.zeros((2, 2, self.taps, 2), dtype=self.math.dtype)
        h[0, 0, self.centre, 0] = 65536
        h[1, 1, self.centre, 0] = 65536
        return h

    def reset(self):
        m = self.math
        self.h_reg = self.start_taps()
        self.c_reg = np.zeros((2, 2, CANC_TAPS, 2), dtype=m.dtype)
        self.update_count = 0
        self.update_log = []
        self.offset = 0
        self.cost = [0, 0]
        self.switched = False
        self.switched_back = False
        self.saved_row = None
        self.drop_until = -1
        self.grid_log = []
        self.tracking = False
        self.move_log = []

    # views and energies

    def hm(self):
        return self.math.shr(self.h_reg, 6, "butterfly_taps")

    def cm(self):
        return self.math.shr(self.c_reg, 6, "canceller_taps")

    def row_energy(self, hm):
        """E[o][k] from a = hm >>> 4, summed over both receive inputs."""
        a = self.math.shr(hm, 4, "energy")
        return (a[..., 0] ** 2 + a[..., 1] ** 2).sum(axis=1)

    def matrices(self):
        """Tap views as real matrices: echo (r, ph, iq) and butterfly (o, iq) rows."""
        cm = self.cm().reshape(2, 2, CANC_SPAN, 2, 2)
        canc = real_form(cm).transpose(0, 3, 4, 1, 2, 5).reshape(8, 4 * CANC_SPAN)
        fir = real_form(self.hm()).transpose(0, 3, 1, 2, 4).reshape(4, 4 * self.taps)
        return canc, fir

    def delay_point(self, row):
        """Twice the DC group delay of a row, rounded, as the reflection point."""
        a = self.math.shr(row, 4, "energy")
        total = a.sum(axis=1)
        moment = (np.arange(self.taps)[None, :, None] * a).sum(axis=1)
        n = (moment * total).sum()
        d = (total * total).sum()
        if d <= 0:
            return 2 * self.centre
        s = np.arange(1, 2 * self.taps - 1)
        return int(np.count_nonzero(4 * n >= (2 * s - 1) * d))

    def bounded_point(self, point, energy_row1):
        """Reflection point that maps output 1's main tap onto an inner tap."""
        if self.taps < ALIGN_TAPS:
            return point
        main = int(np.argmax(energy_row1))
        return min(max(point, main + 1), main + self.taps - 2)

    def row_move(self, hm, mode):
        """Taps by which row 2 moves toward output 1's delay, 0, 2 or -2.

        Only the first tracking update that is written can move row 2.
        """
        if self.taps < ALIGN_TAPS or mode != TRACKING or self.tracking:
            return 0
        self.tracking = True
        difference = self.delay_point(hm[1]) - self.delay_point(hm[0])
        if difference >= MOVE_POINTS:
            return 2
        if difference <= -MOVE_POINTS:
            return -2
        return 0

    def reflection_point(self, energy_row1):
        t = self.taps
        n = (np.arange(t) * energy_row1).sum()
        d = energy_row1.sum()
        if d == 0:
            return 2 * self.centre
        s = np.arange(1, 2 * t - 1)
        return int(np.count_nonzero(4 * n >= (2 * s - 1) * d))

    # slicer and errors

    def decision(self, v):
        return np.where(v >= 64, 96, np.where(v >= 0, 32, np.where(v >= -64, -32, -96)))

    def soft(self, v):
        m = self.math
        if "soft" in m.ideal:
            return v / 4.0
        return m.sat(m.shr(v + 2, 2), 6)

    def error_dd(self, v):
        return self.math.sat(v - self.decision(v), 8, "error")

    def error_mma(self, v, r_mma):
        m = self.math
        return m.sat(m.shr(v * (v * v - r_mma), 13, "error"), 8, "error")

    # run

    def run(self, adc_words, window, trace_taps=False, chan_on_from=None, pauses=()):
        """Run over receive symbols.

        ``adc_words`` is (N, 4) integer words {x_i, x_q, y_i, y_q}, 12 bits
        each, earlier sample in bits [5:0]. ``window`` is (N,) window entries
        {valid, sym} (9 bits) already paired with the receive symbols, or -1
        where the FIFO has not started. With ``chan_on_from`` set, ``chan_on``
        is clear from reset and set from that cycle on; otherwise it keeps its
        register value. ``pauses`` lists (clear, set) cycle pairs, and
        ``chan_on`` is clear from cycle ``clear`` up to ``set - 1`` of each.
        """
        m = self.math
        reg = self.registers
        taps = self.taps
        count = len(adc_words)

        adc = split_adc(adc_words).astype(m.dtype)
        window = np.asarray(window, dtype=np.int64)
        valid = (window >= 0) & (((window >> 8) & 1) == 1) & bool(reg["canc_on"])
        s = symbol_levels(window & 255) * valid[None, :, None]
        s = s.astype(m.dtype)

        pad = 16
        x = np.zeros((2, 2 * count + pad, 2), dtype=m.dtype)
        s_pad = np.zeros((2, count + pad, 2), dtype=m.dtype)
        s_pad[:, pad:] = s
        y = np.zeros((count, 2, 2), dtype=m.dtype)
        soft = np.zeros((count, 2, 2), dtype=m.dtype)
        valid = np.zeros(count, dtype=bool)
        e_used = np.zeros((count, 2, 2), dtype=m.dtype)
        mode_of = np.full(count, -1, dtype=np.int64)
        pending = {}
        candidates = {}
        tap_trace = []

        def s_back(u):
            # s_p[u - k] for k = 0..5, zero before symbol 0
            return s_pad[:, u + pad - CANC_SPAN + 1:u + pad + 1][:, ::-1]

        def x_back(t, offset):
            # x[r][2t + 1 - offset - k] for k = 0..TAPS-1, zero before sample 0
            top = 2 * t + 1 - offset + pad
            return x[:, top - taps + 1:top + 1][:, ::-1]

        def chan_on(cycle):
            if any(clear <= cycle < start for clear, start in pauses):
                return False
            if chan_on_from is None:
                return bool(reg["chan_on"])
            return cycle >= chan_on_from

        select_from = 1 - self.centre

        def selectable(t):
            return all(chan_on(cycle) for cycle in range(t + select_from, t + ERROR_STAGE + 1))

        canc_matrix, fir_matrix = self.matrices()
        last_cycle = count + UPDATE_VISIBLE
        for n in range(-1, last_cycle):

            # updates visible from this cycle
            update = pending.pop(n, None)
            if update is not None:
                self.apply_update(update)
                canc_matrix, fir_matrix = self.matrices()
                if trace_taps:
                    tap_trace.append((n, self.h_reg.copy(), self.c_reg.copy()))

            # echo estimate and subtraction
            t = n - CANC_READ
            if 0 <= t < count:
                acc = (canc_matrix @ s_back(t).reshape(-1)).reshape(2, 2, 2)
                echo = m.shr(acc, 6, "echo")
                q = 2 * t + pad
                x[:, q:q + 2] = m.sat(2 * adc[:, 2 * t:2 * t + 2] - echo, 8, "x")

            # butterfly, slicer, error
            t = n - FIR_READ
            if 0 <= t < count:
                offset = self.offset
                acc = (fir_matrix @ x_back(t, offset).reshape(-1)).reshape(2, 2)
                v = m.sat(m.shr(acc, 8, "y"), 10, "y")
                y[t] = v
                # soft symbols that soft_valid marks, zero otherwise
                fresh = selectable(t)
                valid[t] = fresh
                if fresh:
                    soft[t] = self.soft(v)
                if t % 4 == 0 and reg["adapt_on"] and fresh:
                    k = self.update_count
                    search = self.search_updates()
                    if k < reg["release"] + search:
                        mode = SLAVED
                    elif k < reg["dd_start"] + search:
                        mode = FREE
                    else:
                        mode = TRACKING
                    if mode == TRACKING:
                        e = self.error_dd(v)
                        mu = reg["mu_dd"]
                    else:
                        e = self.error_mma(v, reg["r_mma"])
                        mu = reg["mu_mma"]
                    e_used[t] = e
                    mode_of[t] = mode
                    self.update_count = min(k + 1, 65535)
                    self.add_cost(k, e[0])
                    event = self.grid_event(k)
                    candidates[t + MAP_READ] = (t, e, mu, mode, reg["mu_canc"], offset, event)

            # mapping, reflection point and update products
            job = candidates.pop(n, None)
            if job is not None:
                t, e, mu, mode, mu_canc, offset, event = job
                if t > self.drop_until:
                    if event:
                        self.drop_until = t + 4 * GRID_DROP
                    pending[t + UPDATE_VISIBLE] = self.prepare_update(t, e, mu, mode, mu_canc, offset,
                                                                      x_back(t, offset), s_back)
                    pending[t + UPDATE_VISIBLE]["grid"] = event

        x = x[:, pad:]
        result = {
            "soft": soft,
            "valid": valid,
            "y": y,
            "e": e_used,
            "mode": mode_of,
            "x": x,
            "updates": self.update_count,
            "grid": list(self.grid_log),
        }
        if trace_taps:
            result["taps"] = tap_trace
        return result

    # sample grid search

    def search_updates(self):
        """Slaved updates that the search takes ahead of the RELEASE count."""
        return GRID_TRIALS * self.grid_trial if self.grid_search else 0

    def add_cost(self, k, e1):
        """Error power of output 1 over the second half of each trial.

        The first block of updates only lets the canceller settle, so that
        both trials are measured under a settled canceller. Grid 1 is tried
        first, then grid 0, each from output 1's taps at the end of the block
        before.
        """
        trial = self.grid_trial
        if not self.grid_search:
            return
        if trial + trial // 2 <= k < 2 * trial:
            self.cost[0] += int((e1 * e1).sum())
        elif 2 * trial + trial // 2 <= k < 3 * trial:
            self.cost[1] += int((e1 * e1).sum())

    def grid_event(self, k):
        """Grid change carried by update k: 'switch', 'restore' or None.

        Each change needs the one before it to have been written, which the
        grid offset shows.
        """
        trial = self.grid_trial
        if not self.grid_search:
            return None
        if k == trial - 1:
            self.switched = True
            return "switch"
        if k == 2 * trial - 1 and self.switched and self.offset:
            self.switched_back = True
            return "switch"
        if k == 3 * trial - 1 and self.switched_back and not self.offset and self.cost[0] < self.cost[1]:
            return "restore"
        return None

    def prepare_update(self, t, e, mu, mode, mu_canc, offset, xs, s_back):
        m = self.math
        c = self.centre
        hm = self.hm()

        # butterfly products
        d = m.shr(cmul(e[:, None, None, :], m.conj(xs, 8, "x")[None]), mu, "update")

        # reflection point and phase-B taps
        energy = self.row_energy(hm)
        if self.reflection == "energy":
            reflect = self.reflection_point(energy[0])
        elif self.reflection == "delay":
            reflect = self.bounded_point(self.delay_point(hm[0]), energy[0])
        else:
            reflect = 2 * c
        if self.phase_b == "shared":
            energy_b = energy.sum(axis=0)
            energy_b = np.stack([energy_b, energy_b])
        else:
            energy_b = energy
        j = [c + 1 if energy_b[o, c + 1] >= energy_b[o, c - 1] else c - 1 for o in range(2)]

        # error mapped to the butterfly input
        hc = m.conj(hm[:, :, c], 12, "butterfly_taps")
        e_a = m.sat(m.shr(cmul(hc, e[:, None, :]).sum(axis=0), 10, "mapped_error"), 8, "mapped_error")
        e_b = np.stack([m.sat(m.shr(cmul(m.conj(hm[o, :, j[o]], 12, "butterfly_taps"), e[o][None]), 10,
                                    "mapped_error"), 8, "mapped_error")
                        for o in range(2)])

        # canceller products
        q_a = 2 * t + 1 - offset - c
        ph_a = q_a % 2
        ph_b = 1 - ph_a
        s_a = m.conj(s_back(q_a >> 1), 3)
        d_a = m.shr(cmul(e_a[:, None, None, :], s_a[None]), mu_canc, "canceller_update")
        acc_b = 0
        for o in range(2):
            s_b = m.conj(s_back((2 * t + 1 - offset - j[o]) >> 1), 3)
            acc_b = acc_b + cmul(e_b[o][:, None, None, :], s_b[None])
        d_b = m.shr(acc_b, mu_canc, "canceller_update")
        dc = np.zeros_like(self.c_reg)
        dc[:, :, ph_a::2] = d_a
        dc[:, :, ph_b::2] = d_b

        move = self.row_move(hm, mode)
        return {"d": d, "mode": mode, "reflect": reflect, "dc": dc, "j": j, "t": t, "move": move}

    def apply_update(self, update):
        m = self.math
        taps = self.taps
        h = self.h_reg
        h[0] = m.sat(h[0] - update["d"][0], 18, "h_reg")
        if update["mode"] == SLAVED:
            point = update["reflect"]
            h[1] = 0
            for k in range(taps):
                src = point - k
                if 0 <= src < taps:
                    h[1, 1, k] = m.conj(h[0, 0, src], 18, "h_reg")
                    h[1, 0, k] = np.stack([m.neg(h[0, 1, src, 0], 18, "h_reg"), h[0, 1, src, 1]])
        else:
            h[1] = m.sat(h[1] - update["d"][1], 18, "h_reg")

        # row 2 one symbol earlier (move 2) or later (move -2)
        move = update.get("move", 0)
        if move > 0:
            h[1, :, :taps - move] = h[1, :, move:].copy()
            h[1, :, taps - move:] = 0
        elif move < 0:
            h[1, :, -move:] = h[1, :, :taps + move].copy()
            h[1, :, :-move] = 0
        if move:
            self.move_log.append((update["t"], move))

        self.c_reg = m.sat(self.c_reg + update["dc"], 16, "c_reg")
        self.update_log.append((update["t"], update["mode"], update["reflect"], *update["j"]))

        # Grid change: the butterfly reads the other sample of each pair from
        # the next symbol on. A switch keeps output 1's taps and goes on from
        # them on the new grid, because a trial from the start taps often ends
        # before output 1 has separated the polarizations near theta = pi / 4.
        # A restore brings the kept taps back into row 1. Row 2 restarts
        # either way and is slaved again by the next written update.
        event = update.get("grid")
        if event == "switch":
            self.saved_row = self.h_reg[0].copy()
            self.h_reg = self.start_taps()
            self.h_reg[0] = self.saved_row
        elif event == "restore":
            kept = self.saved_row
            self.h_reg = self.start_taps()
            self.h_reg[0] = kept
        if event:
            self.offset ^= 1
            self.grid_log.append((update["t"], event, self.offset, self.cost[0], self.cost[1]))
