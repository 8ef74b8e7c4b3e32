# Lane enable tests

import numpy as np
import pytest

from ppmrx_model.cases import (CHIP_CASES, first_exchange_case, build_segment, clean_plan, enable_entries,
                               enable_segment, exchange_symbols, record_schedule)
from ppmrx_model.demapper import record_word
from ppmrx_model.enable import (DECISION_SHOWN, LANE_ENABLE_RESET, REVISION, LaneEnable,
                                enable_window, first_governed, lost_events, ready_delay,
                                record_delay, record_edges, record_kept)
from ppmrx_model.fifo import FIFO_DEPTH, RecordFifo
from ppmrx_model.params import K_MAX, K_RESET, LANES
from ppmrx_model.service import Decision, serve


def segment(enables=None, symbols=40, seed=40):
    rng = np.random.default_rng(seed)
    plans = [clean_plan(symbols) for lane in range(LANES)]
    return build_segment(rng, plans, enables=enables)


def by_lane(records):
    lanes = {lane: [] for lane in range(LANES)}
    for record in records:
        lanes[record >> 30].append(record)
    return lanes


def test_reset_values():
    assert LANE_ENABLE_RESET == 0xF
    assert REVISION == 0x0201
    assert LaneEnable().mask(0) == 0xF


def test_mask_by_symbol():
    enables = LaneEnable([(10, 0xD), (20, 0xF), (30, 0x0)])
    assert [enables.mask(symbol) for symbol in (0, 9, 10, 19, 20, 29, 30, 99)] == [
        0xF, 0xF, 0xD, 0xD, 0xF, 0xF, 0x0, 0x0]
    assert not enables.enabled(1, 15)
    assert enables.enabled(0, 15)


def test_disabled_lane_drops_only_its_own_records():
    # Lane 1 is disabled for symbols 10 to 19, and every other record keeps
    # its contents and its order.
    plain = by_lane(segment().records())
    gated = segment(LaneEnable([(10, 0xD), (20, 0xF)]))
    kept = by_lane(gated.records())
    for lane in (0, 2, 3):
        assert kept[lane] == plain[lane]
    numbers = [symbol.number for symbol in gated.kept(1)]
    assert 9 in numbers and 20 in numbers
    assert not any(10 <= number < 20 for number in numbers)
    assert kept[1] == [record for number, record in enumerate(plain[1])
                       if not 10 <= number < 20]


def test_disabled_lane_runs_on():
    # The lane decides, steers and writes its windows as before.
    plain = segment()
    gated = segment(LaneEnable([(5, 0x0)]))
    for lane in range(LANES):
        before = plain.decided(lane)
        after = gated.decided(lane)
        assert [(symbol.s_close, symbol.chosen, symbol.freq, symbol.words) for symbol in after] == [
            (symbol.s_close, symbol.chosen, symbol.freq, symbol.words) for symbol in before]


def test_all_lanes_disabled_write_nothing():
    gated = segment(LaneEnable([(0, 0x0)]))
    assert gated.records() == []


@pytest.mark.parametrize("left_out", [1, 2, 3, 4, 7])
def test_seq_steps_over_the_gap(left_out):
    # With m symbols left out, seq steps by m + 1 modulo 4, so a gap of 3 or
    # 7 repeats the last seq.
    gated = segment(LaneEnable([(12, 0xE), (12 + left_out, 0xF)]))
    lane_records = [record for record in gated.records() if record >> 30 == 0]
    seqs = [(record >> 27) & 3 for record in lane_records]
    step = (seqs[12] - seqs[11]) % 4
    assert step == (left_out + 1) % 4
    first = gated.kept(0)[12]
    assert first.number == 12 + left_out
    assert lane_records[12] == record_word(0, first)


def test_edge_rule():
    # A write carried out at edge w governs records registered from w + 1.
    writes = [(100, 0x0)]
    assert record_kept(2, 100, writes)
    assert not record_kept(2, 101, writes)
    assert not record_kept(2, 101, [(100, 0xB)])
    assert record_kept(3, 101, [(100, 0xB)])
    assert first_governed([90, 96, 100, 101, 140], 100) == 3
    assert first_governed([90, 96], 100) == 2


def test_decision_taken_before_the_write_follows_the_new_value():
    # A decision taken at edge 98 at k = 4 has its record registered at edge
    # 104 at the earliest, so a write at edge 100 governs it.
    taken = 98
    record_edge = taken + K_RESET + 2
    assert not record_kept(0, record_edge, [(100, 0xE)])


