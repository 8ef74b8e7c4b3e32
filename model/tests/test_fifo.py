# Record FIFO overflow tests

import pytest

from ppmrx_model.fifo import FIFO_DEPTH, RecordFifo, stalled_fill, write_side_reset_edge

# Four lanes decide once in 32 cycles, and the demapper writes their records
# a few cycles apart.
RECORD_EDGES = [32 * symbol + offset for symbol in range(80) for offset in (0, 5, 10, 15)]
FIRST_REFUSED = RECORD_EDGES[FIFO_DEPTH]


def test_full_fifo_refuses_and_flags_the_next_edge():
    fifo = RecordFifo()
    outcomes = [fifo.edge(record=True) for record in range(FIFO_DEPTH + 1)]
    assert outcomes[:FIFO_DEPTH] == ["written"] * FIFO_DEPTH
    assert outcomes[FIFO_DEPTH] == "overflow"
    assert not fifo.events
    fifo.edge()
    assert fifo.events


def test_stall_without_reset_flags_overflow():
    assert not stalled_fill(RECORD_EDGES[:FIFO_DEPTH]).events
    assert stalled_fill(RECORD_EDGES).events


@pytest.mark.parametrize("kind", ["output", "core"])
def test_record_that_meets_the_reset_sets_no_overflow(kind):
    # A record refused at the edge at which the reset reaches the write side
    # is dropped with the rest, and one refused an edge earlier is counted.
    meeting = FIRST_REFUSED - write_side_reset_edge(kind, 0)
    fifo = stalled_fill(RECORD_EDGES, write_side_reset_edge(kind, meeting))
    assert not fifo.events
    fifo = stalled_fill(RECORD_EDGES, write_side_reset_edge(kind, meeting + 1))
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
