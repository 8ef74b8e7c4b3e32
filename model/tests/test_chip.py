# Chip segment tests

import numpy as np
import pytest

from ppmrx_model.cases import build_segment, clean_plan, settings
from ppmrx_model.demapper import pattern_index
from ppmrx_model.params import K_RESET, LANES, SLOTS

OFFSETS = (20, 5, 63, 0)


def test_slip_aligns_clean_streams():
    # Slip each lane by its stream offset in mid-traffic, as the host does
    # through LANE_SLIP, and expect every later record to match the sent one.
    rng = np.random.default_rng(28)
    plans = [clean_plan(120, offset=offset) for offset in OFFSETS]

    def slipper(offset):
        return lambda lane: settings(slip_req=int(bool(offset) and lane.sample == 1500), slip=offset)

    segment = build_segment(rng, plans, configs=[slipper(offset) for offset in OFFSETS])
    for lane in range(LANES):
        symbols = segment.decided(lane)
        sent = [pattern_index(slots) for slots in segment.patterns[lane]]
        aligned = [symbol for symbol in symbols
                   if symbol.s_close > 1600 and symbol.number < len(sent)]
        assert len(aligned) > 60
        for symbol in aligned:
            assert not symbol.erased
            assert pattern_index(symbol.chosen) == sent[symbol.number]


@pytest.mark.parametrize("slots", [21, 22])
def test_slip_shifts_an_aligned_lane(slots):
    # Slip aligned lanes once, as the chip bench does in its slip run. Each
    # later lane symbol holds the last 64 - n slots of its stream symbol and
    # the first n slots of the next one, and is erased unless k are lit.
    rng = np.random.default_rng(30)
    plans = [clean_plan(80) for lane in range(LANES)]

    def slipper(lane):
        return settings(slip_req=int(lane.sample == 1000), slip=slots)

    segment = build_segment(rng, plans, configs=[slipper] * LANES)
    for lane in range(LANES):
        sent = segment.patterns[lane]
        later = [symbol for symbol in segment.decided(lane)
                 if symbol.s_close > 1040 and symbol.number + 1 < len(sent)]
        assert len(later) > 30
        for symbol in later:
            lit = sorted([slot - slots for slot in sent[symbol.number] if slot >= slots]
                         + [slot + SLOTS - slots for slot in sent[symbol.number + 1] if slot < slots])
            if len(lit) == K_RESET:
                assert not symbol.erased
                assert sorted(symbol.chosen) == lit
            else:
                assert symbol.erased
