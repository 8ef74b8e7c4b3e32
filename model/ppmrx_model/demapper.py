# Demapper and record format

from math import comb

from .params import SLOTS


def pattern_index(slots):
    ordered = sorted(slots)
    return sum(comb(slot, rank + 1) for rank, slot in enumerate(ordered))


def index_pattern(index, k):
    # Invert the combinatorial number system, largest slot first.
    slots = []
    for rank in range(k, 0, -1):
        slot = rank - 1
        while comb(slot + 1, rank) <= index:
            slot += 1
        slots.append(slot)
        index -= comb(slot, rank)
    return sorted(slots)


def bits_per_record(k):
    return comb(SLOTS, k).bit_length() - 1


def record_word(lane, decision):
    index = 0 if decision.erased else pattern_index(decision.chosen)
    return (lane << 30) | (int(decision.erased) << 29) | ((decision.number & 3) << 27) | index
