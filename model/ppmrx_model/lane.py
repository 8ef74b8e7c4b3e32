# Lane model

from collections import deque
from dataclasses import dataclass, field

from .params import (BINS, FREQ_NOM, FREQ_SPAN, HALVES, K_MAX, K_RESET,
                     KI_RESET, KP_RESET, PIXELS, RANK_DEPTH, SLOTS, UNIT)

DECISION_MARGIN = 40
SYMBOL_MASK = 0xFFFF

# Lane schedule in cycles after s_close. stat_window_done is high in cycle
# s_close + WINDOW_DONE and stat_nco_load in cycle s_close + LOOP_DELAY, and
# LANE_STATUS reports the cycles between them. Every lane case carries these
# cycles for the lane testbench, so that a moved stage changes the cases alone.
WINDOW_DONE = 5

# Ranker reads from the window done, last merge four cycles after its read
WORDS = 16
MERGE_DELAY = 4
LAST_MERGE = WINDOW_DONE + WORDS - 1 + MERGE_DELAY

# Detector, then decision push at the edge after it
DETECTOR_STAGES = 2
DECISION_PUSH = LAST_MERGE + DETECTOR_STAGES + 1

# Filter, bin multiples, NCO load and port register
FILTER_STAGES = 2
LOOP_DELAY = DECISION_PUSH + FILTER_STAGES + 2
LOOP_LATENCY = LOOP_DELAY - WINDOW_DONE

# Settings are sampled at edge s_close + SETTINGS_EDGE, and stat_frozen and
# stat_freeze_symbol show the new ones one cycle later. stat_symbol counts a
# symbol that ends in sample e from cycle e + SYMBOL_SHOWN. stat_slip_pending
# rises in cycle r + SLIP_PENDING after a request registered at edge r, and
# stat_slip_done is high in cycle e + SLIP_DONE of the slipped symbol.
SETTINGS_EDGE = 1
FREEZE_SHOWN = SETTINGS_EDGE + 1
SYMBOL_SHOWN = 2
SLIP_PENDING = 1
SLIP_DONE = 1


def pack_stim(hit_flag=0, hit_fine=0, k=K_RESET, kp=KP_RESET, ki=KI_RESET,
              freeze=0, slip_req=0, slip=0):
    return ((slip_req << 39) | (slip << 32) | (freeze << 31) | (k << 28)
            | (kp << 24) | (ki << 20) | (hit_flag << 12) | hit_fine)


def stim_hits(word):
    return (word >> 12) & 0xF, word & 0xFFF


def gain(field_value, error):
    if field_value == 0:
        return 0
    return error * (1 << (field_value - 1))


def clamp(value, low, high):
    return max(low, min(high, value))


@dataclass
class Settings:
    k: int
    kp: int
    ki: int
    frozen: bool
    freeze_first: int


@dataclass
class Symbol:
    number: int
    counts: list
    settings: Settings = None
    s_close: int = None
    s_end: int = None
    slip: int = 0
    position: float = 0.0
    location: int = 0
    words: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    chosen: list = field(default_factory=list)
    erased: bool = False
    error: int = 0
    integ: int = 0
    freq: int = 0
    frozen_next: bool = False
    freeze_symbol: int = 0

    @property
    def k(self):
        return self.settings.k

    @property
    def slot_field(self):
        value = 0
        for entry, slot in enumerate(self.chosen):
            value |= slot << (6 * entry)
        return value


def rank(counts):
    totals = [counts[2 * slot] + counts[2 * slot + 1] for slot in range(SLOTS)]
    keys = sorted(((totals[slot] << 6) | (~slot & 63) for slot in range(SLOTS)),
                  reverse=True)
    return [(key >> 6, 63 - (key & 63)) for key in keys[:RANK_DEPTH]]


def window_words(counts):
    words = []
    for word in range(16):
        data = 0
        for byte in range(4):
            slot = 4 * word + byte
            data |= ((counts[2 * slot] << 4) | counts[2 * slot + 1]) << (8 * byte)
        words.append(data)
    return words


