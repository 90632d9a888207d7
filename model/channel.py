"""Test channel: far-end DP-16QAM through rotation and ISI, our own echo, noise, 6-bit ADC."""

import numpy as np

from eq_model import symbol_levels

LEVEL_STEPS = 5.0
ADC_BITS = 6
PULSE_SPAN = 8


def random_symbols(rng, count):
    return rng.integers(0, 256, size=count, dtype=np.int64)


def complex_symbols(codes):
    levels = symbol_levels(codes)
    return levels[..., 0] + 1j * levels[..., 1]


def rotation(theta, phi=0.0, common=0.0):
    """2x2 unitary, rows are receive polarizations, columns transmit ones."""
    c, s = np.cos(theta), np.sin(theta)
    j = np.array([[c, -s * np.exp(-1j * phi)],
                  [s * np.exp(1j * phi), c]])
    return np.exp(1j * common) * j


def raised_cosine(time, rolloff):
    time = np.asarray(time, dtype=float)
    sinc = np.sinc(time)
    denom = 1.0 - (2.0 * rolloff * time) ** 2
    edge = np.abs(denom) < 1e-9
    safe = np.where(edge, 1.0, denom)
    shaped = sinc * np.cos(np.pi * rolloff * time) / safe
    limit = np.pi / 4 * np.sinc(1.0 / (2 * rolloff)) if rolloff > 0 else 1.0
    return np.where(edge, limit, shaped)


def echo_response(rng, level_db, decay=0.7):
    """Four paths (r, p) of 12 T/2-spaced complex taps, total power at level_db."""
    profile = decay ** np.arange(12)
    taps = (rng.normal(size=(2, 2, 12)) + 1j * rng.normal(size=(2, 2, 12))) * profile
    power = (np.abs(taps) ** 2).sum(axis=(1, 2)).mean()
    return taps * np.sqrt(10 ** (level_db / 10) / power)


def far_end(symbols, jones, isi, phase, delay, rolloff=0.2):
    """Far-end field at the ADC, two samples per symbol, in 16QAM level units.

    Sample q is taken at time q/2 + phase symbols. ``isi`` holds T/2-spaced
    complex taps of the line response and ``delay`` moves its first tap.
    """
    count = symbols.shape[1]
    mixed = jones @ symbols
    times = np.arange(2 * count) / 2.0 + phase
    field = np.zeros((2, 2 * count), dtype=complex)
    for index, weight in enumerate(isi):
        offset = delay + index / 2.0
        for lag in range(-PULSE_SPAN, PULSE_SPAN + 1):
            n = np.floor(times - offset).astype(int) - lag
            ok = (n >= 0) & (n < count)
            pulse = raised_cosine(times - offset - n, rolloff)
            field[:, ok] += weight * pulse[ok] * mixed[:, n[ok]]
    return field


def own_echo(window_levels, echo):
    """Echo of the window symbols paired with each receive symbol, per sample."""
    count = window_levels.shape[1]
    out = np.zeros((2, 2 * count), dtype=complex)
    for r in range(2):
        for p in range(2):
            for tap in range(12):
                k, ph = divmod(tap, 2)
                if k >= count:
                    continue
                out[r, 2 * k + ph::2] += echo[r, p, tap] * window_levels[p, :count - k]
    return out


def quantize(field, rng, noise_rms):
    """Add noise in level units, scale to ADC steps, round and clip to 6 bits."""
    noisy = field + noise_rms * (rng.normal(size=field.shape) + 1j * rng.normal(size=field.shape))
    top = (1 << (ADC_BITS - 1)) - 1
    scaled = noisy * LEVEL_STEPS
    i = np.clip(np.round(scaled.real), -top - 1, top).astype(np.int64)
    q = np.clip(np.round(scaled.imag), -top - 1, top).astype(np.int64)
    return i, q


def pack_adc(i, q):
    """Samples (2 r, 2N) to words (N, 4) ordered {x_i, x_q, y_i, y_q}."""
    count = i.shape[1] // 2
    words = np.zeros((count, 4), dtype=np.int64)
    for r in range(2):
        for iq, part in enumerate((i, q)):
            early = part[r, 0::2] & 63
            late = part[r, 1::2] & 63
            words[:, 2 * r + iq] = early | (late << 6)
    return words


class Channel:
    def __init__(self, seed=1, theta=0.6, phi=0.9, common=0.3, isi=(1.0, 0.15 + 0.1j, -0.05),
                 phase=0.0, delay=1.0, echo_db=-12.0, snr_db=24.0, gain=0.9, step=None):
        self.seed = seed
        self.jones = rotation(theta, phi, common)
        self.isi = np.asarray(isi, dtype=complex)
        self.phase = phase
        self.delay = delay
        self.echo_db = echo_db
        self.snr_db = snr_db
        self.gain = gain
        self.step = step

    def generate(self, count, window_entries):
        """Return ADC words and the far-end symbols for ``count`` receive symbols.

        ``window_entries`` is the window entry paired with every receive symbol
        (9-bit {valid, sym}, -1 before the FIFO starts); the echo follows it.
        ``step`` = (symbol, far-end factor, echo factor) scales both parts from
        that symbol on, as when the line or the echo path changes in traffic.
        """
        rng = np.random.default_rng(self.seed)
        sent = random_symbols(rng, count)
        field = self.gain * far_end(complex_symbols(sent), self.jones, self.isi,
                                    self.phase, self.delay)
        echo = echo_response(rng, self.echo_db) if self.echo_db is not None else None
        if echo is not None:
            entries = np.asarray(window_entries)
            live = (entries >= 0) & ((entries >> 8) & 1 == 1)
            levels = complex_symbols(np.where(live, entries & 255, 0)) * live
            reflected = own_echo(levels, echo)
        if self.step is not None:
            symbol, far_factor, echo_factor = self.step
            field[:, 2 * symbol:] *= far_factor
            if echo is not None:
                reflected[:, 2 * symbol:] *= echo_factor
        if echo is not None:
            field = field + reflected
        signal_power = 10.0 * (np.abs(self.isi) ** 2).sum() / 2 * self.gain ** 2
        noise_rms = np.sqrt(signal_power / 10 ** (self.snr_db / 10) / 2)
        i, q = quantize(field, rng, noise_rms)
        self.echo = echo
        return pack_adc(i, q), sent
