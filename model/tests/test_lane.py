# Lane model tests

import numpy as np
import pytest

from ppmrx_model import cases
from ppmrx_model.cases import (CLAMP_GAIN_CHANGES, FREQ_HIGH, LANE_CASES, SHORTEST_SYMBOL,
                               LaneCase, clean_plan, filter_result, nominal_plan, photon_case,
                               settings, write_lane_case)
from ppmrx_model.enable import DECISION_SHOWN
from ppmrx_model.frontend import lane_hits, macro_hit
from ppmrx_model.lane import (DECISION_PUSH, FREEZE_SHOWN, LOOP_DELAY, LOOP_LATENCY, SLIP_DONE,
                              SLIP_PENDING, SYMBOL_SHOWN, WINDOW_DONE, Lane, clamp, gain,
                              pack_stim, rank)
from ppmrx_model.params import (CYCLE_PS, FREQ_NOM, FREQ_SPAN, HALVES, K_MAX, K_RESET,
                                PACKAGE_FILE, RANK_DEPTH, REPOSITORY, SLOTS, read_package)

LANE_ROOTS = [("lane", CYCLE_PS), ("lane_150", 6666)]
CRAFTED_CASES = ["ties", "boundary", "clamp_gains"]


def run(samples, drive):
    lane = Lane()
    for sample in range(samples):
        lane.step(drive(lane))
    return lane


def quiet(**changes):
    return lambda lane: pack_stim(**settings(**changes))


def test_package_is_read():
    assert read_package(PACKAGE_FILE)["RANK_DEPTH"] == RANK_DEPTH
    assert K_MAX == min(6, RANK_DEPTH - 1)


def test_nominal_symbols_last_32_samples():
    lane = run(32 * 10, quiet(kp=0, ki=0))
    assert [symbol.s_close for symbol in lane.symbols] == [31 + 32 * n for n in range(10)]
    assert all(symbol.freq == FREQ_NOM for symbol in lane.symbols)


@pytest.mark.parametrize("slip", [1, 2, 37, 63])
def test_slip_lengthens_one_symbol(slip):
    def drive(lane):
        request = lane.sample == 40
        return pack_stim(**settings(kp=0, ki=0, slip_req=int(request), slip=slip))

    lane = run(32 * 8, drive)
    slipped = lane.symbols[1]
    assert [symbol.slip for symbol in lane.symbols[:5]] == [0, slip, 0, 0, 0]
    assert slipped.s_end - slipped.s_close == (slip + 1) // 2
    assert lane.slip_done == [slipped.s_end + SLIP_DONE]
    assert lane.symbols[2].s_close - slipped.s_end == 32


def test_slip_ignored_while_pending_or_zero():
    def drive(lane):
        request = lane.sample in (5, 10, 70)
        slip = {5: 0, 10: 3, 70: 9}.get(lane.sample, 0)
        if lane.sample == 12:
            request, slip = True, 5
        return pack_stim(**settings(kp=0, ki=0, slip_req=int(request), slip=slip))

    lane = run(32 * 6, drive)
    assert [symbol.slip for symbol in lane.symbols if symbol.slip] == [3, 9]


def test_ranker_matches_sort():
    rng = np.random.default_rng(1)
    for trial in range(200):
        counts = [int(value) for value in rng.integers(0, 4, HALVES)]
        totals = [counts[2 * slot] + counts[2 * slot + 1] for slot in range(SLOTS)]
        ordered = sorted(range(SLOTS), key=lambda slot: (-totals[slot], slot))
        assert [slot for total, slot in rank(counts)] == ordered[:RANK_DEPTH]


def test_out_of_range_k_is_refused():
    lane = run(32 * 4, quiet(k=0))
    assert all(symbol.k == K_RESET for symbol in lane.symbols)
    lane = run(32 * 4, lambda lane: pack_stim(**settings(k=2 if lane.sample < 40 else 7)))
    assert [symbol.k for symbol in lane.symbols] == [2, 2, 2, 2]


def test_settings_taken_at_edge_after_close():
    # Change cfg_k exactly at s_close and at s_close + 1 of symbol 0.
    for sample, expected in ((31, 5), (32, 5), (33, 3)):
        lane = run(32 * 3, lambda lane: pack_stim(**settings(k=3 if lane.sample < sample else 5)))
        assert lane.symbols[0].k == 3
        assert lane.symbols[1].k == expected


def test_freeze_keeps_thirty_symbols():
    def drive(lane):
        return pack_stim(**settings(kp=0, ki=0, freeze=int(lane.sample >= 40 * 32)))

    lane = run(32 * 80, drive)
    first = next(symbol.number for symbol in lane.symbols if symbol.settings.frozen)
    assert first == 40
    kept = {(symbol.number & 1, symbol.location) for symbol in lane.symbols[first - 30:first]}
    later = {(symbol.number & 1, symbol.location) for symbol in lane.symbols[first:]}
    assert len(kept) == 30
    assert not kept & later
    assert lane.symbols[first - 1].freeze_symbol == first - 1