@pytest.mark.parametrize("k", [K_RESET, K_MAX])
def test_window_separates_the_records(k):
    # Every write edge that the window allows lies at or after the latest
    # record edge of the old symbol and before the earliest of the new one.
    old_close, new_close = 351, 383
    low, high = enable_window(old_close, new_close, k)
    assert low <= high
    for request in range(low, high + 1):
        for write in (request + 4, request + 5):
            assert write >= record_edges(old_close, k)[1]
            assert write + 1 <= record_edges(new_close, k)[0]


@pytest.mark.parametrize("k", range(1, K_MAX + 1))
def test_window_open_for_the_shortest_symbol(k):
    # No write is refused between two symbol ends of one lane, which lie at
    # least 25 cycles apart. The window closes only for ends 2 + 3k apart.
    low, high = enable_window(400, 425, k)
    assert high - low == 25 - 2 - 3 * k
    narrow = enable_window(400, 400 + 1 + 3 * k, k)
    assert narrow[0] > narrow[1]


def test_bound_values():
    # Record edges after s_close: 35 to 47 at k = 4 and 37 to 55 at k = 6,
    # and up to 49 + k when decisions at K_MAX are ahead.
    assert record_edges(0, 4) == (35, 47)
    assert record_edges(0, 6) == (37, 55)
    assert ready_delay(6) == (2, 15)
    assert ready_delay(1, K_MAX) == (2, 15)
    assert record_edges(0, 4, K_MAX) == (35, 53)
    for k in range(1, K_MAX + 1):
        assert record_delay(k) == (k + 4, 4 * k + 4)


def worst_schedule(k, ahead=None, start=60):
    # Lane 3 was served last (the reset value). Its decision and lane 0's are
    # shown at one edge, lane 1's one edge later and lane 2's just before the
    # round robin reaches lane 3 again, so all three go first.
    ahead = k if ahead is None else ahead
    decisions = [Decision(0, ahead, start), Decision(3, k, start), Decision(1, ahead, start + 1),
                 Decision(2, ahead, start + ahead + 1)]
    return serve(decisions)


@pytest.mark.parametrize("k", range(1, K_MAX + 1))
def test_worst_case_reaches_the_bound(k):
    decision = worst_schedule(k)[1]
    assert decision.shown == decision.push
    assert decision.ready - decision.shown == ready_delay(k)[1]
    assert decision.record - decision.shown == record_delay(k)[1]
    assert decision.record - decision.ready == 2 * k + 1


@pytest.mark.parametrize("k", range(1, K_MAX))
def test_decisions_at_k_max_ahead(k):
    decision = worst_schedule(k, K_MAX)[1]
    assert decision.ready - decision.shown == ready_delay(k, K_MAX)[1]
    assert decision.record - decision.shown == record_delay(k, K_MAX)[1]


@pytest.mark.parametrize("k", [1, K_RESET, K_MAX])
def test_lone_decision_is_served_earliest(k):
    decision = serve([Decision(2, k, 40)])[0]
    assert decision.ready - decision.shown == ready_delay(k)[0]
    assert decision.record - decision.shown == record_delay(k)[0]


@pytest.mark.parametrize("mixed", [False, True])
def test_random_traffic_stays_within_the_bound(mixed):
    # Symbol ends of a lane lie 25 to 43 cycles apart, at any phase between
    # the lanes. Every decision is shown when it is pushed, none is lost, and
    # each is served within the bound for the k of the decisions ahead.
    rng = np.random.default_rng(5 if mixed else 4)
    for trial in range(40):
        k = int(rng.integers(1, K_MAX + 1))
        decisions = []
        for lane in range(LANES):
            edge = int(rng.integers(0, 40))
            while edge < 2000:
                decision_k = int(rng.choice([k, K_MAX])) if mixed else k
                decisions.append(Decision(lane, decision_k, edge))
                edge += int(rng.choice([25, 25, 26, 32, int(rng.integers(25, 44))]))
        serve(decisions)
        for decision in decisions:
            ahead = K_MAX if mixed else decision.k
            assert not decision.lost and decision.shown == decision.push
            assert ready_delay(decision.k, ahead)[0] <= decision.ready - decision.shown
            assert decision.ready - decision.shown <= ready_delay(decision.k, ahead)[1]
            assert record_delay(decision.k, ahead)[0] <= decision.record - decision.shown
            assert decision.record - decision.shown <= record_delay(decision.k, ahead)[1]


