# Record FIFO overflow tests

import numpy as np
import pytest

from ppmrx_model.cases import K_RESET, LANES, overflow_prediction, predicted_stall
from ppmrx_model.fifo import (FIFO_DEPTH, WRITE_BUFFER, WRITE_SPACING, RecordFifo, buffer_run,
                              overflow_point, stalled_fill, write_side_reset_edge)
from ppmrx_model.release import BASE_RELEASE, RELEASES, Release

DEPTHS = [FIFO_DEPTH, RELEASES["3.0"].fifo_depth]


def record_edges(depth):
    # Four lanes decide once in 32 cycles, and the demapper writes their
    # records a few cycles apart.
    return [32 * symbol + offset for symbol in range(depth // 4 + 16) for offset in (0, 5, 10, 15)]


@pytest.mark.parametrize("depth", DEPTHS)
def test_full_fifo_refuses_and_flags_the_next_edge(depth):
    fifo = RecordFifo(depth)
    outcomes = [fifo.edge(record=True) for record in range(depth + 1)]
    assert outcomes[:depth] == ["written"] * depth
    assert outcomes[depth] == "overflow"
    assert not fifo.events
    fifo.edge()
    assert fifo.events


@pytest.mark.parametrize("depth", DEPTHS)
def test_stall_without_reset_flags_overflow(depth):
    edges = record_edges(depth)
    assert not stalled_fill(edges[:depth], depth=depth).events
    assert stalled_fill(edges, depth=depth).events


@pytest.mark.parametrize("depth", DEPTHS)
@pytest.mark.parametrize("kind", ["output", "core"])
def test_record_that_meets_the_reset_sets_no_overflow(kind, depth):
    # A record refused at the edge at which the reset reaches the write side
    # is dropped with the rest, and one refused an edge earlier is counted.
    edges = record_edges(depth)
    meeting = edges[depth] - write_side_reset_edge(kind, 0)
    fifo = stalled_fill(edges, write_side_reset_edge(kind, meeting), depth=depth)
    assert not fifo.events
    fifo = stalled_fill(edges, write_side_reset_edge(kind, meeting + 1), depth=depth)
    assert fifo.events


def test_reset_empties_the_fifo():
    fifo = RecordFifo()
    for record in range(FIFO_DEPTH):
        fifo.edge(record=True)
    assert fifo.edge(record=True, reset=True) == "reset"
    assert fifo.level == 0
    outcomes = [fifo.edge(record=True) for record in range(FIFO_DEPTH)]
    assert outcomes == ["written"] * FIFO_DEPTH
    assert not fifo.events


def test_pops_make_room():
    fifo = RecordFifo()
    for record in range(FIFO_DEPTH):
        fifo.edge(record=True)
    assert fifo.edge(record=True, pops=1) == "written"
    assert fifo.level == FIFO_DEPTH


def test_releases():
    # The overflow point counts the record read ahead and the buffered ones,
    # so it equals the depth of either product.
    assert [overflow_point(depth) for depth in DEPTHS] == DEPTHS
    assert BASE_RELEASE == Release("2.1", 0x50504D31, 0x0201, 256)
    deep = RELEASES["3.0"]
    assert (deep.chip_id, deep.revision, deep.fifo_depth) == (0x50504D32, 0x0300, 1024)
    assert (BASE_RELEASE.level_bits, deep.level_bits) == (9, 11)
    assert deep.overflow_point == 1024


def test_write_buffer_spaces_a_burst():
    # Four records accepted on consecutive edges reach the macro every
    # second edge, and the buffer holds two of them at most.
    buffer = buffer_run([100, 101, 102, 103])
    assert buffer.writes == [100, 102, 104, 106]
    assert buffer.peak == WRITE_BUFFER
    assert buffer.waiting == 0


def test_write_buffer_empties_between_bursts():
    # At the loop's clamp the lanes close a symbol every 25 cycles, and a
    # burst of four needs 8 of them.
    accepted = [25 * symbol + offset for symbol in range(200) for offset in range(LANES)]
    buffer = buffer_run(accepted)
    assert buffer.peak == WRITE_BUFFER
    assert len(buffer.writes) == len(accepted)
    assert min(b - a for a, b in zip(buffer.writes, buffer.writes[1:])) == WRITE_SPACING
    assert max(write - accept for write, accept in zip(buffer.writes, accepted)) < 25


SMALL = Release("test", 0x50504D32, 0x0300, 64)


def test_burst_meets_three_free_places():
    # Three lanes for 15 symbols leave the FIFO 61 records full when a burst of
    # four on consecutive edges arrives: three are taken and the fourth is
    # the first refused.
    rng = np.random.default_rng(35)
    segment = predicted_stall(rng, SMALL, 1, 7500, [(15, 0xF, True)], initial=0x7,
                              consecutive=True)
    overflow = segment.overflow
    assert overflow.taken == SMALL.overflow_point
    assert overflow.level == SMALL.fifo_depth - 3
    lane = overflow.record >> 30
    assert overflow.first_refused[lane] == 15 + (SMALL.fifo_depth - 45) // LANES
    assert "holds at most 2" in segment.notes[-1]
    kept = [len(segment.kept(lane)) for lane in range(LANES)]
    assert all(first < count for first, count in zip(overflow.first_refused, kept))


def test_burst_check_refuses_spread_records():
    # At k = 4 the demapper spreads a symbol's records over many edges, which
    # the burst check must refuse.
    rng = np.random.default_rng(35)
    with pytest.raises(ValueError, match="the burst that overflows comes at edges"):
        predicted_stall(rng, SMALL, K_RESET, 7500, consecutive=True)


def test_stall_shorter_than_the_fifo_is_refused():
    rng = np.random.default_rng(35)
    segment = predicted_stall(rng, SMALL, K_RESET, 7500)
    with pytest.raises(ValueError, match="finds the 1024-record FIFO full"):
        overflow_prediction(segment, 1024)