def test_front_end_keeps_first_photon():
    assert macro_hit(0) == (0, 0)
    assert macro_hit(7499) == (0, 7)
    assert macro_hit(-1) == (-1, 7)
    hits = lane_hits([(100, 1), (3000, 1), (2000, 2), (7600, 1)], 0)
    assert hits[3] == (0b0110, (2 << 6) | (0 << 3))
    assert hits[4] == (0b0010, 0)


def test_loop_clamps():
    lane = Lane()
    lane.current.counts[1] = 15
    lane.integ = FREQ_SPAN - 10
    stim = pack_stim(**settings(kp=15, ki=15))
    for sample in range(40):
        lane.step(stim)
    symbol = lane.symbols[0]
    assert symbol.integ == FREQ_SPAN - 1
    assert symbol.freq == FREQ_NOM - FREQ_SPAN


@pytest.mark.parametrize("scale", [1.0, 1.001, 0.999])
def test_loop_locks(scale):
    rng = np.random.default_rng(5)
    case = photon_case("lock", nominal_plan(300, rng, scale=scale, phase=0.3), 5)
    tracking = case.tracking()
    assert tracking.lock_symbol < 100
    assert tracking.slips == 0
    assert tracking.rms_ps < 500


@pytest.mark.parametrize("offset", [0, 6])
def test_clean_stream_decodes_exactly(offset):
    # Slip once by the stream's offset, so every later symbol is aligned.
    def config(lane):
        request = offset and lane.sample == 10
        return settings(slip_req=int(bool(request)), slip=offset)

    case = photon_case("clean", clean_plan(300, offset=offset), 3, config)
    tracking = case.tracking()
    assert tracking.offset_slots == offset
    assert tracking.lock_symbol < 50
    assert tracking.wrong == 0
    assert tracking.erased <= 2


@pytest.mark.parametrize("second, taken", [(32, False), (33, True)])
def test_slip_pending_through_its_end_sample(second, taken):
    # Symbol 0 closes in sample 31 and, slipped by 2, ends in sample 32.
    def drive(lane):
        request = lane.sample in (10, second)
        slip = 2 if lane.sample == 10 else 4
        return pack_stim(**settings(kp=0, ki=0, slip_req=int(request), slip=slip))

    lane = run(32 * 4, drive)
    assert lane.symbols[0].s_end == 32
    assert [symbol.slip for symbol in lane.symbols[:2]] == [2, 4 if taken else 0]


