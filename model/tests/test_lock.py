# Front-end lock loss tests

from ppmrx_model.lock import (ADDR_EVENTS, ADDR_IRQ_ENABLE, EVENTS_LOCK_LOST, IRQ_ENABLE_RESET, REVISION,
                              LockEvent, event_edge, run)

BIT = 1 << EVENTS_LOCK_LOST


def high_then(drop_at, length, total=40):
    return [0 if drop_at <= index < drop_at + length else 1 for index in range(total)]


def test_reset_values():
    assert REVISION == 0x0201
    assert IRQ_ENABLE_RESET == 0x1F
    assert not IRQ_ENABLE_RESET & BIT
    state = LockEvent().state
    assert state.events == 0 and state.spi_irq == 0


def test_event_two_edges_after_first_low_sample():
    # f is the first edge that samples lock low
    for f in (5, 10, 17):
        assert event_edge(high_then(f, 3)) == f + 2


def test_status_falls_one_edge_after_first_low_sample():
    states = run(high_then(10, 3))
    assert states[10].lock_sync == 1 and states[11].lock_sync == 0


def test_one_cycle_drop_is_seen():
    assert event_edge(high_then(10, 1)) == 12


def test_no_drop_no_event():
    assert event_edge([1] * 40) is None


def test_lock_low_from_reset_raises_nothing():
    # lock low at the release and rising later is no loss
    assert event_edge([0] * 10 + [1] * 30) is None


def test_first_fall_after_lock_seen_high():
    # lock rises at edge 5 and falls at edge 7: the synchronizer showed it high
    locks = [0] * 5 + [1, 1] + [0] * 10
    assert event_edge(locks) == 9


def test_bit_is_sticky_and_rising_lock_sets_nothing():
    states = run(high_then(10, 3))
    assert all(state.events & BIT for state in states[12:])


def test_clear_by_write_one():
    states = run(high_then(10, 3), writes={20: (ADDR_EVENTS, BIT)})
    assert states[19].events & BIT
    assert not states[20].events & BIT


def test_write_zero_keeps_bit():
    states = run(high_then(10, 3), writes={20: (ADDR_EVENTS, 0x1F)})
    assert states[20].events & BIT


def test_new_loss_beats_clear_in_the_same_cycle():
    # first loss sets the bit at 12, the second loss is high in cycle 21, and a
    # clear carried out at edge 22 meets it: the bit stays set
    locks = high_then(10, 3)[:18] + high_then(20, 3)[18:]
    states = run(locks, writes={22: (ADDR_EVENTS, BIT)})
    assert states[22].events & BIT
    # a clear one edge later takes it
    states = run(locks, writes={23: (ADDR_EVENTS, BIT)})
    assert states[22].events & BIT and not states[23].events & BIT


def test_interrupt_only_with_enable():
    states = run(high_then(10, 3))
    assert not any(state.spi_irq for state in states)
    states = run(high_then(10, 3), writes={2: (ADDR_IRQ_ENABLE, 0x3F)})
    assert states[2].irq_enable == 0x3F
    assert not states[12].spi_irq and states[13].spi_irq


def test_interrupt_falls_after_clear():
    states = run(high_then(10, 3), writes={2: (ADDR_IRQ_ENABLE, BIT), 20: (ADDR_EVENTS, BIT)})
    assert states[20].spi_irq and not states[21].spi_irq


def test_chip_reset_clears_and_hides_a_drop():
    # a drop while rst_n is low is not recorded
    locks = high_then(10, 3)
    resets = {index: True for index in range(8, 15)}
    states = run(locks, resets=resets)
    assert not any(state.events & BIT for state in states)
    # and a set bit is cleared by the chip reset
    states = run(high_then(5, 2), resets={20: True})
    assert states[19].events & BIT and not states[20].events & BIT


def test_reads():
    model = LockEvent()
    for lock in high_then(3, 2, 10):
        model.edge(lock)
    assert model.read(ADDR_EVENTS) == BIT
    assert model.read(ADDR_IRQ_ENABLE) == IRQ_ENABLE_RESET