class Lane:
    def __init__(self):
        self.sample = 0
        self.phase = 0
        self.half = 0
        self.freq = FREQ_NOM
        self.integ = 0
        self.base = 0
        self.k = K_RESET
        self.freeze_active = False
        self.freeze_first = 0
        self.freeze_symbol = 0
        self.slip_pending = None
        self.closed = False
        self.current = Symbol(0, [0] * HALVES)
        self.upcoming = [0] * HALVES
        self.settings = {}
        self.setting_edges = {0: 0}
        self.freq_updates = deque()
        self.symbols = []
        self.slip_done = []

    # Look ahead at the current sample
    def sample_freq(self):
        if self.freq_updates and self.freq_updates[0][0] == self.sample:
            return self.freq_updates[0][1]
        return self.freq

    def symbol_length(self):
        return HALVES + 2 * (self.slip_pending[0] if self.slip_pending else 0)

    def setting_target(self):
        return self.setting_edges.get(self.sample)

    def closes_now(self):
        end = self.half * UNIT + self.phase + BINS * self.sample_freq()
        return not self.closed and end >> 24 >= HALVES

    def bin_targets(self):
        # Return, per fine bin, 0 for the current symbol, 1 for the next or
        # None for a discarded half, with the half index.
        freq = self.sample_freq()
        length = self.symbol_length()
        start = self.half * UNIT + self.phase
        targets = []
        for fine in range(BINS):
            half = (start + fine * freq) >> 24
            if half < HALVES:
                targets.append((0, half))
            elif half >= length:
                targets.append((1, half - length))
            else:
                targets.append((None, half))
        return targets

    # Advance one sample
    def step(self, word):
        sample = self.sample

        if self.freq_updates and self.freq_updates[0][0] == sample:
            self.freq = self.freq_updates.popleft()[1]

        target = self.setting_edges.pop(sample, None)
        if target is not None:
            self.take_settings(target, word)

        request = None
        if (word >> 39) & 1:
            slip = (word >> 32) & 63
            if slip and self.slip_pending is None:
                request = slip

        length = self.symbol_length()
        start = self.half * UNIT + self.phase
        flags, fine = stim_hits(word)
        for pixel in range(PIXELS):
            if not (flags >> pixel) & 1:
                continue
            half = (start + ((fine >> (3 * pixel)) & 7) * self.freq) >> 24
            if half < HALVES:
                counts, index = self.current.counts, half
            elif half >= length:
                counts, index = self.upcoming, half - length
            else:
                continue
            counts[index] = min(15, counts[index] + 1)

        end = start + BINS * self.freq
        whole = end >> 24
        self.phase = end & (UNIT - 1)

        if not self.closed and whole >= HALVES:
            self.closed = True
            self.close(sample, start)

        if whole >= length:
            self.half = whole - length
            self.finish(sample, length)
        else:
            self.half = whole

        if request is not None:
            self.slip_pending = (request, sample)

        self.sample += 1

    def take_settings(self, target, word):
        k = (word >> 28) & 7
        if 1 <= k <= K_MAX:
            self.k = k
        freeze = bool((word >> 31) & 1)
        if freeze and not self.freeze_active:
            self.freeze_first = target
            self.freeze_symbol = (target - 1) & SYMBOL_MASK
        self.freeze_active = freeze
        self.settings[target] = Settings(self.k, (word >> 24) & 15, (word >> 20) & 15,
                                         freeze, self.freeze_first)
        if target > 0:
            previous = self.symbols[target - 1]
            previous.frozen_next = freeze
            previous.freeze_symbol = self.freeze_symbol

    def close(self, sample, start):
        symbol = self.current
        settings = self.settings.pop(symbol.number)
        symbol.settings = settings
        symbol.s_close = sample
        symbol.position = self.base + start / UNIT

        # Place the window words
        number = symbol.number
        if settings.frozen:
            first = settings.freeze_first
            keep = first if (number & 1) == (first & 1) else first + 1
            symbol.location = (keep >> 1) & 15
        else:
            symbol.location = (number >> 1) & 15
        symbol.words = window_words(symbol.counts)

        # Rank and decide
        symbol.entries = rank(symbol.counts)
        k = settings.k
        symbol.chosen = [slot for total, slot in symbol.entries[:k]]
        symbol.erased = symbol.entries[k - 1][0] == symbol.entries[k][0]

        # Update the loop filter
        error = sum(symbol.counts[2 * slot + 1] - symbol.counts[2 * slot]
                    for slot in symbol.chosen)
        self.integ = clamp(self.integ + gain(settings.ki, error), -FREQ_SPAN, FREQ_SPAN - 1)
        freq = clamp(FREQ_NOM - self.integ - gain(settings.kp, error),
                     FREQ_NOM - FREQ_SPAN, FREQ_NOM + FREQ_SPAN - 1)
        symbol.error = error
        symbol.integ = self.integ
        symbol.freq = freq
        self.freq_updates.append((sample + LOOP_DELAY, freq))

        self.setting_edges[sample + SETTINGS_EDGE] = number + 1
        self.symbols.append(symbol)

    def finish(self, sample, length):
        symbol = self.current
        symbol.s_end = sample
        symbol.slip = (length - HALVES) // 2
        if symbol.slip:
            self.slip_pending = None
            self.slip_done.append(sample + SLIP_DONE)
        self.base += length
        self.current = Symbol(symbol.number + 1, self.upcoming)
        self.upcoming = [0] * HALVES
        self.closed = False

    def decided(self, samples):
        return [symbol for symbol in self.symbols
                if symbol.s_close + DECISION_MARGIN <= samples]
