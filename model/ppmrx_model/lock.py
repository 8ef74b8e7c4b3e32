# Front-end lock loss: EVENTS[5], IRQ_ENABLE[5] and the revision
#
# The model runs edge by edge on core_clk. At each edge it takes the level of
# the macro's lock as the synchronizer's first stage samples it, whether rst_n
# holds the register file in reset, and the write that the register file
# carries out at that edge, if any. It gives the registers' values after the
# edge.

from dataclasses import dataclass
from math import ceil

from .status import ACCESS_EDGES, SPI_HALF_PS, WRITE_LEAD_PS

REVISION = 0x0201
ADDR_EVENTS = 0x0006
ADDR_IRQ_ENABLE = 0x0007
EVENTS_LOCK_LOST = 5
IRQ_ENABLE_RESET = 0x1F
EVENT_BITS = 6


@dataclass
class LockState:
    stage1: int = 0
    lock_sync: int = 0
    lock_prev: int = 0
    events: int = 0
    irq_enable: int = IRQ_ENABLE_RESET
    spi_irq: int = 0


class LockEvent:
    # The register file's lock synchronizer, edge register, EVENTS, IRQ_ENABLE
    # and spi_irq. Other events enter as a mask of bits set at the edge.

    def __init__(self):
        self.state = LockState()

    def edge(self, lock, reset=False, write=None, other_events=0):
        # write: (address, data) carried out at this edge, or None
        if reset:
            self.state = LockState()
            return self.state
        now = self.state
        lost = int(now.lock_prev == 1 and now.lock_sync == 0)
        clear = 0
        irq_enable = now.irq_enable
        if write is not None:
            address, data = write
            if address == ADDR_EVENTS:
                clear = data & ((1 << EVENT_BITS) - 1)
            elif address == ADDR_IRQ_ENABLE:
                irq_enable = data & ((1 << EVENT_BITS) - 1)
        events = (now.events & ~clear) | (lost << EVENTS_LOCK_LOST) | (other_events & 0x1F)
        self.state = LockState(
            stage1=int(bool(lock)),
            lock_sync=now.stage1,
            lock_prev=now.lock_sync,
            events=events,
            irq_enable=irq_enable,
            spi_irq=int(bool(now.events & now.irq_enable)),
        )
        return self.state

    def read(self, address):
        # Value that a read of EVENTS or IRQ_ENABLE registers at an edge
        if address == ADDR_EVENTS:
            return self.state.events
        if address == ADDR_IRQ_ENABLE:
            return self.state.irq_enable
        raise ValueError(f"address {address:#x} is not modelled here")


def run(locks, resets=None, writes=None):
    # Run a lock waveform, one level per edge, and return the state after each edge
    model = LockEvent()
    resets = resets or {}
    writes = writes or {}
    return [model.edge(lock, resets.get(index, False), writes.get(index)) for index, lock in enumerate(locks)]


def event_edge(locks, start=0):
    # Edge at which EVENTS[5] is first set, or None: two edges after the first
    # edge that samples lock low once the synchronizer has shown it high
    states = run(locks)
    for index, state in enumerate(states[start:], start):
        if (state.events >> EVENTS_LOCK_LOST) & 1:
            return index
    return None


# The chip bench's lock-loss steps count edges from an origin that they take
# at the first edge after the access before, and drop lock at edge f. The
# earliest access of a step is a write carried out at f + 1, whose frame starts
# 95 half periods of spi_sck before its request edge, 2 ns after edge f - 3.
# The loss edge lets that frame start one spi_sck period after the origin.
LOSS_FIRST_ACCESS = 1
REQUEST_DELAY_PS = 2000


def loss_edge(cycle_ps):
    lead_ps = WRITE_LEAD_PS + 2 * SPI_HALF_PS - REQUEST_DELAY_PS
    return ceil(lead_ps / cycle_ps) + ACCESS_EDGES - LOSS_FIRST_ACCESS
