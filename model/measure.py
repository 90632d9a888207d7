"""Figures taken from model runs: decisions, alignment, error rates, residual echo."""

import numpy as np

from eq_model import symbol_levels
from channel import LEVEL_STEPS


def decide_soft(soft):
    """Level decisions from 6-bit soft symbols, the rule that a testbench can apply."""
    return np.where(soft >= 16, 3, np.where(soft >= 0, 1, np.where(soft >= -16, -1, -3)))


def decide_y(y):
    return np.where(y >= 64, 3, np.where(y >= 0, 1, np.where(y >= -64, -1, -3)))


def rotate(levels, quarter_turns):
    """Multiply complex levels (..., 2) by j^quarter_turns."""
    out = levels
    for _ in range(quarter_turns % 4):
        out = np.stack([-out[..., 1], out[..., 0]], -1)
    return out


def expected(sent, pol, delay, turns, count):
    """Far-end levels (count, 2) that an output carries at each receive symbol."""
    levels = symbol_levels(sent)[pol]
    out = np.zeros((count, 2), dtype=np.int64)
    index = np.arange(count) - delay
    ok = (index >= 0) & (index < len(sent))
    out[ok] = rotate(levels[index[ok]], turns)
    return out


def align(decisions, sent, window, max_delay=8):
    """Best (errors, pol, delay, turns) of one output over a window of symbols."""
    count = len(decisions)
    best = None
    for pol in range(2):
        for delay in range(max_delay + 1):
            for turns in range(4):
                ref = expected(sent, pol, delay, turns, count)
                errors = int(np.count_nonzero(np.any(decisions[window] != ref[window], axis=-1)))
                if best is None or errors < best[0]:
                    best = (errors, pol, delay, turns)
    return best


def error_rate_by_block(decisions, sent, pol, delay, turns, block):
    ref = expected(sent, pol, delay, turns, len(decisions))
    wrong = np.any(decisions != ref, axis=-1)
    usable = len(wrong) // block * block
    return wrong[:usable].reshape(-1, block).mean(axis=1)


def slicer_snr_db(y, block):
    """Decision-directed SNR in dB of each output, per block of symbols."""
    usable = len(y) // block * block
    v = y[:usable].astype(float)
    d = (2 * decide_y(y[:usable]).astype(float)) * 16
    mse = ((v - d) ** 2).reshape(-1, block, 2, 2).mean(axis=(1, 3))
    return 10 * np.log10(5 * 32.0 ** 2 / np.maximum(mse, 1e-9))


def true_canceller(echo, adc_scale=LEVEL_STEPS):
    """Canceller register values (c_reg units) that cancel a channel echo response."""
    return echo * 2 * adc_scale * 64 * 64


def residual_echo_db(c_reg, echo, gain):
    """Residual echo power after the canceller, relative to the far-end signal, in dB.

    Both are taken at the canceller output (half ADC steps) for unit-power
    16QAM. The far-end power counts the main line tap only.
    """
    target = true_canceller(echo)
    current = c_reg[..., 0] + 1j * c_reg[..., 1]
    error = (target - current) / 4096.0
    residual = 10.0 * (np.abs(error) ** 2).sum(axis=(1, 2)).mean()
    signal = 10.0 * (2 * LEVEL_STEPS * gain) ** 2
    return 10 * np.log10(max(residual, 1e-12) / signal)


def residual_echo_output_db(h_reg, c_reg, echo, symbols=4000, seed=5, offset=0):
    """Residual echo at the butterfly output, relative to the far-end signal, in dB.

    Echo left outside the signal band is removed by the butterfly and never
    reaches the slicer, so we pass the canceller error through the final
    butterfly taps with random transmit symbols and compare it with one 16QAM
    level at the output (32). ``offset`` is the butterfly's sample grid.
    """
    rng = np.random.default_rng(seed)
    error = (true_canceller(echo) - (c_reg[..., 0] + 1j * c_reg[..., 1])) / 4096.0
    s = rng.choice(LEVELS_ARRAY, size=(2, symbols)) + 1j * rng.choice(LEVELS_ARRAY, size=(2, symbols))
    samples = np.zeros((2, 2 * symbols), dtype=complex)
    for r in range(2):
        for p in range(2):
            for tap in range(12):
                k, ph = divmod(tap, 2)
                samples[r, 2 * k + ph::2] += error[r, p, tap] * s[p, :symbols - k]
    hm = (h_reg[..., 0] + 1j * h_reg[..., 1]) / 64.0
    taps = hm.shape[-1]
    out = np.zeros((2, symbols), dtype=complex)
    for o in range(2):
        for r in range(2):
            for k in range(taps):
                shifted = np.roll(samples[r], k + offset)[1::2]
                out[o] += hm[o, r, k] / 256.0 * shifted
    residual = (np.abs(out[:, 20:]) ** 2).mean()
    return 10 * np.log10(max(residual, 1e-12) / (10 * 32.0 ** 2))


LEVELS_ARRAY = np.array([-3, -1, 1, 3])


def simulate(channel_args, symbols, seed, taps=7, registers=None, lag=8, **model_args):
    """One run of the test channel and the model, as the cases and studies use it."""
    from channel import Channel
    from eq_model import EqChannel

    rng = np.random.default_rng(seed)
    stream = rng.integers(0, 256, size=symbols, dtype=np.int64) | 256
    entries = np.full(symbols, -1, dtype=np.int64)
    entries[lag:] = stream[:symbols - lag]
    channel = Channel(seed=seed, **channel_args)
    adc, sent = channel.generate(symbols, entries)
    model = EqChannel(taps, registers, **model_args)
    result = model.run(adc, entries)
    return model, result, channel, sent, adc, entries


def residual_echo_by_input_db(h_reg, c_reg, echo, offset=0):
    """Output-referred residual echo of each receive polarization's canceller alone."""
    out = []
    for r in range(2):
        keep_c = c_reg.copy()
        keep_echo = echo.copy()
        other = 1 - r
        keep_c[other] = 0
        keep_echo[other] = 0
        out.append(residual_echo_output_db(h_reg, keep_c, keep_echo, offset=offset))
    return out