def test_queue_overrun_loses_a_decision():
    # Three decisions pushed two edges apart find the queue full.
    decisions = serve([Decision(0, K_MAX, 10), Decision(0, K_MAX, 12), Decision(0, K_MAX, 14)])
    assert [decision.lost for decision in decisions] == [False, False, True]
    assert decisions[1].shown == decisions[0].ready + 3


def test_aligned_lanes_reach_the_bound():
    # Four lanes that close together give the last one served the latest
    # record edge in every round.
    aligned = segment()
    schedule = record_schedule(aligned)
    for number in (10, 20):
        closes = {aligned.lanes[lane].symbols[number].s_close for lane in range(LANES)}
        assert len(closes) == 1
        latest = max(schedule[(lane, number)].record for lane in range(LANES))
        assert latest == record_edges(closes.pop(), K_RESET)[1]


@pytest.mark.parametrize("cycle_ps", [7500, 6666])
def test_exchange_case(cycle_ps):
    # The first window drops Z's record with X enabled, and the second
    # writes it with X disabled, as cases.enable_exchange_case checks.
    segment = CHIP_CASES["enable_exchange"](cycle_ps)[0]
    kinds = [kind for kind, written, value in segment.exchange]
    assert kinds == [1, 1, 1, 2, 2, 3]
    first = [(value >> 30, written) for kind, written, value in segment.exchange if kind == 1]
    second = [(value >> 30, written) for kind, written, value in segment.exchange if kind == 2]
    x, y, z = [lane for lane, written in first]
    assert first == [(x, True), (y, True), (z, False)]
    assert second == [(y, True), (z, True)]
    assert segment.enables.mask(exchange_symbols(cycle_ps)[0]["second"]) == (1 << y) | (1 << z)


def test_exchange_seed_search_refuses_a_draw_that_does_not_build():
    # Seed 33 serves the two windows in different orders at 6666 ps, so a
    # search limited to it must fail.
    with pytest.raises(ValueError, match="no seed from 33 to 33 builds"):
        first_exchange_case(33, 6666, tries=1)


def test_full_fifo_takes_no_overflow_from_a_disabled_lane():
    # Records of lanes 0 to 3 in turn fill the FIFO. Once it is full, lane 2
    # is disabled: its records set no overflow, and those of lane 3 still do.
    enables = LaneEnable([(FIFO_DEPTH // LANES, 0xB)])
    fifo = RecordFifo()
    outcomes = []
    for symbol in range(FIFO_DEPTH // LANES + 2):
        for lane in range(LANES):
            written = enables.enabled(lane, symbol)
            outcomes.append((symbol, lane, fifo.edge(record=written)))
    full = [(lane, outcome) for symbol, lane, outcome in outcomes if symbol >= FIFO_DEPTH // LANES]
    assert (2, "idle") in full and (2, "overflow") not in full
    assert (3, "overflow") in full
    fifo.edge()
    assert fifo.events


def test_disabled_lane_leaves_room_for_another():
    # A disabled lane's decision takes no FIFO place, so a record that would
    # have been refused is written and the overflow flag stays clear.
    fifo = RecordFifo()
    for record in range(FIFO_DEPTH - 1):
        fifo.edge(record=True)
    assert fifo.edge(record=False) == "idle"
    assert fifo.edge(record=True) == "written"
    fifo.edge()
    assert not fifo.events


def test_lost_decision_event_is_masked():
    assert lost_events(0b0101, 0xF) == 0b0101
    assert lost_events(0b0101, 0b1100) == 0b0100
    assert lost_events(0xF, 0x0) == 0


def test_enable_case_words():
    # The case files carry the s_close values that place each write.
    gated = enable_segment(np.random.default_rng(41), 60, K_RESET, [(12, 0xB, True)])
    entries = enable_entries(gated)
    assert entries[0] & 0xFFFFF == 0xF0000
    word = entries[1]
    assert word & 0xFFFF == 12 and (word >> 16) & 0xF == 0xB and word >> 60 == 1
    assert (word >> 20) & 0xFFFFF == gated.lanes[2].symbols[12].s_close
    assert (word >> 40) & 0xFFFFF == gated.lanes[2].symbols[11].s_close
    with pytest.raises(ValueError):
        gated.enable_writes = [(0, 0xF, False), (1, 0xB, True)]
        gated.lanes[2].symbols[0].s_close = gated.lanes[2].symbols[1].s_close - 10
        enable_entries(gated)
