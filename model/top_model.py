"""Transmit history window of eq_top, one channel, one clk_tx cycle per step."""

DELAY_MIN = 32
DELAY_MAX = 8160
HISTORY_SYMBOLS = 8192


def clamp_delay(value):
    return min(max(value, DELAY_MIN), DELAY_MAX)


class History:
    def __init__(self, delay=64):
        self.delay = clamp_delay(delay)
        self.enabled = False
        self.reset()

    def reset(self):
        """clk_tx reset: pointers restart and the window is invalid."""
        self.cycle = 0
        self.written_since = 0
        self.symbols = {}

    def restart(self):
        self.written_since = 0

    def set_delay(self, value):
        # a write of the value already held restarts the window as well
        self.delay = clamp_delay(value)
        self.restart()

    def enable(self):
        if not self.enabled:
            self.restart()
        self.enabled = True

    def disable(self):
        self.enabled = False

    def step(self, symbol, valid=True):
        """Write one transmit symbol and return this cycle's {txw_valid, txw_sym}.

        Returns None while the channel is disabled, because its clk_tx gate is
        closed and the partition sees no cycle. An invalid window entry is
        returned with txw_sym 0, since a testbench compares txw_sym only while
        txw_valid is high.
        """
        if not self.enabled:
            return None
        if not valid:
            self.restart()
        window_valid = self.written_since >= self.delay
        entry = 0
        if window_valid:
            entry = 256 | self.symbols[self.cycle - self.delay]
        self.symbols[self.cycle] = symbol & 255
        self.symbols.pop(self.cycle - HISTORY_SYMBOLS, None)
        if valid:
            self.written_since += 1
        self.cycle += 1
        return entry
