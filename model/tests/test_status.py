# Loop latency in LANE_STATUS, clamp reads and lock-loss edge tests

import numpy as np
import pytest

from ppmrx_model.cases import (AFTER_LOAD, AFTER_OVERTAKEN, BEFORE_LOAD, BOTH_OPEN, CLAMP_LANES,
                               CLAMP_READ_KINDS, CORE_RESET, FIRST_LOAD, MIN_READS,
                               MIN_SHORT_SYMBOLS, SHORTEST_SYMBOL, clamp_segments, lane_closes)
from ppmrx_model.lane import LOOP_LATENCY, Lane, pack_stim
from ppmrx_model.lock import loss_edge
from ppmrx_model.params import FREQ_NOM, FREQ_SPAN, LANES
from ppmrx_model.status import (ACCESS_EDGES, SPI_HALF_PS, WRITE_LEAD_PS, field_read,
                                first_read_after_release, load_edge, open_after, open_edge)

FAST_CYCLE_PS = 6666


def test_field_edges():
    assert load_edge(100) - open_edge(100) == LOOP_LATENCY
    assert open_edge(100) == 107
    assert load_edge(100) == 133


def test_field_reads_zero_until_the_first_load():
    closes = [31, 63]
    assert field_read(closes, load_edge(31)) == 0
    assert field_read(closes, load_edge(31) + 1) == LOOP_LATENCY
    assert field_read(closes, 0, measured=True) == LOOP_LATENCY


def test_two_measurements_open_for_one_cycle_at_25_cycle_symbols():
    closes = [100, 100 + SHORTEST_SYMBOL, 100 + 2 * SHORTEST_SYMBOL + 1]
    both = [edge for edge in range(100, 250) if len(open_after(closes, edge)) == 2]
    assert both == [open_edge(closes[1])]
    assert load_edge(closes[0]) == open_edge(closes[1]) + 1

    # a 26-cycle symbol's window done starts its measurement at the edge of the older load
    assert open_edge(closes[2]) == load_edge(closes[1])


def clamped_lane(samples, slips=()):
    # A lane whose integrator sits at -FREQ_SPAN, so that empty symbols keep it at the clamp
    lane = Lane()
    lane.integ = -FREQ_SPAN
    lane.freq = FREQ_NOM + FREQ_SPAN - 1
    for sample in range(samples):
        slip = slips.get(sample, 0) if slips else 0
        lane.step(pack_stim(slip_req=int(slip > 0), slip=slip))
    closes = [symbol.s_close for symbol in lane.symbols]
    return lane, [b - a for a, b in zip(closes, closes[1:])]


def test_clamp_never_closes_two_short_symbols_in_a_row():
    lane, gaps = clamped_lane(20000)
    assert all(symbol.freq == FREQ_NOM + FREQ_SPAN - 1 for symbol in lane.symbols)
    assert set(gaps[1:]) == {SHORTEST_SYMBOL, SHORTEST_SYMBOL + 1}
    assert gaps[1:].count(SHORTEST_SYMBOL) > 0.35 * len(gaps)
    assert not any(a == b == SHORTEST_SYMBOL for a, b in zip(gaps, gaps[1:]))


def test_slips_at_the_clamp_only_lengthen_symbols():
    rng = np.random.default_rng(5)
    slips = {int(sample): int(rng.integers(1, 64)) for sample in rng.integers(0, 20000, 300)}
    lane, gaps = clamped_lane(20000, slips)
    assert sum(symbol.slip > 0 for symbol in lane.symbols) > 100
    assert min(gaps) == SHORTEST_SYMBOL
    assert not any(a == b == SHORTEST_SYMBOL for a, b in zip(gaps, gaps[1:]))


def test_read_after_release_reaches_the_window_at_7_5_ns_only():
    # A lane restarted at nominal closes symbols 0 and 1 at samples 31 and 63.
    assert first_read_after_release(7500) == 94
    assert load_edge(31) < 94 <= load_edge(63)
    assert first_read_after_release(FAST_CYCLE_PS) == 107
    assert first_read_after_release(FAST_CYCLE_PS) > load_edge(63)


@pytest.mark.parametrize("cycle_ps, edge", [(7500, 262), (FAST_CYCLE_PS, 294), (6350, 309)])
def test_loss_edge_leaves_a_write_frame_room(cycle_ps, edge):
    assert loss_edge(cycle_ps) == edge

    def room_ps(f):
        return (f + 1 - ACCESS_EDGES) * cycle_ps + 2000 - WRITE_LEAD_PS

    assert room_ps(edge) >= 2 * SPI_HALF_PS > room_ps(edge - 1)


@pytest.fixture(scope="module", params=[7500, FAST_CYCLE_PS])
def clamp_case(request):
    return request.param, clamp_segments(34, request.param)


def test_clamped_lanes_close_short_symbols(clamp_case):
    cycle_ps, (clamped, restart) = clamp_case
    for lane in range(LANES):
        closes = lane_closes(clamped, lane)
        gaps = [b - a for a, b in zip(closes, closes[1:])]
        assert not any(a == b == SHORTEST_SYMBOL for a, b in zip(gaps, gaps[1:]))
        if lane in CLAMP_LANES:
            assert gaps.count(SHORTEST_SYMBOL) >= MIN_SHORT_SYMBOLS
            assert gaps.count(32) > 50
        else:
            assert set(gaps) == {32}


def test_clamp_reads_of_each_kind(clamp_case):
    cycle_ps, (clamped, restart) = clamp_case
    reads = [step for step in clamped.status if step[0] < CLAMP_READ_KINDS]
    for kind in range(CLAMP_READ_KINDS):
        assert sum(step[0] == kind for step in reads) >= MIN_READS
    for kind, value, lane, symbol, s_close, edge in reads:
        closes = lane_closes(clamped, lane)
        assert closes[symbol] == s_close
        assert s_close - closes[symbol - 1] == SHORTEST_SYMBOL
        assert value == LOOP_LATENCY
        previous = closes[symbol - 1]
        if kind == BOTH_OPEN:
            assert open_after(closes, edge - 1) == [previous, s_close]
        elif kind == AFTER_OVERTAKEN:
            assert edge - 1 == load_edge(previous)
        elif kind == BEFORE_LOAD:
            assert edge == load_edge(s_close)
        else:
            assert kind == AFTER_LOAD and edge - 1 == load_edge(s_close)
    edges = [step[5] for step in reads]
    assert all(b - a > 2640000 // cycle_ps for a, b in zip(edges, edges[1:]))


def test_core_reset_and_read_after_the_restart(clamp_case):
    cycle_ps, (clamped, restart) = clamp_case
    kind, value, lane, symbol, s_close, edge = clamped.status[-1]
    assert kind == CORE_RESET
    assert open_after(lane_closes(clamped, lane), edge) == [s_close]
    assert edge > clamped.samples
    [(kind, value, lane, symbol, s_close, edge)] = restart.status
    assert kind == FIRST_LOAD and value == LOOP_LATENCY and symbol == 1
    closes = lane_closes(restart, lane)
    assert edge == max(load_edge(closes[0]) + 1, first_read_after_release(cycle_ps))