def meta_words(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/make_cases.py: ")
    return [int(line, 16) for line in lines[1:]]


SCHEDULE = [WINDOW_DONE, LOOP_DELAY, DECISION_PUSH, FREEZE_SHOWN, SYMBOL_SHOWN, SLIP_PENDING,
            SLIP_DONE]


def test_schedule_follows_the_pipeline():
    assert (WINDOW_DONE, DECISION_PUSH, LOOP_DELAY) == (5, 27, 31)
    assert WINDOW_DONE < DECISION_PUSH < LOOP_DELAY
    assert DECISION_SHOWN == DECISION_PUSH
    assert (FREEZE_SHOWN, SYMBOL_SHOWN, SLIP_PENDING, SLIP_DONE) == (2, 2, 1, 1)


@pytest.mark.parametrize("period_ps", [CYCLE_PS, 6666])
def test_lane_meta_carries_the_schedule_and_period(tmp_path, period_ps):
    samples = 32 * 6
    lane = run(samples, quiet(kp=0, ki=0))
    words = [pack_stim(**settings(kp=0, ki=0))] * samples
    case = LaneCase("short", lane, words)
    write_lane_case(tmp_path, case, period_ps)
    meta = meta_words(tmp_path / "meta.hex")
    assert meta == [samples, len(case.decided)] + SCHEDULE + [period_ps]
    assert meta[3] - meta[2] == LOOP_LATENCY

    # freeze.hex lists one symbol more, with its end
    freeze = meta_words(tmp_path / "freeze.hex")
    assert len(freeze) == len(case.decided) + 1
    assert [word >> 32 for word in freeze] == [symbol.s_close for symbol in lane.symbols[:5]]
    assert all((word >> 24) & 0xFF == 0 for word in freeze)


def test_lane_case_needs_the_next_symbol_end(tmp_path):
    # Slip symbol 4 by 63 slots, so that it closes in the stimulus and ends after it.
    def drive(lane):
        request = lane.sample == 140
        return pack_stim(**settings(kp=0, ki=0, slip_req=int(request), slip=63))

    samples = 168
    lane = run(samples, drive)
    case = LaneCase("short", lane, [drive(lane)] * samples)
    assert len(case.decided) == 4 and lane.symbols[4].s_end is None
    with pytest.raises(ValueError, match="does not end in the stimulus"):
        write_lane_case(tmp_path, case)


@pytest.mark.parametrize("root, period_ps", LANE_ROOTS)
@pytest.mark.parametrize("name", sorted(LANE_CASES))
def test_committed_lane_cases_carry_the_schedule(root, period_ps, name):
    # A case made before a change to the schedule would hold the lane bench to the old one.
    meta = meta_words(REPOSITORY / "tests" / "cases" / root / name / "meta.hex")
    assert len(meta) == 10
    assert meta[2:] == SCHEDULE + [period_ps]


@pytest.mark.parametrize("name", CRAFTED_CASES)
def test_crafted_lane_cases_equal_at_both_periods(name):
    for file in ["meta.hex", "stim.hex", "decisions.hex", "loop.hex", "window.hex", "freeze.hex"]:
        words = [meta_words(REPOSITORY / "tests" / "cases" / root / name / file)
                 for root, period_ps in LANE_ROOTS]
        if file == "meta.hex":
            words = [meta[:-1] for meta in words]
        assert words[0] == words[1]


@pytest.mark.parametrize("root", [root for root, period_ps in LANE_ROOTS])
def test_slip_case_gives_each_slipped_end(root):
    # The bench expects stat_slip_done in cycle end + SLIP_DONE of each slipped symbol.
    period_ps = dict(LANE_ROOTS)[root]
    case = LANE_CASES["slip"](period_ps)
    freeze = meta_words(REPOSITORY / "tests" / "cases" / root / "slip" / "freeze.hex")
    ends = [(word >> 32) + ((word >> 24) & 0xFF) for word in freeze]
    assert ends == [symbol.s_end for symbol in case.lane.symbols[:len(freeze)]]
    slipped = [symbol for symbol in case.lane.symbols if symbol.slip]
    assert len(slipped) == 5
    assert case.lane.slip_done == [symbol.s_end + SLIP_DONE for symbol in slipped]
    assert any(symbol.s_end > symbol.s_close for symbol in slipped)


def case_words(name, file):
    return meta_words(REPOSITORY / "tests" / "cases" / "lane" / name / file)


def test_clamp_gains_changes_gains_between_short_symbols():
    # Take each symbol's gains, error and word from the written files alone
    stim = case_words("clamp_gains", "stim.hex")
    decisions = case_words("clamp_gains", "decisions.hex")
    loop = case_words("clamp_gains", "loop.hex")
    window = case_words("clamp_gains", "window.hex")
    closes = [word >> 32 for word in loop]
    freqs = [word & 0xFFFFFF for word in loop]
    counts = {}
    for word in window:
        symbol, index = word >> 48, (word >> 40) & 15
        for byte in range(4):
            counts[(symbol, 4 * index + byte)] = (word >> (8 * byte)) & 0xFF

    # Replay the filter and count the gain changes that catch live gains
    found = []
    integ = 0
    for number, decision in enumerate(decisions):
        sample = closes[number - 1] + 1 if number else 0
        kp, ki = (stim[sample] >> 24) & 15, (stim[sample] >> 20) & 15
        k = (decision >> 40) & 7
        slots = [(decision >> (6 * entry)) & 63 for entry in range(k)]
        error = sum((counts[(number, slot)] & 15) - (counts[(number, slot)] >> 4)
                    for slot in slots)
        assert filter_result(integ, error, kp, ki) == freqs[number]
        if number + 1 < len(decisions):
            following = stim[closes[number] + 1]
            other = (following >> 24) & 15, (following >> 20) & 15
            if (closes[number + 1] - closes[number] == SHORTEST_SYMBOL and (kp, ki) != other
                    and FREQ_NOM - FREQ_SPAN < freqs[number] < FREQ_HIGH
                    and filter_result(integ, error, *other) != freqs[number]):
                found.append(number)
        integ = clamp(integ + gain(ki, error), -FREQ_SPAN, FREQ_SPAN - 1)
    print(f"clamp_gains: {len(found)} gain changes between {SHORTEST_SYMBOL}-cycle symbols")
    assert SHORTEST_SYMBOL == 25
    assert len(found) >= CLAMP_GAIN_CHANGES


def test_clamp_gains_refuses_a_weak_draw(monkeypatch):
    monkeypatch.setattr(cases, "CLAMP_GAIN_CHANGES", 1000)
    with pytest.raises(ValueError, match="gain changes between"):
        cases.clamp_gains_case(30)
