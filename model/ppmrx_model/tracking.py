# Lock and symbol error measurement

from dataclasses import dataclass

from .params import HIT_LATENCY, SLOTS

LOCK_HALVES = 0.5
SETTLE_SYMBOLS = 100


@dataclass
class Tracking:
    lock_symbol: int
    offset_slots: int
    slips: int
    outside: float
    centre_ps: float
    rms_ps: float
    peak_ps: float
    after_lock: int
    erased: int
    wrong: int


def phase_offsets(symbols, plan):
    # Offset of the lane grid from the stream, in halves
    half_ps = plan.slot_ps / 2
    offsets = []
    for symbol in symbols:
        time_ps = (symbol.s_close - HIT_LATENCY) * plan.cycle_ps
        offsets.append(symbol.position - (time_ps - plan.origin_ps) / half_ps)
    return offsets


def measure(symbols, plan, patterns):
    # Take the lock point as the mean offset over the last quarter, because
    # the truncated fine time moves it off the slot centre by a fraction of
    # a bin that depends on the photon statistics.
    symbols = [symbol for symbol in symbols if symbol.number < plan.symbols]
    offsets = phase_offsets(symbols, plan)
    tail = offsets[3 * len(offsets) // 4:]
    centre = sum(tail) / len(tail)
    deviations = [offset - centre for offset in offsets]

    # Lock at the first symbol from which the grid stays within one fine
    # bin of the lock point for SETTLE_SYMBOLS symbols
    inside = [abs(value) < LOCK_HALVES for value in deviations]
    lock = next((index for index in range(len(inside))
                 if all(inside[index:index + SETTLE_SYMBOLS])), len(inside))
    settled = deviations[lock:]
    half_ps = plan.slot_ps / 2
    rms = (sum(value * value for value in settled) / len(settled)) ** 0.5 if settled else 0.0
    peak = max((abs(value) for value in settled), default=0.0)
    outside = sum(not value for value in inside[lock:]) / len(settled) if settled else 0.0
    slips = len({round(offset / 2) for offset in offsets[lock:]}) - 1 if settled else 0

    # Compare decisions with the slots sent, at the slot offset reached
    pulses = {start + slot
              for start, slots in zip(plan.symbol_starts(), patterns)
              for slot in slots}
    offset_slots = round(centre / 2)
    erased = wrong = 0
    first_slot = 0
    for index, symbol in enumerate(symbols):
        if index >= lock:
            base = first_slot - offset_slots
            expected = [slot for slot in range(SLOTS) if base + slot in pulses]
            if symbol.erased:
                erased += 1
            elif sorted(symbol.chosen) != expected:
                wrong += 1
        first_slot += SLOTS + symbol.slip
    return Tracking(lock, offset_slots, slips, outside, centre * half_ps, rms * half_ps,
                    peak * half_ps, len(symbols) - lock, erased, wrong)
