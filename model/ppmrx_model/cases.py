# Test case generation

import copy
import math
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from .demapper import pattern_index, record_word
from .enable import DECISION_SHOWN, LANE_ENABLE_RESET, LaneEnable, enable_window, record_edges
from .fifo import FIFO_DEPTH, RecordFifo, buffer_run
from .frontend import lane_hits
from .lane import (DECISION_MARGIN, DECISION_PUSH, FREEZE_SHOWN, LOOP_DELAY, LOOP_LATENCY,
                   SETTINGS_EDGE, SLIP_DONE, SLIP_PENDING, SYMBOL_MASK, SYMBOL_SHOWN,
                   WINDOW_DONE, Lane, clamp, gain, pack_stim, stim_hits)
from .lock import REVISION, loss_edge
from .params import (BINS, CYCLE_PS, FREQ_NOM, FREQ_SPAN, HALVES, HIT_LATENCY, K_MAX, K_RESET,
                     KI_RESET, KP_RESET, LANES, PIXELS, SLOTS, UNIT)
from .photons import StreamPlan, lane_stream
from .release import BASE_RELEASE
from .service import Decision, serve
from .status import (ACCESS_EDGES, FRAME_PS, READ_LEAD_PS, WRITE_LEAD_PS, access_spacing,
                     field_read, first_read_after_release, load_edge, open_after, open_edge)
from .tracking import measure

GENERATOR = "model/make_cases.py"
TAIL_SAMPLES = 64
WINDOW_KEEP = 32
GAINS_WINDOW_SYMBOLS = 400


def nominal_plan(symbols, rng, **changes):
    values = dict(symbols=symbols, k=K_RESET, phase=float(rng.uniform(-0.5, 0.5)),
                  photons_per_pulse=4.0, jitter_ps=200.0, background=0.25)
    values.update(changes)
    return StreamPlan(**values)


def clean_plan(symbols, **changes):
    values = dict(symbols=symbols, k=K_RESET, photons_per_pulse=1.0, poisson=False,
                  pixel_by_slot=True, jitter_ps=150.0, background=0.0)
    values.update(changes)
    return StreamPlan(**values)


def settings(k=K_RESET, kp=KP_RESET, ki=KI_RESET, freeze=0, slip_req=0, slip=0):
    return dict(k=k, kp=kp, ki=ki, freeze=freeze, slip_req=slip_req, slip=slip)


@dataclass
class LaneCase:
    name: str
    lane: Lane
    words: list
    plan: StreamPlan = None
    patterns: list = None
    notes: list = field(default_factory=list)

    @property
    def samples(self):
        return len(self.words)

    @property
    def decided(self):
        return self.lane.decided(self.samples)

    def tracking(self):
        return measure(self.decided, self.plan, self.patterns) if self.plan else None


def run_lane(samples, drive):
    lane = Lane()
    words = []
    for sample in range(samples):
        word = drive(lane)
        words.append(word)
        lane.step(word)
    return lane, words


def stream_samples(hits):
    return max(hits) + TAIL_SAMPLES + DECISION_MARGIN


# Photon-driven lane cases
def photon_case(name, plan, seed, config=None):
    rng = np.random.default_rng(seed)
    photons, patterns = lane_stream(rng, plan)
    hits = lane_hits(photons, 0, plan.cycle_ps)
    config = config or (lambda lane: settings())

    def drive(lane):
        flags, fine = hits.get(lane.sample, (0, 0))
        return pack_stim(flags, fine, **config(lane))

    lane, words = run_lane(stream_samples(hits), drive)
    return LaneCase(name, lane, words, plan, patterns)


def nominal_case(seed, cycle_ps=CYCLE_PS):
    rng = np.random.default_rng(seed)
    return photon_case("nominal", nominal_plan(400, rng, cycle_ps=cycle_ps), seed)


def drift_case(name, scale, seed, cycle_ps=CYCLE_PS):
    rng = np.random.default_rng(seed)
    return photon_case(name, nominal_plan(2000, rng, scale=scale, cycle_ps=cycle_ps), seed)


