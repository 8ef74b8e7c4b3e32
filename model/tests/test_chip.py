# Chip segment tests

import numpy as np

from ppmrx_model.cases import build_segment, clean_plan, settings
from ppmrx_model.demapper import pattern_index
from ppmrx_model.params import LANES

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