def freeze_case(seed, cycle_ps=CYCLE_PS):
    # Set freeze at a sampling edge, clear it one sample after an edge, set
    # it in the sample before an edge and clear it mid-symbol.
    rng = np.random.default_rng(seed)
    plan = nominal_plan(240, rng, phase=0.0, cycle_ps=cycle_ps)
    changes = [("edge", 30, 1), ("after", 92, 0), ("before", 130, 1), ("middle", 200, 0)]
    state = {"freeze": 0, "next": 0, "after": None}

    def config(lane):
        if state["next"] < len(changes):
            moment, symbol, value = changes[state["next"]]
            current = lane.current.number
            target = lane.setting_target()
            due = ((moment == "edge" and target == symbol)
                   or (moment == "after" and lane.sample == state["after"])
                   or (moment == "before" and current == symbol - 1 and lane.closes_now())
                   or (moment == "middle" and current == symbol and lane.half >= HALVES // 2))
            if due:
                state["freeze"] = value
                state["next"] += 1
            elif moment == "after" and target == symbol:
                state["after"] = lane.sample + 1
        return settings(freeze=state["freeze"])

    case = photon_case("freeze", plan, seed, config)
    case.notes.append("symbols 30 to 92 and 130 to 200 frozen")
    return case


def kchange_case(seed, cycle_ps=CYCLE_PS):
    # Hold each cfg_k value over a few sampling edges and change it at a
    # random point of a symbol. A short value lasts three samples and is
    # never sampled.
    rng = np.random.default_rng(seed)
    plan = nominal_plan(180, rng, phase=0.0, cycle_ps=cycle_ps)
    steps = ([0] + list(range(1, K_MAX + 1)) + [K_MAX + 1, 7]
             + [4, 0, 2, 7, 5, K_MAX + 1, 3, 1, K_MAX, 4])
    shorts = {2: 5, 5: 0, 9: 7, 13: 2}
    values = []
    for index, value in enumerate(steps):
        values.append((value, False))
        if index in shorts:
            values.append((shorts[index], True))
    state = {"index": 0, "countdown": None, "edges": 1}

    def config(lane):
        if lane.setting_target() is not None:
            state["edges"] -= 1
            if state["edges"] == 0:
                state["edges"] = int(rng.integers(1, 9))
                state["countdown"] = int(rng.integers(1, 23))
        elif state["countdown"] is not None:
            state["countdown"] -= 1
            if state["countdown"] == 0:
                state["index"] = min(state["index"] + 1, len(values) - 1)
                short = values[state["index"]][1]
                state["countdown"] = 3 if short else None
        return settings(k=values[state["index"]][0])

    case = photon_case("kchange", plan, seed, config)
    case.notes.append("cfg_k steps " + " ".join(str(value) for value, short in values if not short))
    return case


def lane_slip_case(seed, cycle_ps=CYCLE_PS):
    # Start 37 slots late and insert gaps that the slip requests remove. A
    # request of 0 and one made while a slip is pending must be ignored, and
    # the last request falls in the sample that closes symbol 78, so it
    # applies to symbol 79.
    gaps = {20: 1, 40: 63, 60: 20, 80: 6}
    plan = clean_plan(100, offset=37, gaps=gaps, cycle_ps=cycle_ps)
    requests = [(0, "middle", 37), (10, "middle", 0), (19, "middle", 1), (39, "middle", 63),
                (39, "after", 5), (59, "middle", 20), (78, "close", 6)]
    state = {"next": 0, "last": None}

    def config(lane):
        if state["next"] < len(requests):
            symbol, moment, slip = requests[state["next"]]
            current = lane.current.number
            due = ((moment == "middle" and current == symbol and lane.half >= HALVES // 2)
                   or (moment == "close" and current == symbol and lane.closes_now())
                   or (moment == "after" and lane.sample == state["last"] + 4))
            if due:
                state["next"] += 1
                state["last"] = lane.sample
                return settings(slip_req=1, slip=slip)
        return settings()

    case = photon_case("slip", plan, seed, config)
    case.notes.append("stream offset 37 slots, gaps of 1, 63, 20 and 6 slots "
                      "before symbols 20, 40, 60 and 80")
    return case


# Crafted lane case
def spaced_slots(rng, count, spacing=3, total=SLOTS):
    free = total - (spacing - 1) * (count - 1)
    picks = sorted(int(value) for value in rng.choice(free, count, replace=False))
    return [pick + (spacing - 1) * index for index, pick in enumerate(picks)]


def split_total(rng, total):
    early = int(rng.integers(max(0, total - 4), min(4, total) + 1))
    return early, total - early


def design_symbol(rng, template, k):
    halves = [0] * HALVES

    def put(slot, total):
        halves[2 * slot], halves[2 * slot + 1] = split_total(rng, total)

    if template == "empty":
        return halves
    if template == "full":
        for slot in spaced_slots(rng, k):
            halves[2 * slot] = halves[2 * slot + 1] = 15
        return halves
    if template == "crowd":
        for slot in range(SLOTS):
            halves[2 * slot + slot % 2] = 1
        return halves
    if template == "dense":
        for slot in range(SLOTS):
            put(slot, 2)
        return halves

    slots = spaced_slots(rng, k + 2)
    rng.shuffle(slots)
    if template == "clean":
        for slot in slots[:k]:
            put(slot, int(rng.integers(2, 5)))
    elif template == "tie":
        level = int(rng.integers(1, 3))
        for slot in slots[:k - 1]:
            put(slot, int(rng.integers(level + 1, 5)))
        put(slots[k - 1], level)
        put(slots[k], level)
    elif template == "inside":
        for slot in slots[:k]:
            put(slot, 3)
        put(slots[k], 1)
    elif template == "fewer":
        for slot in slots[:k - 1]:
            put(slot, int(rng.integers(1, 5)))
    return halves


TEMPLATES = ["clean", "tie", "empty", "inside", "fewer", "full", "tie",
             "crowd", "clean", "dense", "tie", "empty"]


def crafted_lane(designs, k_plan, gain_plan=None, observe=None, samples=None):
    # Aim every pixel at the earliest half that still wants hits, and give
    # each symbol its own k and gains.
    gain_plan = gain_plan or [(KP_RESET, KI_RESET)] * len(designs)
    placed = {}

    def wanted(symbol, half):
        return designs[symbol][half] if symbol < len(designs) else 0

    def drive(lane):
        if observe:
            observe(lane)
        current = lane.current.number
        targets = lane.bin_targets()
        flags = fine = 0
        for pixel in range(PIXELS):
            for bin_index, (which, half) in enumerate(targets):
                if which is None:
                    continue
                key = (current + which, half)
                if placed.get(key, 0) < wanted(*key):
                    placed[key] = placed.get(key, 0) + 1
                    flags |= 1 << pixel
                    fine |= bin_index << (3 * pixel)
                    break
        ahead = 1 if lane.half >= HALVES // 2 or lane.closed else 0
        symbol = min(current + ahead, len(k_plan) - 1)
        kp, ki = gain_plan[symbol]
        return pack_stim(flags, fine, **settings(k=k_plan[symbol], kp=kp, ki=ki))

    samples = samples or 32 * len(designs) + TAIL_SAMPLES + DECISION_MARGIN
    return run_lane(samples, drive)


def ties_case(seed):
    rng = np.random.default_rng(seed)
    k_plan = [k for k in range(1, K_MAX + 1) for template in TEMPLATES]
    designs = [design_symbol(rng, TEMPLATES[index % len(TEMPLATES)], k)
               for index, k in enumerate(k_plan)]
    lane, words = crafted_lane(designs, k_plan)
    case = LaneCase("ties", lane, words)
    case.notes.append(f"k from 1 to {K_MAX}, {len(TEMPLATES)} symbols each")
    return case


def gains_case(seed, cycle_ps=CYCLE_PS):
    # Step the loop gains through values that set and clear every bit of
    # cfg_kp and cfg_ki, each held over several sampling edges and changed at
    # a random sample. Two short values last three samples and are never
    # sampled.
    rng = np.random.default_rng(seed)
    plan = nominal_plan(400, rng, cycle_ps=cycle_ps)
    steps = [(10, 7), (9, 8), (12, 5), (6, 5), (13, 6), (10, 0), (0, 6), (10, 7)]
    shorts = {1: (1, 1), 5: (0, 0)}
    values = []
    for index, value in enumerate(steps):
        values.append((value, False))
        if index in shorts:
            values.append((shorts[index], True))
    state = {"index": 0, "countdown": None, "edges": 1}

    def config(lane):
        if lane.setting_target() is not None:
            state["edges"] -= 1
            if state["edges"] == 0:
                state["edges"] = int(rng.integers(30, 50))
                state["countdown"] = int(rng.integers(1, 23))
        elif state["countdown"] is not None:
            state["countdown"] -= 1
            if state["countdown"] == 0:
                state["index"] = min(state["index"] + 1, len(values) - 1)
                short = values[state["index"]][1]
                state["countdown"] = 3 if short else None
        kp, ki = values[state["index"]][0]
        return settings(kp=kp, ki=ki)

    case = photon_case("gains", plan, seed, config)
    case.notes.append("kp, ki steps " + " ".join(f"{kp},{ki}" for (kp, ki), short in values
                                                  if not short))
    return case


def freeze_odd_case(seed, cycle_ps=CYCLE_PS):
    # Set freeze in the second half of symbol 30 and clear it in that of
    # symbol 70, so the frozen symbols start at an odd number.
    rng = np.random.default_rng(seed)
    plan = nominal_plan(120, rng, phase=0.0, cycle_ps=cycle_ps)
    changes = [(30, 1), (70, 0)]
    state = {"freeze": 0, "next": 0}

    def config(lane):
        if state["next"] < len(changes):
            symbol, value = changes[state["next"]]
            if lane.current.number == symbol and lane.half >= HALVES // 2:
                state["freeze"] = value
                state["next"] += 1
        return settings(freeze=state["freeze"])

    case = photon_case("freeze_odd", plan, seed, config)
    case.notes.append("symbols 31 to 70 frozen")
    return case


# Boundary case
def early_slots(halves, slots, totals):
    for slot, total in zip(slots, totals):
        halves[2 * slot] = total


def boundary_symbol(rng, kind):
    halves = [0] * HALVES
    if kind == "push":
        early_slots(halves, [slot + 2 for slot in spaced_slots(rng, 4)[:4]
                             if slot + 2 < 60] or [10], [4] * 4)
    elif kind == "pull":
        for slot in spaced_slots(rng, 4):
            halves[2 * slot + 1] = 4
    elif kind == "edge":
        # Light slot 1 and leave slots 0 and 61 dark, so a count that lands
        # in the wrong byte of word 0 changes the decision.
        others = [slot for slot in spaced_slots(rng, 6) if 4 <= slot < 60][:3]
        early_slots(halves, [1] + others, [4] + [int(rng.integers(3, 5)) for slot in others])
    else:
        # Three slots below 60 and four in word 15. The lowest of word 15
        # lands at entry 6 behind five totals of 4 and the third low slot.
        level, lowest = {"tie6": (3, 3), "near6": (3, 1), "tie6_low": (2, 2)}[kind]
        low = [slot for slot in spaced_slots(rng, 5) if slot < 60][:3]
        while len(low) < 3:
            low.append(3 + 20 * len(low))
        early_slots(halves, low, [4, 4, level])
        order = [60, 61, 62, 63]
        rng.shuffle(order)
        early_slots(halves, order, [4, 4, 4, lowest])
    return halves


# Boundary case lead-in
# At the word LEAD_FREQ the phase falls by exactly 8 a sample. At phase LEAD_PHASE fine bin 5
# lies 3 LSB past a half boundary, and in the next sample 5 LSB short of one, so a lit bin 5 in
# both samples holds 5 times the word to within -3 and +4 LSB.
LEAD_PHASE = 0x800008
LEAD_FREQ = FREQ_NOM - 1
LEAD_BIN = 5
LEAD_HOLD_SAMPLES = 256
LEAD_SYMBOLS = 16
LEAD_CHOICES = [(error, kp) for kp in range(1, 16) for error in range(-16, 17, 2)
                if error and abs(gain(kp, error)) <= FREQ_SPAN] + [(1, 1)]


def hold_symbol(rng):
    # Light three slots at 2 and 2 and one at 1 and 2, for an error of +1
    halves = error_symbol(rng, 0)
    slot = min(slot for slot in range(SLOTS) if halves[2 * slot])
    halves[2 * slot] = 1
    return halves


def lead_designs(seed):
    # Draw each lead-in symbol's halves from its own generator, so that trying a choice
    # changes no other symbol
    designs = {}

    def design(symbol, error):
        if (symbol, error) not in designs:
            rng = np.random.default_rng([seed, symbol])
            designs[(symbol, error)] = hold_symbol(rng) if error == 1 else error_symbol(rng, error)
        return designs[(symbol, error)]

    return design


def lead_word(lane, design, choices, placed):
    # Place hits as crafted_lane does, with every symbol past the choices at error +1 and kp 1
    def plan(symbol):
        error, kp = choices[symbol] if symbol < len(choices) else (1, 1)
        return design(symbol, error), kp

    current = lane.current.number
    flags = fine = 0
    for pixel in range(PIXELS):
        for bin_index, (which, half) in enumerate(lane.bin_targets()):
            if which is None:
                continue
            key = (current + which, half)
            if placed.get(key, 0) < plan(key[0])[0][half]:
                placed[key] = placed.get(key, 0) + 1
                flags |= 1 << pixel
                fine |= bin_index << (3 * pixel)
                break
    ahead = 1 if lane.half >= HALVES // 2 or lane.closed else 0
    return pack_stim(flags, fine, kp=plan(current + ahead)[1], ki=0)


def lead_target(lane):
    return lane.phase == LEAD_PHASE and lane.sample_freq() == LEAD_FREQ


def lead_halves(lane):
    # Return the halves of fine bin 5 in the target sample and the next, or None when a fine
    # bin of either sample falls outside the current symbol
    following = copy.deepcopy(lane)
    following.step(pack_stim())
    samples = [lane.bin_targets(), following.bin_targets()]
    if any(which != 0 for targets in samples for which, half in targets):
        return None
    return [targets[LEAD_BIN][1] for targets in samples]


def steer_lead_in(seed):
    # Choose each symbol's error and kp in turn, at ki 0, from runs of a copy of the lane with
    # every later symbol at error +1 and kp 1. Once the choice's own word has given way to
    # LEAD_FREQ, the phase must reach LEAD_PHASE in the fewest samples, and the lead-in ends when
    # that is under LEAD_HOLD_SAMPLES with both samples inside one symbol. Return the choices, the
    # target symbol and the halves of fine bin 5.
    design = lead_designs(seed)
    choices = []
    lane = Lane()
    placed = {}
    while len(choices) <= LEAD_SYMBOLS:
        ahead = 1 if lane.half >= HALVES // 2 or lane.closed else 0
        symbol = lane.current.number + ahead
        if symbol == len(choices):
            best = None
            for choice in LEAD_CHOICES:
                trial, trial_placed = copy.deepcopy((lane, placed))
                trial_choices = choices + [choice]
                while not (len(trial.symbols) > symbol + 1
                           and trial.sample > trial.symbols[symbol + 1].s_close + LOOP_DELAY):
                    trial.step(lead_word(trial, design, trial_choices, trial_placed))
                left = ((trial.phase - LEAD_PHASE) % UNIT) // 8
                target = None
                if left < LEAD_HOLD_SAMPLES:
                    for step in range(left):
                        trial.step(lead_word(trial, design, trial_choices, trial_placed))
                    halves = lead_halves(trial) if lead_target(trial) else None
                    if halves is None:
                        continue
                    target = (trial.current.number, halves)
                if best is None or left < best[0]:
                    best = (left, choice, target)
            choices.append(best[1])
            if best[2]:
                return choices, *best[2]
        lane.step(lead_word(lane, design, choices, placed))
    raise ValueError(f"boundary: phase {LEAD_PHASE:06X} not within {LEAD_HOLD_SAMPLES} samples "
                     f"after {LEAD_SYMBOLS} lead-in symbols")


def boundary_case(seed):
    # Steer the NCO phase to LEAD_PHASE at the word LEAD_FREQ and light fine bin 5 there and in
    # the next sample. Then drive the frequency word to its upper clamp with early-only counts,
    # where the NCO advances five halves in nearly every sample and three slots close in one
    # sample across many symbol ends, and pull it down to the lower clamp with late-only counts.
    rng = np.random.default_rng(seed)
    phases = ([("push", 4, (4, 15))] * 10 + [("edge", 4, (4, 15))] * 40
              + [(kind, 6, (4, 15)) for kind in ["tie6", "near6", "tie6_low"] * 4]
              + [("pull", 4, (15, 15))] * 20 + [("clean", 4, (0, 0))] * 8
              + [("empty", 4, (0, 0))] * 4)
    designs = []
    for kind, k, gains in phases:
        if kind in ("clean", "empty"):
            designs.append(design_symbol(rng, kind, k))
        else:
            designs.append(boundary_symbol(rng, kind))
    k_plan = [k for kind, k, gains in phases]
    gain_plan = [gains for kind, k, gains in phases]

    # Put the lead-in first, with a target symbol that holds only the hits of the two samples
    choices, target, halves = steer_lead_in(seed)
    choices += [(1, 1)] * (target - len(choices))
    design = lead_designs(seed)
    catch = [0] * HALVES
    for half in halves:
        catch[half] = PIXELS
    lead = [design(symbol, error) for symbol, (error, kp) in enumerate(choices)]
    designs = lead + [catch] + designs
    k_plan = [K_RESET] * (target + 1) + k_plan
    gain_plan = [(kp, 0) for error, kp in choices] + [(1, 0)] + gain_plan
    crossings = []
    states = {}

    def observe(lane):
        if lane.current.number == target:
            states[lane.sample] = (lane.half * UNIT + lane.phase, lane.sample_freq(),
                                   lane.bin_targets())
        freq = lane.sample_freq()
        whole = (lane.half * UNIT + lane.phase + BINS * freq) >> 24
        closes = whole // 2 - lane.half // 2
        if closes == 3 and lane.half // 2 + 2 >= SLOTS and not lane.closed:
            crossings.append(lane.current.number)

    lane, words = crafted_lane(designs, k_plan, gain_plan, observe)
    reached = [sample for sample, (start, freq, targets) in states.items()
               if start % UNIT == LEAD_PHASE and freq == LEAD_FREQ]
    if not reached:
        raise ValueError(f"boundary: symbol {target} does not reach phase {LEAD_PHASE:06X} "
                         f"at word {LEAD_FREQ:06X}")

    # Move the hits of both samples to fine bin 5. The drive lights bin 4 in the second, which
    # the model places in the same half, so the model's run on the new words must not change.
    catches = []
    for sample in (reached[0], reached[0] + 1):
        start, freq, targets = states[sample]
        flags, fine = stim_hits(words[sample])
        if flags != (1 << PIXELS) - 1:
            raise ValueError(f"boundary: sample {sample} lights pixels {flags:X}, not all four")
        for pixel in range(PIXELS):
            if targets[(fine >> (3 * pixel)) & 7] != targets[LEAD_BIN]:
                raise ValueError(f"boundary: pixel {pixel} of sample {sample} is not in the "
                                 f"half of fine bin {LEAD_BIN}")
        words[sample] = words[sample] >> 12 << 12 | sum(LEAD_BIN << (3 * pixel)
                                                       for pixel in range(PIXELS))
        catches.append((sample, start, freq))
    moved, words = run_lane(len(words), lambda model: words[model.sample])
    if ([(symbol.s_close, symbol.counts, symbol.freq) for symbol in moved.symbols]
            != [(symbol.s_close, symbol.counts, symbol.freq) for symbol in lane.symbols]):
        raise ValueError("boundary: the model runs differently with the hits in fine bin 5")

    case = LaneCase("boundary", moved, words)
    for (sample, start, freq), error in zip(catches, (-8, 8)):
        product = start + LEAD_BIN * freq
        case.notes.append(f"symbol {target}, sample {sample}: phase {start % UNIT:06X}, word "
                          f"{freq:06X}, fine bin {LEAD_BIN} in half {product >> 24}, "
                          f"{(product + error) >> 24} with 5 times the word {error:+d} LSB")
    case.notes.append(f"three slots closed across the end of {len(crossings)} symbols")
    return case


# Gain changes between short symbols
FREQ_HIGH = FREQ_NOM + FREQ_SPAN - 1
SHORTEST_SYMBOL = HALVES * UNIT // (BINS * FREQ_HIGH)
CLAMP_GAIN_CHANGES = 3
CLAMP_HOLD_SYMBOLS = 240


def error_symbol(rng, error, k=K_RESET):
    # Light k slots with a total of 4 each, split so that late minus early sums to error.
    # Slots 0, 1, 62 and 63 stay dark, because four pixels can't fill the last slot of one
    # symbol and the first of the next in the one sample that holds both.
    halves = [0] * HALVES
    steps = [0] * k
    for step in range(abs(error) // 2):
        steps[step % k] += 1 if error > 0 else -1
    slots = [2 + slot for slot in spaced_slots(rng, k, spacing=4, total=SLOTS - 4)]
    for slot, step in zip(slots, rng.permutation(steps)):
        halves[2 * slot] = 2 - int(step)
        halves[2 * slot + 1] = 2 + int(step)
    return halves


def filter_result(integ, error, kp, ki):
    integ = clamp(integ + gain(ki, error), -FREQ_SPAN, FREQ_SPAN - 1)
    return clamp(FREQ_NOM - integ - gain(kp, error), FREQ_NOM - FREQ_SPAN, FREQ_HIGH)


def short_gain_changes(symbols):
    # Return the symbols n whose next symbol closes SHORTEST_SYMBOL cycles later with other
    # gains, whose frequency word lies inside the clamp, and whose word would differ with
    # the gains of symbol n + 1. Only there does the settings load of symbol n + 1 come
    # before the filter of symbol n, so only there does a filter on the live gains fail.
    found = []
    integ = 0
    for symbol, following in zip(symbols, symbols[1:]):
        own = (symbol.settings.kp, symbol.settings.ki)
        other = (following.settings.kp, following.settings.ki)
        if (following.s_close - symbol.s_close == SHORTEST_SYMBOL and own != other
                and FREQ_NOM - FREQ_SPAN < symbol.freq < FREQ_HIGH
                and filter_result(integ, symbol.error, *other) != symbol.freq):
            found.append(symbol.number)
        integ = symbol.integ
    return found


def clamp_gains_case(seed):
    # Push the integrator to about -0x1F8000 with early halves only, then hold the frequency
    # word there with small errors of either sign while kp and ki change every one to four
    # symbols. Symbols there close 25 or 26 cycles apart.
    rng = np.random.default_rng(seed)
    gain_plan = [(4, 15)] * 7 + [(4, 14), (4, 13), (4, 12)]
    errors = [-16] * len(gain_plan)
    push = len(gain_plan)
    kp, ki = 8, 4
    while len(errors) < push + CLAMP_HOLD_SYMBOLS:
        change = rng.choice(["kp", "ki", "both"])
        if change != "ki":
            kp = int(rng.choice([value for value in range(1, 14) if value != kp]))
        if change != "kp":
            ki = int(rng.choice([value for value in range(0, 10) if value != ki]))
        for repeat in range(int(rng.integers(1, 5))):
            errors.append(int(rng.choice([-4, -2, 2, 4])))
            gain_plan.append((kp, ki))
    designs = [error_symbol(rng, error) for error in errors]
    k_plan = [K_RESET] * len(designs)

    # Run until the last designed symbol is decided
    samples = (32 * push + (SHORTEST_SYMBOL + 1) * CLAMP_HOLD_SYMBOLS + TAIL_SAMPLES
               + DECISION_MARGIN)
    lane, words = crafted_lane(designs, k_plan, gain_plan, samples=samples)
    case = LaneCase("clamp_gains", lane, words)
    symbols = [symbol for symbol in case.decided if symbol.number < len(designs)]
    wrong = [symbol.number for symbol, error in zip(symbols, errors) if symbol.error != error]
    found = short_gain_changes(case.decided)
    if wrong or len(symbols) < len(designs):
        raise ValueError(f"clamp_gains: {len(symbols)} of {len(designs)} symbols decided, "
                         f"errors differ from the design at symbols {wrong[:8]}")
    if len(found) < CLAMP_GAIN_CHANGES:
        raise ValueError(f"clamp_gains: {len(found)} gain changes between "
                         f"{SHORTEST_SYMBOL}-cycle symbols inside the clamp, "
                         f"{CLAMP_GAIN_CHANGES} wanted")
    held = symbols[push:]
    case.notes.append(f"{len(found)} gain changes between {SHORTEST_SYMBOL}-cycle symbols "
                      f"inside the clamp, first at symbol {found[0]}")
    case.notes.append(f"frequency word {min(symbol.freq for symbol in held):06X} to "
                      f"{max(symbol.freq for symbol in held):06X} over symbols "
                      f"{held[0].number} to {held[-1].number}")
    return case


# Each lane case takes the core_clk period in ps. The crafted ones place hits by sample and bin,
# so they come out the same at every period.
LANE_CASES = {
    "nominal": lambda cycle_ps: nominal_case(11, cycle_ps),
    "slow": lambda cycle_ps: drift_case("slow", 1.001, 12, cycle_ps),
    "fast": lambda cycle_ps: drift_case("fast", 0.999, 13, cycle_ps),
    "ties": lambda cycle_ps: ties_case(14),
    "freeze": lambda cycle_ps: freeze_case(15, cycle_ps),
    "kchange": lambda cycle_ps: kchange_case(16, cycle_ps),
    "slip": lambda cycle_ps: lane_slip_case(17, cycle_ps),
    "gains": lambda cycle_ps: gains_case(18, cycle_ps),
    "freeze_odd": lambda cycle_ps: freeze_odd_case(19, cycle_ps),
    "boundary": lambda cycle_ps: boundary_case(20),
    "clamp_gains": lambda cycle_ps: clamp_gains_case(30),
}


# Chip segments
@dataclass
class Segment:
    k: int
    plans: list
    photons: list
    patterns: list
    lanes: list
    samples: int
    windows: str = "all"
    enables: LaneEnable = field(default_factory=LaneEnable)
    enable_writes: list = field(default_factory=list)
    exchange: list = field(default_factory=list)
    status: list = field(default_factory=list)
    overflow: object = None
    notes: list = field(default_factory=list)

    def decided(self, lane):
        return self.lanes[lane].decided(self.samples)

    def kept(self, lane):
        return [symbol for symbol in self.decided(lane)
                if self.enables.enabled(lane, symbol.number)]

    def records(self):
        return [record_word(lane, symbol) for lane in range(LANES) for symbol in self.kept(lane)]


def build_segment(rng, plans, k=K_RESET, windows="all", configs=None, enables=None):
    cycle_ps = plans[0].cycle_ps
    photons = []
    patterns = []
    for lane, plan in enumerate(plans):
        placed, sent = lane_stream(rng, plan, lane)
        photons.extend(placed)
        patterns.append(sent)
    photons.sort()

    last = max(time_ps for time_ps, pixel in photons) // cycle_ps + HIT_LATENCY
    samples = last + TAIL_SAMPLES + DECISION_MARGIN
    lanes = []
    for lane in range(LANES):
        hits = lane_hits(photons, lane, cycle_ps)
        config = configs[lane] if configs else (lambda model: settings(k=k))
        model = Lane()
        for sample in range(samples):
            flags, fine = hits.get(sample, (0, 0))
            model.step(pack_stim(flags, fine, **config(model)))
        lanes.append(model)
    return Segment(k, plans, photons, patterns, lanes, samples, windows,
                   enables or LaneEnable())


def workload_case(seed, cycle_ps=CYCLE_PS):
    rng = np.random.default_rng(seed)
    plans = [nominal_plan(1000, rng, phase=0.0, cycle_ps=cycle_ps) for lane in range(LANES)]
    return [build_segment(rng, plans, windows="last")]


def ppm_case(ppm, seed, cycle_ps=CYCLE_PS):
    rng = np.random.default_rng(seed)
    scale = 1.0 / (1.0 + ppm * 1e-6)
    plans = [clean_plan(2500, scale=scale, jitter_ps=200.0, cycle_ps=cycle_ps)
             for lane in range(LANES)]
    return [build_segment(rng, plans, windows="last")]


# The bench's SPI host takes the same time for a frame at every period, so a
# case that its frames pace keeps its duration. At another period its
# lengths, and the steps between the symbols at which the host acts, are
# scaled to the same time. The workload and ppm cases measure a number of
# symbols of traffic and keep it.
def host_symbols(symbols, cycle_ps):
    return (symbols * CYCLE_PS + cycle_ps // 2) // cycle_ps


def host_schedule(symbols, cycle_ps):
    # Scale each step from the symbol before, since a host step follows the one before it
    scaled = []
    previous = 0
    for symbol in symbols:
        scaled.append((scaled[-1] if scaled else 0) + host_symbols(symbol - previous, cycle_ps))
        previous = symbol
    return scaled


def clean_segments(seed, lengths, ks=None, offsets=(0, 0, 0, 0), cycle_ps=CYCLE_PS):
    rng = np.random.default_rng(seed)
    ks = ks or [K_RESET] * len(lengths)
    segments = []
    for length, k in zip(lengths, ks):
        plans = [clean_plan(host_symbols(length, cycle_ps), k=k, offset=offsets[lane],
                            cycle_ps=cycle_ps)
                 for lane in range(LANES)]
        segments.append(build_segment(rng, plans, k))
    return segments


def gains_segments(seed, cycle_ps=CYCLE_PS):
    # A short segment at the reset gains, then a nominal one and an offset
    # clean one at kp 10 and ki 7, which LOOP_GAIN 0x070A selects.
    rng = np.random.default_rng(seed)
    gains = [lambda model: settings(kp=10, ki=7)] * LANES
    first = build_segment(rng, [clean_plan(host_symbols(40, cycle_ps), cycle_ps=cycle_ps)
                                for lane in range(LANES)])
    window = (0, host_symbols(GAINS_WINDOW_SYMBOLS, cycle_ps))
    nominal = build_segment(rng, [nominal_plan(host_symbols(1600, cycle_ps), rng, phase=0.0,
                                               cycle_ps=cycle_ps)
                                  for lane in range(LANES)],
                            windows=window, configs=gains)
    offsets = (0, 44, 0, 22)
    offset = build_segment(rng, [clean_plan(host_symbols(1500, cycle_ps), offset=offsets[lane],
                                            cycle_ps=cycle_ps)
                                 for lane in range(LANES)],
                           configs=gains)
    return [first, nominal, offset]


# Loop latency at the clamp (review row R20.2)
CLAMP_LOOP_GAIN = (4, 15)
CLAMP_ERROR = 16
CLAMP_STEPS = FREQ_SPAN // gain(CLAMP_LOOP_GAIN[1], CLAMP_ERROR)
CLAMP_LANES = (1, 2)
CLAMP_HOLD_ERRORS = (0, -2, -4)
CLAMP_LEAD = 12
CLAMP_STAGGER = 60
CLAMP_HOLD = 100
CLAMP_REST = 30
CLAMP_STRETCHES = 2
CLAMP_TAIL = 20
RESTART_SYMBOLS = 40
MIN_SHORT_SYMBOLS = 60
MIN_READS = 3

# Kinds of the steps in status_N.hex
BOTH_OPEN, AFTER_OVERTAKEN, BEFORE_LOAD, AFTER_LOAD, FIRST_LOAD, CORE_RESET = range(6)
CLAMP_READ_KINDS = 4

# The bench looks for the last record once a microsecond, and a record leaves
# the FIFO within a microsecond of its edge.
RECORD_WAIT_PS = 2000000


def clamp_errors(rng, lead, stretches, hold, rest, length):
    # Error of each designed symbol: symbol 0 empty, then nominal symbols, and
    # each stretch pushes the integrator to -FREQ_SPAN, holds the frequency word
    # at the clamp with errors of 0 or less, and brings it back to FREQ_NOM.
    errors = [None] + [0] * (lead - 1)
    for stretch in range(stretches):
        errors += [-CLAMP_ERROR] * CLAMP_STEPS
        errors += [int(rng.choice(CLAMP_HOLD_ERRORS)) for symbol in range(hold)]
        errors += [CLAMP_ERROR] * CLAMP_STEPS
        errors += [0] * rest
    return errors + [0] * (length - len(errors))


def crafted_segment(rng, errors_by_lane, run_samples, cycle_ps):
    # Place every hit in the half that the lane's own grid gives, as the crafted
    # lane cases do, and send it as a photon that reaches that sample and fine
    # bin. The lanes run at LOOP_GAIN 0x0F04, which the bench writes.
    kp, ki = CLAMP_LOOP_GAIN
    lanes = []
    photons = []
    patterns = []
    for lane_number, errors in enumerate(errors_by_lane):
        designs = [[0] * HALVES if error is None else error_symbol(rng, error) for error in errors]
        model, words = crafted_lane(designs, [K_RESET] * len(designs), [(kp, ki)] * len(designs),
                                    samples=run_samples)

        # photons at the centre of each fine bin
        hits = {}
        placed = []
        for sample, word in enumerate(words):
            flags, fine = stim_hits(word)
            if not flags:
                continue
            hits[sample] = (flags, fine)
            for pixel in range(PIXELS):
                if (flags >> pixel) & 1:
                    bin_index = (fine >> (3 * pixel)) & 7
                    time_ps = round((sample - HIT_LATENCY) * cycle_ps
                                    + (2 * bin_index + 1) * cycle_ps / (2 * BINS))
                    placed.append((time_ps, lane_number * PIXELS + pixel))
        early = min(time_ps for time_ps, pixel in placed) < 0
        if early or lane_hits(placed, lane_number, cycle_ps) != hits:
            raise ValueError(f"lane {lane_number}: photons do not give the crafted hits")

        # check that every designed symbol has its error
        decided = [symbol for symbol in model.symbols if symbol.number < len(designs)]
        wrong = [symbol.number for symbol in decided
                 if symbol.error != (errors[symbol.number] or 0)]
        if wrong or len(decided) < len(designs):
            raise ValueError(f"lane {lane_number}: {len(decided)} of {len(designs)} symbols closed, "
                             f"errors differ from the design at symbols {wrong[:8]}")
        lanes.append(model)
        photons.extend(placed)
        patterns.append([[slot for slot in range(SLOTS) if design[2 * slot] + design[2 * slot + 1]]
                         for design in designs])
    photons.sort()
    last = max(time_ps for time_ps, pixel in photons) // cycle_ps + HIT_LATENCY
    listed = last + TAIL_SAMPLES + DECISION_MARGIN
    return Segment(K_RESET, [None] * LANES, photons, patterns, lanes, listed)


def lane_closes(segment, lane):
    return [symbol.s_close for symbol in segment.lanes[lane].symbols]


def clamp_read_edge(kind, previous, close):
    # Edge that registers a read of each kind at a 25-cycle symbol n, from the
    # s_close of n - 1 and n. A read shows the field as it is after the edge
    # before, so a read at a load's own edge still shows the older value.
    return {BOTH_OPEN: load_edge(previous), AFTER_OVERTAKEN: load_edge(previous) + 1,
            BEFORE_LOAD: load_edge(close), AFTER_LOAD: load_edge(close) + 1}[kind]


def place_clamp_reads(segment, cycle_ps):
    # Take the 25-cycle symbols whose predecessor and successor are at least 26
    # cycles long, in time order over the clamped lanes, and give them the four
    # kinds of read in turn, one frame apart.
    candidates = []
    for lane in CLAMP_LANES:
        closes = lane_closes(segment, lane)
        for n in range(2, len(closes) - 1):
            if (closes[n] - closes[n - 1] == SHORTEST_SYMBOL
                    and closes[n - 1] - closes[n - 2] > SHORTEST_SYMBOL
                    and closes[n + 1] - closes[n] > SHORTEST_SYMBOL
                    and closes[n] + DECISION_MARGIN <= segment.samples):
                candidates.append((closes[n], lane, n))
    candidates.sort()

    spacing = access_spacing(READ_LEAD_PS, READ_LEAD_PS, cycle_ps) + 1
    earliest = access_spacing(0, 0, cycle_ps)
    reads = []
    for close, lane, n in candidates:
        kind = len(reads) % CLAMP_READ_KINDS
        closes = lane_closes(segment, lane)
        edge = clamp_read_edge(kind, closes[n - 1], close)
        if edge < earliest:
            continue
        if kind == BOTH_OPEN and open_after(closes, edge - 1) != [closes[n - 1], close]:
            raise ValueError(f"lane {lane} symbol {n}: two measurements not open at edge {edge}")
        reads.append((kind, field_read(closes, edge, measured=True), lane, n, close, edge))
        earliest = edge + spacing
    return reads


def clamp_reset(segment, after):
    # Set the core soft reset at an edge w in the middle of a measurement of a
    # clamped lane, so that its NCO load never comes. A register file that keeps
    # that measurement ends it at the lane's first NCO load after the restart.
    lane = CLAMP_LANES[0]
    closes = lane_closes(segment, lane)
    for n in range(1, len(closes)):
        edge = (open_edge(closes[n]) + load_edge(closes[n])) // 2
        if edge >= after and closes[n] - closes[n - 1] > SHORTEST_SYMBOL:
            if open_after(closes, edge) != [closes[n]]:
                raise ValueError(f"lane {lane}: measurement of symbol {n} not open at edge {edge}")
            return (CORE_RESET, 0, lane, n, closes[n], edge)
    raise ValueError(f"lane {lane}: no symbol to set the core soft reset in after edge {after}")


def symbol_gaps(segment, lane):
    closes = lane_closes(segment, lane)
    return [b - a for a, b in zip(closes, closes[1:])]


def clamp_segments(seed, cycle_ps=CYCLE_PS):
    # Segment 3 of gains: lanes 1 and 2 reach the upper clamp twice each, with
    # 25- and 26-cycle symbols there and 32-cycle ones between, and lanes 0 and
    # 3 stay nominal. Loop-latency reads fall at 25-cycle symbols, and the core
    # soft reset is set in the middle of a measurement at the end. Segment 4
    # starts after it with a read right after the first NCO load.
    rng = np.random.default_rng(seed)
    lead = host_symbols(CLAMP_LEAD, cycle_ps)
    stagger = host_symbols(CLAMP_STAGGER, cycle_ps)
    hold = host_symbols(CLAMP_HOLD, cycle_ps)
    rest = host_symbols(CLAMP_REST, cycle_ps)
    length = (lead + stagger + CLAMP_STRETCHES * (2 * CLAMP_STEPS + hold + rest)
              + host_symbols(CLAMP_TAIL, cycle_ps))
    starts = {CLAMP_LANES[0]: lead, CLAMP_LANES[1]: lead + stagger}
    errors = [clamp_errors(rng, starts[lane], CLAMP_STRETCHES, hold, rest, length)
              if lane in starts else clamp_errors(rng, length, 0, 0, 0, length)
              for lane in range(LANES)]
    run_samples = 32 * length + math.ceil(4 * FRAME_PS / cycle_ps) + 4 * TAIL_SAMPLES
    clamped = crafted_segment(rng, errors, run_samples, cycle_ps)

    # refuse a draw with too few 25-cycle symbols or reads
    reads = place_clamp_reads(clamped, cycle_ps)
    kinds = [sum(read[0] == kind for read in reads) for kind in range(CLAMP_READ_KINDS)]
    short = {lane: symbol_gaps(clamped, lane).count(SHORTEST_SYMBOL) for lane in CLAMP_LANES}
    if min(short.values()) < MIN_SHORT_SYMBOLS or min(kinds) < MIN_READS:
        raise ValueError(f"clamp segment: 25-cycle symbols by lane {short}, reads by kind {kinds}, "
                         f"at least {MIN_SHORT_SYMBOLS} and {MIN_READS} wanted")

    # core soft reset after the last read and the last listed record
    after = max(reads[-1][5] + access_spacing(READ_LEAD_PS, WRITE_LEAD_PS, cycle_ps),
                clamped.samples + math.ceil((RECORD_WAIT_PS + WRITE_LEAD_PS) / cycle_ps)
                + ACCESS_EDGES)
    reset = clamp_reset(clamped, after)
    clamped.status = reads + [reset]

    # restart at nominal and read right after the first NCO load that the bench can reach
    symbols = host_symbols(RESTART_SYMBOLS, cycle_ps)
    restart = crafted_segment(rng, [clamp_errors(rng, symbols, 0, 0, 0, symbols)] * LANES, None,
                              cycle_ps)
    lane = CLAMP_LANES[0]
    closes = lane_closes(restart, lane)
    edge = max(load_edge(closes[0]) + 1, first_read_after_release(cycle_ps))
    restart.status = [(FIRST_LOAD, field_read(closes, edge, measured=True), lane, 1, closes[1],
                       edge)]

    pairs = {lane: sum(a == b == SHORTEST_SYMBOL for a, b in zip(symbol_gaps(clamped, lane),
                                                                 symbol_gaps(clamped, lane)[1:]))
             for lane in CLAMP_LANES}
    clamped.notes = [f"lane {lane}: {short[lane]} symbols of {SHORTEST_SYMBOL} cycles, "
                     f"{pairs[lane]} of them right after another" for lane in CLAMP_LANES]
    clamped.notes.append("reads " + ", ".join(f"{count} of kind {kind}"
                                              for kind, count in enumerate(kinds))
                         + f", from edge {reads[0][5]} to {reads[-1][5]}")
    clamped.notes.append(f"core soft reset at edge {reset[5]}, in lane {reset[2]}'s measurement "
                         f"of symbol {reset[3]} (s_close {reset[4]})")
    first, second = load_edge(closes[0]), load_edge(closes[1])
    restart.notes = [f"lane {lane} read at edge {edge}, NCO loads at edges {first} and {second}, "
                     + ("so the read falls between them" if edge <= second else
                        "so the read falls after both")]
    return [clamped, restart]

# Lane enable segments
ENABLE_SPACING = 24


def enable_segment(rng, symbols, k, writes, initial=LANE_ENABLE_RESET, cycle_ps=CYCLE_PS):
    # The writes are (symbol, mask, exact) with the first symbol that each
    # new mask governs. An exact write is one that the bench places between
    # the records of two symbols in traffic.
    plans = [clean_plan(symbols, k=k, cycle_ps=cycle_ps) for lane in range(LANES)]
    segment = build_segment(rng, plans, k)
    set_enable_writes(segment, writes, initial)
    return segment


def set_enable_writes(segment, writes, initial=LANE_ENABLE_RESET):
    segment.enables = LaneEnable([(symbol, mask) for symbol, mask, exact in writes], reset=initial)
    segment.enable_writes = [(0, initial, False)] + list(writes)


def enable_entries(segment):
    # Return one word for each write: bit 60 set for a write in traffic,
    # 59:40 the largest s_close of symbol - 1 and 39:20 the smallest s_close
    # of the symbol itself over the lanes that the write changes, 19:16 the
    # mask and 15:0 the first symbol that it governs.
    entries = []
    mask = LANE_ENABLE_RESET
    for symbol, new, exact in segment.enable_writes:
        changed = [lane for lane in range(LANES) if ((mask ^ new) >> lane) & 1]
        closes = [segment.lanes[lane].symbols for lane in changed]
        old_close = max((symbols[symbol - 1].s_close for symbols in closes if symbol > 0),
                        default=0)
        new_close = min((symbols[symbol].s_close for symbols in closes), default=0)
        if exact:
            low, high = enable_window(old_close, new_close, segment.k)
            if low > high:
                raise ValueError(f"symbol {symbol}: no edge for the write between "
                                 f"s_close {old_close} and {new_close} at k = {segment.k}")
        entries.append((int(exact) << 60) | (old_close << 40) | (new_close << 20)
                       | (new << 16) | symbol)
        mask = new
    return entries


def enable_case(seed, cycle_ps=CYCLE_PS):
    # Disable and enable single lanes at k = 4 until all four are disabled
    rng = np.random.default_rng(seed)
    masks = [0xD, 0xC, 0xE, 0xF, 0xB, 0x9, 0x8, 0x0]
    *starts, length = host_schedule([12 + ENABLE_SPACING * index for index in range(len(masks))]
                                    + [200], cycle_ps)
    writes = [(start, mask, True) for start, mask in zip(starts, masks)]
    return [enable_segment(rng, length, K_RESET, writes, cycle_ps=cycle_ps)]


def enable_resets_case(seed, cycle_ps=CYCLE_PS):
    # Segment 0 runs into the core soft reset with lane 2 disabled, segment 1
    # at K_MAX starts under a mask written in that reset and meets the output
    # soft reset, and segment 2 follows the pin reset.
    rng = np.random.default_rng(seed)
    start, length = host_schedule([12, 60], cycle_ps)
    first = enable_segment(rng, length, K_RESET, [(start, 0xB, True)], cycle_ps=cycle_ps)
    masks = [0x7, 0x6, 0x7, 0x5, 0xF, 0xE]
    exact = [True, True, True, True, False, True]
    *starts, length = host_schedule([10, 35, 59, 83, 131, 165, 220], cycle_ps)
    writes = list(zip(starts, masks, exact))
    second = enable_segment(rng, length, K_MAX, writes, initial=0x5, cycle_ps=cycle_ps)
    start, length = host_schedule([7, 40], cycle_ps)
    third = enable_segment(rng, length, K_RESET, [(start, 0xD, True)], cycle_ps=cycle_ps)
    return [first, second, third]


# Exchange of a dropped record at a full FIFO (R11.3)
EXCHANGE_PLACES = 2
EXCHANGE_SYMBOLS = {"full": 130, "first": 240, "closed": 264, "second": 336, "restored": 405}
EXCHANGE_LENGTH = 460


def exchange_symbols(cycle_ps, depth=FIFO_DEPTH):
    # The bench fills the FIFO before the first write, so a deeper FIFO moves
    # every step by the symbols that its extra records take.
    later = (depth - FIFO_DEPTH) // LANES
    steps = [symbol + later for symbol in EXCHANGE_SYMBOLS.values()] + [EXCHANGE_LENGTH + later]
    *starts, length = host_schedule(steps, cycle_ps)
    return dict(zip(EXCHANGE_SYMBOLS, starts)), length


# Edges from the bench raising out_ready to the write side seeing the place
# that the first read frees: three out_clk edges for the ready synchronizer
# and the read pointer's register, then three core_clk edges for the
# pointer's synchronizer and the full flag
OUT_CLK_PS = 10000
READ_OUT_CLK_EDGES = 3
READ_CORE_EDGES = 3
READ_MARGIN_EDGES = 3


def read_edges(cycle_ps):
    out_edges = math.ceil(READ_OUT_CLK_EDGES * OUT_CLK_PS / cycle_ps)
    return out_edges + READ_CORE_EDGES + READ_MARGIN_EDGES


def record_schedule(segment):
    # Return the demapper's service of every decision of the segment, by
    # lane and symbol
    schedule = {}
    for lane in range(LANES):
        for symbol in segment.decided(lane):
            schedule[(lane, symbol.number)] = Decision(lane, symbol.k,
                                                       symbol.s_close + DECISION_SHOWN)
    serve(list(schedule.values()))
    return schedule


def fifo_outcomes(segment, schedule, symbols, places, enables=None, depth=FIFO_DEPTH):
    # Run the FIFO write side, places short of full and with nothing read,
    # over the kept records of the given symbols in the order in which the
    # demapper registers them. Return (lane, symbol, written) for each, and
    # EVENTS[4] after the last.
    enables = enables or segment.enables
    records = sorted((schedule[(lane, number)].record, lane, number)
                     for lane in range(LANES) for number in symbols
                     if enables.enabled(lane, number))
    fifo = RecordFifo(depth)
    fifo.level = depth - places
    outcomes = []
    for edge, lane, number in records:
        outcomes.append((lane, number, fifo.edge(record=True) == "written"))
    fifo.edge()
    return outcomes, fifo.events


def enable_exchange_case(seed, cycle_ps=CYCLE_PS, depth=FIFO_DEPTH):
    # Lanes X, Y and Z are the first three that the demapper serves in the
    # second window and W the fourth. With two places left in a full FIFO,
    # the records of X, Y and Z in the first window leave Z's dropped and
    # set EVENTS[4]. In the second, X is disabled, so Z's record takes the
    # place that X's would have taken and EVENTS[4] stays clear.
    rng = np.random.default_rng(seed)
    symbols, length = exchange_symbols(cycle_ps, depth)
    segment = enable_segment(rng, length, K_RESET, [], cycle_ps=cycle_ps)
    schedule = record_schedule(segment)
    order = sorted(range(LANES), key=lambda lane: schedule[(lane, symbols["second"])].record)
    x, y, z, w = order
    both = (1 << y) | (1 << z)
    set_enable_writes(segment, [(symbols["full"], 0x0, True),
                                (symbols["first"], both | (1 << x), True),
                                (symbols["closed"], 0x0, True),
                                (symbols["second"], both, True),
                                (symbols["restored"], LANE_ENABLE_RESET, True)])

    first, first_events = fifo_outcomes(segment, schedule,
                                        range(symbols["first"], symbols["closed"]),
                                        EXCHANGE_PLACES, depth=depth)
    dropped = [(lane, number) for lane, number, written in first if not written]
    if dropped[0] != (z, symbols["first"]) or not first_events:
        raise ValueError(f"first window drops {dropped[0]}, not lane {z}")
    second, second_events = fifo_outcomes(segment, schedule, [symbols["second"]],
                                          EXCHANGE_PLACES, depth=depth)
    if not all(written for lane, number, written in second) or second_events:
        raise ValueError("second window drops a record")
    counter = LaneEnable([(0, both | (1 << x))])
    unchanged = fifo_outcomes(segment, schedule, [symbols["second"]], EXCHANGE_PLACES,
                              counter, depth)[0]
    if [(lane, written) for lane, number, written in unchanged] != [(x, True), (y, True),
                                                                     (z, False)]:
        raise ValueError("lane X enabled in the second window does not drop Z")

    # Raise out_ready after the last record of the second window, so that the
    # first place it frees is seen before the first record of the next symbol.
    closes = [segment.lanes[lane].symbols for lane in (y, z)]
    ready_edge = max(record_edges(lane[symbols["second"]].s_close, K_RESET)[1]
                     for lane in closes) + 1
    next_edge = min(record_edges(lane[symbols["second"] + 1].s_close, K_RESET)[0]
                    for lane in closes)
    if ready_edge + read_edges(cycle_ps) > next_edge:
        raise ValueError(f"out_ready at edge {ready_edge} is too late for edge {next_edge}")

    words = {(lane, symbol.number): record_word(lane, symbol)
             for lane in range(LANES) for symbol in segment.decided(lane)}
    segment.exchange = ([(1, written, words[(lane, number)])
                         for lane, number, written in first if number == symbols["first"]]
                        + [(2, written, words[(lane, number)]) for lane, number, written in second]
                        + [(3, False, ready_edge)])
    segment.notes = [f"X, Y, Z, W = lanes {x}, {y}, {z}, {w}",
                     f"first window, symbol {symbols['first']}: lane {z} dropped, EVENTS[4] set",
                     f"second window, symbol {symbols['second']}: lanes {y} and {z} written, "
                     f"out_ready raised at edge {ready_edge}, next record at edge {next_edge}"]
    return [segment]


def first_exchange_case(seed, cycle_ps=CYCLE_PS, tries=8, depth=FIFO_DEPTH):
    # The lanes' order of service depends on their drawn phases and on the loop, so a draw can
    # serve the two windows in different orders. Take the first seed from the given one whose
    # draw serves both in the same order.
    for attempt in range(seed, seed + tries):
        try:
            return enable_exchange_case(attempt, cycle_ps, depth)
        except ValueError as error:
            print(f"enable_exchange: seed {attempt} at {cycle_ps} ps does not build ({error})")
    raise ValueError(f"enable_exchange: no seed from {seed} to {seed + tries - 1} builds at {cycle_ps} ps")


# Stalls from an empty FIFO, whose first refused record the model predicts
STALL_TAIL = 64
QUIET_EDGES = 4
BURST_MASK = 0x7
BURST_SWITCH = 15


@dataclass
class Overflow:
    # The first refused record of each lane as an index into its records,
    # the first refused record of all, a FIFO_LEVEL read placed in the quiet
    # edges before the burst that holds it, and the records taken before it
    first_refused: list
    record: int
    read_edge: int
    level: int
    taken: int


def overflow_prediction(segment, depth, consecutive=False):
    # Run a FIFO that nothing reads over the kept records in the order in
    # which the demapper registers them. A record registered at edge e is
    # written or refused at e + 1.
    schedule = record_schedule(segment)
    order = sorted((schedule[(lane, symbol.number)].record, lane, position)
                   for lane in range(LANES)
                   for position, symbol in enumerate(segment.kept(lane)))
    fifo = RecordFifo(depth)
    outcomes = [(edge, lane, position, fifo.edge(record=True))
                for edge, lane, position in order]
    refused = [index for index, outcome in enumerate(outcomes) if outcome[3] == "overflow"]
    if not refused:
        raise ValueError(f"no record of the segment finds the {depth}-record FIFO full")
    first = refused[0]
    first_refused = []
    for lane in range(LANES):
        lane_refused = [position for edge, other, position, outcome in outcomes[first:]
                        if other == lane]
        first_refused.append(lane_refused[0] if lane_refused else len(segment.kept(lane)))

    # The burst that meets the full FIFO starts after the last gap of more
    # than QUIET_EDGES edges between records.
    start = first
    while start > 0 and outcomes[start][0] - outcomes[start - 1][0] <= QUIET_EDGES:
        start -= 1
    if start == 0:
        raise ValueError("no quiet edges before the burst that overflows")
    before, after = outcomes[start - 1][0], outcomes[start][0]
    read_edge = (before + after) // 2
    if min(read_edge - before, after - read_edge) < QUIET_EDGES:
        raise ValueError(f"records at edges {before} and {after} leave no quiet edge for the read")
    if consecutive:
        burst = [outcome[0] for outcome in outcomes[start:start + LANES]]
        if burst != list(range(burst[0], burst[0] + LANES)):
            raise ValueError(f"the burst that overflows comes at edges {burst}")

    # A read carried out at edge n returns the level after edge n - 1, which
    # holds the records registered up to n - 2.
    level = sum(1 for edge, lane, position, outcome in outcomes
                if outcome == "written" and edge <= read_edge - 2)
    lane, position = outcomes[first][1], outcomes[first][2]
    record = record_word(lane, segment.kept(lane)[position])
    return Overflow(first_refused, record, read_edge, level, first)


def buffer_peak(segment):
    # Return the most records that the deep FIFO's write buffer holds over
    # the segment's kept records, when every record is accepted
    schedule = record_schedule(segment)
    accepted = [schedule[(lane, symbol.number)].record + 1
                for lane in range(LANES) for symbol in segment.kept(lane)]
    return buffer_run(accepted).peak


def predicted_stall(rng, release, k, cycle_ps, writes=(), initial=LANE_ENABLE_RESET,
                    consecutive=False):
    # Take enough symbols to overflow with every lane, and a tail for the
    # records that follow the stall
    symbols = (release.overflow_point + LANES - 1) // LANES + STALL_TAIL
    if writes:
        symbols += writes[-1][0]
    segment = enable_segment(rng, symbols, k, list(writes), initial, cycle_ps)
    overflow = overflow_prediction(segment, release.fifo_depth, consecutive)
    segment.overflow = overflow
    segment.notes.append(f"stall from an empty FIFO: record {overflow.taken} "
                         f"({overflow.record:08X}) is the first refused, by lane from record "
                         f"{overflow.first_refused}; FIFO_LEVEL {overflow.level} at edge "
                         f"{overflow.read_edge}; write buffer holds at most {buffer_peak(segment)}")
    return segment


def deep_stall_segments(seed, stall_seed, release, cycle_ps=CYCLE_PS):
    # Segment 0 is release 2.1's traffic, long enough for the stalls and
    # drains of the deeper FIFO. Segment 1 fills it at k = 4 from every lane,
    # and segment 2 at k = 1 with three lanes for the first symbols, so that a
    # burst of four records on consecutive edges meets three free places.
    extra = (release.fifo_depth - FIFO_DEPTH) // LANES
    traffic = clean_segments(seed, [800 + 8 * extra], cycle_ps=cycle_ps)
    rng = np.random.default_rng(stall_seed)
    full = predicted_stall(rng, release, K_RESET, cycle_ps)
    burst = predicted_stall(rng, release, 1, cycle_ps, [(BURST_SWITCH, LANE_ENABLE_RESET, True)],
                            initial=BURST_MASK, consecutive=True)
    return traffic + [full, burst]


def chip_cases(release=BASE_RELEASE):
    # Release 2.1's cases, with the deep FIFO's stalls and exchange where the
    # depth differs
    cases = dict(CHIP_CASES)
    if release.fifo_depth != FIFO_DEPTH:
        depth = release.fifo_depth
        cases["stalls"] = lambda cycle_ps: deep_stall_segments(25, 35, release, cycle_ps)

        # The resets run holds the FIFO half full before two resets of segment 0.
        fill = release.fifo_depth // (2 * LANES)
        cases["resets"] = lambda cycle_ps: clean_segments(24, [1300 + 2 * fill, 100, 60],
                                                          cycle_ps=cycle_ps)
        cases["enable_exchange"] = lambda cycle_ps: first_exchange_case(33, cycle_ps, depth=depth)
    return cases


# Each chip case takes the core_clk period in ps.
CHIP_CASES = {
    "workload": lambda cycle_ps: workload_case(21, cycle_ps),
    "ppm_plus": lambda cycle_ps: ppm_case(500, 22, cycle_ps),
    "ppm_minus": lambda cycle_ps: ppm_case(-500, 23, cycle_ps),
    "resets": lambda cycle_ps: clean_segments(24, [1300, 100, 60], cycle_ps=cycle_ps),
    "stalls": lambda cycle_ps: clean_segments(25, [800], cycle_ps=cycle_ps),
    "spi": lambda cycle_ps: clean_segments(26, [950, 100], cycle_ps=cycle_ps),
    "kchange": lambda cycle_ps: clean_segments(27, [260, 100, 40], [K_RESET, K_MAX, 1],
                                               cycle_ps=cycle_ps),
    "slip": lambda cycle_ps: clean_segments(28, [1500], offsets=(20, 5, 63, 0),
                                            cycle_ps=cycle_ps),
    "gains": lambda cycle_ps: gains_segments(29, cycle_ps) + clamp_segments(34, cycle_ps),
    "enable": lambda cycle_ps: enable_case(31, cycle_ps),
    "enable_resets": lambda cycle_ps: enable_resets_case(32, cycle_ps),
    "enable_exchange": lambda cycle_ps: first_exchange_case(33, cycle_ps),
}


# File writers
def write_hex(path, title, words, digits):
    lines = [f"// Generated by {GENERATOR}: {title}"]
    lines.extend(f"{word:0{digits}X}" for word in words)
    Path(path).write_text("\n".join(lines) + "\n")


def lane_meta(case, cycle_ps=CYCLE_PS):
    # Give the lane bench the count of samples and symbols, each cycle of the schedule that it
    # checks, and the core_clk period of the case.
    return [case.samples, len(case.decided), WINDOW_DONE, LOOP_DELAY, DECISION_PUSH,
            FREEZE_SHOWN, SYMBOL_SHOWN, SLIP_PENDING, SLIP_DONE, cycle_ps]


def status_symbols(case):
    # Return the decided symbols and the one after them, so that the status shown for the last
    # decided symbol has an end. That one must have ended and taken its settings in the stimulus.
    decided = case.decided
    following = case.lane.symbols[len(decided):len(decided) + 1]
    if (not following or following[0].s_end is None
            or following[0].s_close + SETTINGS_EDGE >= case.samples):
        raise ValueError(f"lane case {case.name}: the symbol after the last decided one "
                         f"does not end in the stimulus")
    symbols = decided + following
    for symbol in symbols:
        if not 0 <= symbol.s_end - symbol.s_close < 256:
            raise ValueError(f"lane case {case.name}: symbol {symbol.number} ends "
                             f"{symbol.s_end - symbol.s_close} samples after its close")
    return symbols


def write_lane_case(directory, case, cycle_ps=CYCLE_PS):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    symbols = case.decided
    title = f"lane case {case.name}"

    write_hex(directory / "meta.hex", title, lane_meta(case, cycle_ps), 8)
    write_hex(directory / "stim.hex", title, case.words, 10)
    write_hex(directory / "decisions.hex", title,
              [((symbol.number & SYMBOL_MASK) << 48) | (symbol.k << 40)
               | (int(symbol.erased) << 36) | symbol.slot_field for symbol in symbols], 16)
    write_hex(directory / "loop.hex", title,
              [(symbol.s_close << 32) | symbol.freq for symbol in symbols], 16)
    write_hex(directory / "window.hex", title,
              [((symbol.number & SYMBOL_MASK) << 48) | (((symbol.location << 4) | word) << 40)
               | ((symbol.number & 1) << 32) | data
               for symbol in symbols for word, data in enumerate(symbol.words)], 16)
    write_hex(directory / "freeze.hex", title,
              [(symbol.s_close << 32) | ((symbol.s_end - symbol.s_close) << 24)
               | (int(symbol.frozen_next) << 16) | symbol.freeze_symbol
               for symbol in status_symbols(case)], 16)


def write_release(directory, cycle_ps, release=BASE_RELEASE):
    # The chip bench takes its expected REVISION and loop latency, its core_clk
    # period and the edge of its lock losses from this file in the root of its
    # cases. Release 2.1's file ends there, and the bench reads such a file as
    # release 2.1's chip. A later release adds its ID, its FIFO depth and the
    # records that a stalled FIFO takes before it refuses one.
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    words = [REVISION, LOOP_LATENCY, cycle_ps, loss_edge(cycle_ps)]
    title = ("expected REVISION, loop latency in cycles, core_clk period in ps and "
             "lock-loss edge")
    if release != BASE_RELEASE:
        words = [release.revision, LOOP_LATENCY, cycle_ps, loss_edge(cycle_ps), release.chip_id,
                 release.fifo_depth, release.overflow_point]
        title = (f"release {release.name}: expected REVISION, loop latency in cycles, core_clk "
                 f"period in ps, lock-loss edge, ID, FIFO depth and overflow point in records")
    write_hex(directory / "release.hex", title, words, 8)


def write_chip_case(directory, name, segments):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for index, segment in enumerate(segments):
        title = f"chip case {name}, segment {index}, k = {segment.k}"
        records = segment.records()
        write_hex(directory / f"meta_{index}.hex", title,
                  [len(segment.photons), len(records), segment.k], 8)
        write_hex(directory / f"photons_{index}.hex", title,
                  [(pixel << 44) | time_ps for time_ps, pixel in segment.photons], 12)
        write_hex(directory / f"records_{index}.hex", title, records, 8)

        windows = []
        for lane in range(LANES):
            symbols = segment.decided(lane)
            if segment.windows == "last":
                symbols = symbols[-WINDOW_KEEP:]
            elif segment.windows != "all":
                first, last = segment.windows
                symbols = [symbol for symbol in symbols if first <= symbol.number < last]
            windows.extend(((lane << 56) | ((symbol.number & SYMBOL_MASK) << 40)
                            | (word << 32) | data)
                           for symbol in symbols for word, data in enumerate(symbol.words)
                           if data)
        write_hex(directory / f"windows_{index}.hex", title, windows, 16)

        if segment.enable_writes:
            write_hex(directory / f"enables_{index}.hex", title, enable_entries(segment), 16)
        if segment.status:
            write_hex(directory / f"status_{index}.hex", title,
                      [(kind << 60) | (int(value > 0) << 59) | (lane << 56)
                       | ((symbol & SYMBOL_MASK) << 40) | (s_close << 20) | edge
                       for kind, value, lane, symbol, s_close, edge in segment.status], 16)
        if segment.overflow:
            overflow = segment.overflow
            write_hex(directory / f"overflow_{index}.hex",
                      f"{title}: first refused record of each lane, first refused record, "
                      f"FIFO_LEVEL read edge and level, records taken",
                      overflow.first_refused + [overflow.record, overflow.read_edge,
                                                overflow.level, overflow.taken], 8)
        if segment.exchange:
            write_hex(directory / f"exchange_{index}.hex", title,
                      [(kind << 60) | (int(written) << 59) | value
                       for kind, written, value in segment.exchange], 16)

        write_hex(directory / f"sent_{index}.hex", title,
                  [(lane << 56) | ((number & SYMBOL_MASK) << 40) | pattern_index(slots)
                   for lane in range(LANES)
                   for number, slots in enumerate(segment.patterns[lane])], 16)
